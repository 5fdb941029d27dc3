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

# the plan's figures for the tree at the slow corner (design plan, Clock tree)
set lead_window {0.6 0.9}
set insertion_max 3.6
set spread_max 1.0

set ::failures 0

proc verdict {name good figure} {
  if {!$good} {
    incr ::failures
  }
  puts [format "%s %s: %s" [expr {$good ? "PASS" : "FAIL"}] $name $figure]
}

proc nanoseconds {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc finish {} {
  puts "clock checks at the $::corner corner, $::mode mode: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# inputs
foreach file [list $database $sdc] {
  if {![file isfile $file]} {
    verdict inputs 0 "$file is missing"
    finish
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  verdict inputs 0 "$spef is missing"
  finish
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
  verdict inputs 0 "cannot load the design: $message"
  finish
}
puts "database [file tail $database], parasitics $parasitics"

# register arrivals by clock, macros aside
set measured {}
set register_clock {}
set means {}
if {[catch {
  foreach clock {clk_core clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins
    dict for {pin corners} $pins {
      set time [nanoseconds [dict get $corners $corner]]
      dict set measured $clock [get_full_name $pin] $time
      dict set register_clock [get_full_name [$pin instance]] [list $clock $time]
    }
  }
} message]} {
  verdict clock_arrivals 0 "cannot measure: $message"
  finish
}

foreach clock {clk_core clk_ring} {
  if {![dict exists $measured $clock]} {
    verdict ${clock}_insertion 0 "no register arrival for $clock (clock missing, ideal or stopped)"
    verdict ${clock}_skew 0 "no register arrival for $clock"
    continue
  }
  set times [dict values [dict get $measured $clock]]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set binding [expr {$corner eq "slow"}]
  set note [expr {$binding ? "" : " (report only, the limit binds at slow)"}]
  verdict ${clock}_insertion [expr {!$binding || $mean <= $insertion_max}] [format \
    "mean %.3f ns (min %.3f max %.3f) at %d register clock pins, limit %.1f ns%s" \
    $mean $low $high [llength $times] $insertion_max $note]
  verdict ${clock}_skew [expr {!$binding || $high - $low <= $spread_max}] [format \
    "%.3f ns spread of the register arrivals, limit %.1f ns%s" [expr {$high - $low}] $spread_max $note]
}

# sram clock pins and their lead on the register mean
set macros {}
foreach master [::clock_arrival::macros] {
  lappend macros {*}[get_cells -quiet * -filter "ref_name==$master"]
}
set sram_pins [get_pins -quiet -of_objects $macros -filter "is_register_clock==1"]
set clocked_macros {}
set sram_times {}
foreach pin $sram_pins {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk_core $corner]} {
    puts "  [get_full_name $pin] has no clk_core arrival"
    continue
  }
  lappend sram_times [nanoseconds [dict get $arrivals clk_core $corner]]
  dict set clocked_macros [get_full_name [$pin instance]] 1
}
set macro_count [llength $macros]
if {$macro_count == 0 || [dict size $clocked_macros] != $macro_count} {
  verdict sram_arrival 0 "clk_core reaches [dict size $clocked_macros] of $macro_count macros"
  verdict sram_lead 0 "no lead without every macro clocked"
} elseif {![dict exists $means clk_core]} {
  verdict sram_arrival 0 "no register mean for clk_core"
  verdict sram_lead 0 "no register mean for clk_core"
} else {
  set sram_mean [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
  verdict sram_arrival 1 [format "mean %.3f ns (min %.3f max %.3f) at %d clock pins of %d macros (report only)" \
    $sram_mean [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
    [llength $sram_times] $macro_count]
  set lead [expr {[dict get $means clk_core] - $sram_mean}]
  lassign $lead_window lead_low lead_high
  if {$corner eq "slow"} {
    verdict sram_lead [expr {$lead >= $lead_low && $lead <= $lead_high}] \
      [format "%.3f ns register mean minus macro mean, window %.1f to %.1f ns" $lead $lead_low $lead_high]
  } else {
    verdict sram_lead 1 [format "%.3f ns register mean minus macro mean (report only, the window binds at slow)" $lead]
  }
}

finish
