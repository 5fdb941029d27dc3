set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database $::env(ODB)
set sdc [expr {[info exists ::env(SDC_[string toupper $mode])] ? $::env(SDC_[string toupper $mode]) : "constraints/palette_pkt_$mode.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::env(CORNERS) $corner
if {![info exists ::env(OUT)]} {
  set ::env(OUT) [file dirname $database]
}
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) flow
}
source $::env(FLOW_DIR)/setup.tcl

# the ECO revision's hold uncertainty and transition limit against the base's
set margin 0.020
set eco_share 0.03
set eco_transition [expr {[info exists ::env(ECO_TRANSITION)] ? $::env(ECO_TRANSITION) : 0.8}]

proc verdict {good name figure} {
  puts [format "%s %s: %s" [expr {$good ? "PASS" : "FAIL"}] $name $figure]
  exit [expr {$good ? 0 : 1}]
}

set item hold_near_zero_${mode}_$corner
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    verdict 0 $item "$file is missing"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  verdict 0 $item "$spef is missing"
}

if {[catch {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "from [file tail $spef]"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
} message]} {
  verdict 0 $item "cannot load the design: $message"
}

# instances an ECO can touch, fill and decap aside
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_fill_* $master] || [string match *_decap_* $master]} continue
  incr instances
}

# every hold check counts, so an untimed design can't pass as one without near misses
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst > 1e6} {
  verdict 0 $item "no hold check is timed in [file tail $database] with [file tail $sdc]"
}
set near [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set negative 0
foreach path $near {
  if {[$path slack] < 0} {
    incr negative
  }
}
foreach path [lrange $near 0 9] {
  puts [format "  %7.3f %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
set budget [expr {round($eco_share * $instances)}]

# Pins that the ECO's transition limit would break, at the slow corner only, and one cell for
# each net that drives them: a resized driver or a buffer.
set slow_pins 0
set slow_nets 0
if {$corner eq "slow"} {
  set_max_transition $eco_transition [current_design]
  set report [file tempfile report_name]
  close $report
  report_check_types -max_slew -violators > $report_name
  set drivers {}
  set handle [open $report_name]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    set net $name
    if {$pin ne "NULL" && $pin ne "" && [$pin net] ne "NULL"} {
      set net [get_full_name [$pin net]]
    }
    incr slow_pins
    dict set drivers $net 1
  }
  close $handle
  file delete $report_name
  set slow_nets [dict size $drivers]
  set counted [sta::max_slew_violation_count]
  if {$counted != $slow_pins} {
    verdict 0 $item "read $slow_pins slew violators from the report, the timer counts $counted"
  }
}

set estimate [expr {[llength $near] + $slow_nets}]
verdict [expr {$estimate <= $budget}] $item [format "%d endpoints under %.0f ps of hold slack (%d negative, worst %.3f ns) and %d pins over %.2f ns on %d nets, %d cells against the ECO budget of %d (%.0f%% of %d instances), parasitics %s" \
  [llength $near] [expr {$margin * 1000}] $negative $worst $slow_pins $eco_transition $slow_nets $estimate $budget \
  [expr {$eco_share * 100}] $instances $parasitics]
