source $::env(FLOW_DIR)/setup.tcl
package require json
set start $::env(START)
set result $::env(RESULT)
set started [clock seconds]
file mkdir $out/reports

set summary {}
proc figure {name value} {
  global summary
  lappend summary "$name $value"
  puts "$name $value"
}

proc write_summary {} {
  global out result summary
  set handle [open $out/reports/${result}_summary.txt w]
  puts $handle [join $summary \n]
  close $handle
}

proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

read_db $start.odb
source $platform/setRC.tcl
routing_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# cells and net pins of the start, fill aside
set cells_start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set cells_start [$inst getName] [place_of $inst]
}
set nets_start {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_start [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
}

# The patch stops above its share of the start's instances (0.1%): a larger change is not an
# ECO on this layout, and the design goes back through the flow.
set share [expr {[info exists ::env(ECO_SHARE)] ? $::env(ECO_SHARE) : 0.001}]
set limit [expr {int($share * [dict size $cells_start])}]
figure start_instances [dict size $cells_start]
figure touch_limit $limit

proc count_touched {stage} {
  global block cells_start limit
  set counts {added 0 diodes_added 0 resized 0 moved 0 removed 0 touched 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $cells_start $name]} {
      dict incr counts [expr {[$master getType] eq "CORE_ANTENNACELL" ? "diodes_added" : "added"}]
      dict incr counts touched
      continue
    }
    set before [dict get $cells_start $name]
    set resized [expr {[lindex $before 0] ne [$master getName]}]
    set moved [expr {[lrange $before 1 end] ne [lrange [place_of $inst] 1 end]}]
    dict incr counts resized $resized
    dict incr counts moved $moved
    dict incr counts touched [expr {$resized || $moved}]
  }
  foreach name [dict keys $cells_start] {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
      dict incr counts touched
    }
  }
  dict for {kind count} $counts {
    figure ${stage}_cells_$kind $count
  }
  if {[dict get $counts touched] > $limit} {
    write_summary
    error "the ECO touches [dict get $counts touched] instances ($counts), over its limit of $limit"
  }
}

proc find {kind name} {
  global block
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    error "the patch names [string tolower $kind] $name, which the start database does not hold"
  }
  return $found
}

# the logic patch, as scripts/eco_patch.py derived it
set handle [open $::env(PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

foreach name [dict get $patch nets_added] {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}
set added {}
foreach entry [dict get $patch instances_added] {
  set master [$db findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    error "no cell [dict get $entry master] in the library"
  }
  set inst [odb::dbInst_create $block $master [dict get $entry name]]
  dict for {pin name} [dict get $entry pins] {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "[dict get $entry master] has no pin $pin"
    }
    $term connect [find Net $name]
  }
  lappend added $inst
}
foreach entry [dict get $patch reconnect] {
  set inst [find Inst [dict get $entry instance]]
  set term [$inst findITerm [dict get $entry pin]]
  set from [find Net [dict get $entry from]]
  if {$term eq "NULL" || [$term getNet] ne $from} {
    error "[dict get $entry instance]/[dict get $entry pin] is not on [dict get $entry from]"
  }
  $term disconnect
  $term connect [find Net [dict get $entry to]]
}
foreach name [dict get $patch instances_removed] {
  set inst [find Inst $name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
      error "$name still drives [[$term getNet] getName]"
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict get $patch nets_removed] {
  set net [find Net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "net $name still joins pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
}
figure patch_cells_added [llength $added]
figure patch_cells_removed [llength [dict get $patch instances_removed]]

# New cells start at the middle of the cells they join and are legalized with every start cell
# LOCKED, so that no start cell moves and every untouched wire keeps its pins. Fill gives way.
proc legalize {} {
  global block cells_start
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_start [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

foreach inst $added {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $cells_start [$neighbour getName]]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    error "[$inst getName] joins no placed cell"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
remove_fillers
legalize
foreach inst $added {
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  puts [format "placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# nets whose pins changed
proc changed_nets {} {
  global block nets_start cells_start
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne [lsort [lmap term [$net getITerms] {$term getName}]]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $cells_start $name] && [dict get $cells_start $name] eq [place_of $inst]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  return $changed
}

# The extracted wires of the start for every net that the patch left alone, and an estimate from
# the placement for the others. Names are compared without their escapes, which the SPEF and the
# database write differently.
proc read_unchanged_spef {changed} {
  global start out result
  set plain {}
  foreach name [dict keys $changed] {
    dict set plain [string map {\\ {}} $name] 1
  }
  foreach corner {slow fast} {
    set source [open ${start}_$corner.spef]
    set target [open $out/${result}_unchanged_$corner.spef w]
    set names {}
    set skip 0
    while {[gets $source line] >= 0} {
      if {$skip} {
        if {[string match {\*END*} $line]} {
          set skip 0
        }
        continue
      }
      if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
      } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
        set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ {}} $index]}]
        if {[dict exists $plain $name]} {
          set skip 1
          continue
        }
      }
      puts $target $line
    }
    close $source
    close $target
    read_spef -corner $corner $out/${result}_unchanged_$corner.spef
  }
}

estimate_parasitics -placement
read_unchanged_spef [changed_nets]
set ::clock_tree_built 1
read_sdc $::env(SDC_ECO_FUNC)
set_propagated_clock [all_clocks]

proc timing_figures {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    figure ${stage}_setup_wns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    figure ${stage}_hold_wns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  figure ${stage}_slew_violations [sta::max_slew_violation_count]
  figure ${stage}_capacitance_violations [sta::max_capacitance_violation_count]
}
timing_figures patched

# Local repair at the production targets: a new driver is sized up until its pins keep 20% under
# the transition limit, and only then are the remaining setup and hold misses, which the patch
# alone can have made, handed to the resizer.
proc slew_violators {} {
  global out result
  report_check_types -max_slew -max_capacitance -violators > $out/reports/${result}_patch_electrical.rpt
  set pins {}
  set handle [open $out/reports/${result}_patch_electrical.rpt]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  close $handle
  return $pins
}

set slew_limit $::max_transition
set_max_transition [expr {$slew_limit * 0.8}] [current_design]
foreach inst $added {
  set name [$inst getName]
  if {![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> family size]} continue
  set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
  if {$output eq ""} continue
  foreach larger {2 4 8} {
    set violators [slew_violators]
    set over 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
      if {[dict exists $violators [get_full_name $pin]]} {
        set over 1
      }
    }
    if {!$over} break
    if {$larger <= $size} continue
    set cell [lindex [get_lib_cells -quiet */${family}_$larger] 0]
    if {$cell eq ""} break
    replace_cell [get_cells $name] $cell
    puts "sized $name to ${family}_$larger"
    set size $larger
  }
}
set_max_transition $slew_limit [current_design]
legalize
estimate_parasitics -placement
read_unchanged_spef [changed_nets]
timing_figures sized

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0} {
    repair_timing -setup -setup_margin 0.05 -skip_buffering
    legalize
    break
  }
}
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene min] < 0} {
    repair_timing -hold -hold_margin 0.03
    legalize
    break
  }
}
set_case_analysis 0 [get_ports scan_en]
timing_figures repaired
count_touched repaired

# only the changed nets are routed again
set rerouted [changed_nets]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
figure nets_rerouted [dict size $rerouted]
puts "routed again: [join [dict keys $rerouted] {, }]"

global_route -congestion_iterations 50 -congestion_report_file $out/reports/${result}_congestion.rpt

set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
global_connect

# The router can stop on a pin without an access point (DRT-1231) on a net that the patch did not
# touch. The wires of that pin's net are removed and the route is run again.
proc route {} {
  global out result
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route -output_drc $out/reports/${result}_drc.rpt -verbose 1]} message]} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] (?:Inst pin |Pin )(\S+?)(?: \(\S+\))? does not have} $log]
    if {$attempt == 2 || ![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      set term [[ord::get_db_block] findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL" && [[$term getNet] getWire] ne "NULL"} {
        puts "removing the wires of [[$term getNet] getName] for $pin"
        odb::dbWire_destroy [[$term getNet] getWire]
      }
    }
  }
}
route

set rounds 0
while {[check_antennas -report_file $out/reports/${result}_antenna_$rounds.rpt] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  legalize
  filler_placement $fill
  global_connect
  route
  incr rounds
}
figure antenna_rounds $rounds
figure antenna_violations [check_antennas -report_file $out/reports/${result}_antenna.rpt]
count_touched routed

figure elapsed_s [expr {[clock seconds] - $started}]
write_summary

write_verilog -remove_cells $fill $out/$result.v
write_def $out/$result.def
write_sdc $out/$result.sdc
write_checkpoint $result.odb
