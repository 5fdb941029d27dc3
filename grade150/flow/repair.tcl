source $::env(FLOW_DIR)/setup.tcl
read_db $out/8_route.odb
source $platform/setRC.tcl
routing_layers
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The resizer estimates a net that it changes from the source of the last estimate, and with
# parasitics read from SPEF alone it took a changed net as bare and saw setup met where the
# routed result missed by 0.65 ns. The placement is estimated first and the extracted
# parasitics then read over it, so unchanged nets keep their extracted wires and changed nets
# are estimated from their pins. An estimate from the global route stopped the resizer on nets
# that had gained diodes after their route (RSZ-0074), and an incremental global route open
# during the repair stopped it where a net's route from its guides missed a pin (GRT-0703). The
# changed nets are therefore routed globally afterwards, in one new global route of the design;
# the detailed router keeps the wires of every other net.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/8_route_$corner.spef
}

proc summary {name} {
  global out
  set handle [open $out/reports/repair_$name.txt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $handle [format "hold_tns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $handle "slew_violations [sta::max_slew_violation_count]"
  puts $handle "capacitance_violations [sta::max_capacitance_violation_count]"
  close $handle
  report_check_types -max_slew -max_capacitance -violators > $out/reports/repair_${name}_electrical.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $out/reports/repair_${name}_setup_end.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $out/reports/repair_${name}_hold_end.rpt
}

# where every cell stands and which pins every net joins, to find what a change touched
proc snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [lsort [lmap term [$net getITerms] {$term getName}]]
    }
  }
  return [list $cells $nets]
}

# new and resized cells are legalized with every other cell held in place, so that untouched
# wires keep their pins
proc legalize_changed {before} {
  set cells [lindex $before 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the wires of every net whose pins changed, or whose cells changed or moved, go
proc remove_changed_wires {before} {
  lassign $before cells nets
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort [lmap term [$net getITerms] {$term getName}]]} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $changed]
}

# Diodes did not mend a gate at the end of a long single-layer run in the trial routes: the
# rounds added them beside the gate and the ratio stayed. A buffer beside such a gate leaves it
# only the short wire from the buffer.
set antenna_buffers 0
proc break_antennas {report} {
  set block [ord::get_db_block]
  set pins {}
  set pin ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin 1
    }
  }
  close $handle
  set count 0
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  foreach name [dict keys $pins] {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna report names an unknown instance: $name"
    }
    set term [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    set net [$term getNet]
    set index [incr ::antenna_buffers]
    set buffer [odb::dbInst_create $block $master antenna_buffer_$index]
    set cut_net [odb::dbNet_create $block antenna_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $cut_net
    $term disconnect
    $term connect $cut_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

summary before
set before [snapshot]

# clock arrivals corrected on the route's extracted wires before any repair, so that hold and
# setup are repaired on the corrected tree (clock_correct.tcl)
source $::env(FLOW_DIR)/clock_correct.tcl
clock_correct [lindex $before 1] $out/8_route $out/8_route_unchanged $out/reports/repair_clock_correct.txt

# electrical limits first, with margin for the wires that the changed nets will get: with 15%
# the trial left 50 pins over their limit once routed
repair_electrical -slew_margin 30 -cap_margin 30
# Buffering on changed nets strung 18 buffers in series on a counter's carry path in the
# closure run (-0.37 ns before the stage, -0.91 ns after it once routed), so this repair sizes,
# swaps, clones and removes buffers only.
repair_timing -setup -setup_margin 0.08 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# The shift mode times scan_en as an input, which func holds at 0, so its hold is repaired with
# the shift constraints: the gate copies' SCE pins missed by 8 ps at the fast corner. The func
# constraints read before hold scan_en at 0 until that case analysis is lifted.
read_sdc $::env(SDC_SHIFT)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
summary repaired

# Gates that the antenna rounds of detailed routing left. The buffers are database edits, which
# the parasitics estimate does not follow (EST-0104), so they come after the resizer's work.
set breaks [break_antennas $out/reports/droute_antenna.rpt]
legalize_changed $before
set rerouted [remove_changed_wires $before]
puts "antenna buffers $breaks, nets routed again $rerouted"
global_route -congestion_iterations 50 -congestion_report_file $out/reports/repair_congestion.rpt -allow_congestion

set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
global_connect
set route_args [list -output_drc $out/reports/repair_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Diodes and buffers in turn. A buffer leaves the long wire on its own input, which a diode
# beside it then mends: in the closure run one net outlived a diode round and two buffer rounds.
set rounds 0
while {[check_antennas -report_file $out/reports/repair_antenna_$rounds.rpt] > 0 && $rounds < 4} {
  remove_fillers
  if {$rounds % 2 == 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
  } else {
    set before [snapshot]
    incr breaks [break_antennas $out/reports/repair_antenna_$rounds.rpt]
    legalize_changed $before
    remove_changed_wires $before
    global_route -congestion_iterations 50 -congestion_report_file $out/reports/repair_congestion_$rounds.rpt -allow_congestion
  }
  filler_placement $fill
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
set handle [open $out/reports/repair_summary.txt w]
puts $handle "nets_rerouted $rerouted"
puts $handle "antenna_buffers $breaks"
puts $handle "antenna_rounds $rounds"
puts $handle "antenna_violations [check_antennas -report_file $out/reports/repair_antenna.rpt]"
close $handle

write_checkpoint 8_repair.odb
