source $::env(FLOW_DIR)/setup.tcl
set base $::env(BASE)
set start $::env(START)
set result $::env(RESULT)
set started [clock seconds]
file mkdir $out/reports

proc place_of {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# every cell of the reference, fill aside, against which the round is counted: the base
# revision's final database for the ECO, the repair stage's database when the base flow runs this
# script as its own second repair round (REFERENCE)
set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : "$base/9_final.odb"}]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $reference
set cells_base {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set cells_base [$inst getName] [place_of $inst]
}
odb::dbDatabase_destroy $base_db

read_db $start.odb
source $platform/setRC.tcl
routing_layers
set_dont_use $dont_use

# The resizer estimates a net that it changes from the source of the last estimate. Placement is
# estimated first and the extracted wires are read over it, so that unchanged nets keep their
# extracted parasitics and changed nets are estimated from their pins. An estimate from the
# global route stopped the resizer where a net's route, taken from its wires, missed a pin
# (RSZ-0074). The placement estimate misses the detours of long nets, which the next round's
# extracted wires show.
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner ${start}_$corner.spef
}

# The port budgets refer to the register nearest the mean clock arrival, so the constraints are
# read once the extracted wires give the tree its latencies.
set ::clock_tree_built 1
read_sdc $::env(SDC_ECO_FUNC)
set_propagated_clock [all_clocks]
# the grade's constraints set the production limit of 0.8 ns directly, with no variable
set slew_limit 0.8

# figures for the summary, one line each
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

# The port budgets refer to one register for both corners here, and sign-off picks the register
# nearest the mean at each corner alone. The shift between the two is recorded, since it moves
# the port paths' slack at sign-off against this session's (input hold and output setup gain it).
foreach {name pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $name ,] 0]
  lassign [::clock_arrival::measure $clock] clock pins means
  set chosen [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  foreach corner {slow fast} {
    set mean [dict get $means $corner]
    set nearest ""
    dict for {register corners} $pins {
      set arrival [::clock_arrival::at_vertex [lindex [$register vertices] 0] rise 1]
      if {![dict exists $arrival $clock $corner]} continue
      set time [dict get $arrival $clock $corner]
      if {$nearest eq "" || abs($time - $mean) < abs($nearest - $mean)} {
        set nearest $time
      }
    }
    figure reference_shift_${clock}_${corner}_ns [format %.3f [sta::time_sta_ui [expr {$nearest - [dict get $chosen $corner]}]]]
  }
}
# timing and electrical limits at the start of the round
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  figure start_setup_wns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  figure start_setup_tns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  figure start_hold_wns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  figure start_hold_tns_${corner}_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  figure start_hold_endpoints_${corner} [llength $paths]
}
figure start_slew_violations [sta::max_slew_violation_count]
figure start_capacitance_violations [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators > $out/reports/${result}_start_electrical.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/reports/${result}_start_hold_end.rpt

# where every cell stands and which pins every net joins at the start of this round
set block [ord::get_db_block]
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
set share [expr {[info exists ::env(ECO_SHARE)] ? $::env(ECO_SHARE) : 0.03}]
set limit [expr {int($share * [dict size $cells_base])}]
figure base_instances [dict size $cells_base]
figure touch_limit $limit

# cells of the round's start by row, as {name left right}, to find the room beside a resized cell
proc row_index {} {
  global block cells_start
  set rows {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_start [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
  }
  return $rows
}

# The rows run through the gaps between the macro columns, which hard placement blockages and the
# macros' halos close. A resized cell locked across one failed sign-off's placement check.
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set area [$blockage getBBox]
    lappend keep_outs [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set area [$inst getBBox]
  lassign {0 0 0 0} left bottom right top
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  }
  lappend keep_outs [list [expr {[$area xMin] - $left}] [expr {[$area yMin] - $bottom}] \
    [expr {[$area xMax] + $right}] [expr {[$area yMax] + $top}]]
}

proc fits {inst rows} {
  global keep_outs
  set box [$inst getBBox]
  foreach area $keep_outs {
    lassign $area left bottom right top
    if {$left < [$box xMax] && [$box xMin] < $right && $bottom < [$box yMax] && [$box yMin] < $top} {
      return 0
    }
  }
  foreach row [[ord::get_db_block] getRows] {
    set area [$row getBBox]
    if {[$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$box xMax] <= [$area xMax]} {
      if {![dict exists $rows [$box yMin]]} {
        return 1
      }
      foreach other [dict get $rows [$box yMin]] {
        lassign $other name left right
        if {$name ne [$inst getName] && $left < [$box xMax] && [$box xMin] < $right} {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

# Cells of the round's start are LOCKED in place while the new ones are legalized, so that every
# untouched wire keeps its pins. A resized cell stays locked where its new width still fits
# between its neighbours, and is moved to the nearest free site otherwise.
proc legalize {} {
  global block cells_start
  set rows [row_index]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    set before [dict get $cells_start $name]
    if {[lrange $before 1 end] ne [lrange [place_of $inst] 1 end]} continue
    if {[lindex $before 0] ne [[$inst getMaster] getName] && ![fits $inst $rows]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Added, resized and moved cells against the base, each instance counted once; the ECO stops
# above its share (3%) of the base's instances.
proc count_touched {stage} {
  global block cells_base limit
  set counts {added 0 diodes_added 0 resized 0 moved 0 removed 0 touched 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $cells_base $name]} {
      dict incr counts [expr {[$master getType] eq "CORE_ANTENNACELL" ? "diodes_added" : "added"}]
      dict incr counts touched
      continue
    }
    set before [dict get $cells_base $name]
    set resized [expr {[lindex $before 0] ne [$master getName]}]
    set moved [expr {[lrange $before 1 end] ne [lrange [place_of $inst] 1 end]}]
    dict incr counts resized $resized
    dict incr counts moved $moved
    dict incr counts touched [expr {$resized || $moved}]
  }
  foreach name [dict keys $cells_base] {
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

# names of the cells added on extracted values, unique over both rounds
set extracted_fixes 0
set tie_nets [dict create]
proc next_name {prefix} {
  global extracted_fixes
  set block [ord::get_db_block]
  while {[$block findInst ${prefix}_[incr extracted_fixes]] ne "NULL" || [$block findNet ${prefix}_${extracted_fixes}_net] ne "NULL"} {}
  return ${prefix}_$extracted_fixes
}

# A tie cell shared by distant loads keeps the group of loads nearest to it, and every other group
# more than 50 um away gets a copy of the tie beside it. A tie left without a load stopped the
# detailed router (DRT-0222).
proc split_tie {tie net} {
  set block [ord::get_db_block]
  set reach [expr {50 * [$block getDbUnitsPerMicron]}]
  lassign [$tie getLocation] tie_x tie_y
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set pin [[$term getMTerm] getName]
      continue
    }
    lassign [[$term getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $term $x $y]
  }
  set groups {}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load distance term x y
    set near ""
    foreach group $groups {
      lassign $group inst group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) <= $reach} {
        set near $inst
        break
      }
    }
    if {$near eq "" && ![llength $groups]} {
      set near $tie
      lappend groups [list $tie $x $y]
    } elseif {$near eq ""} {
      set name [next_name eco_tie]
      set near [odb::dbInst_create $block [$tie getMaster] $name]
      $near setLocation $x $y
      $near setPlacementStatus PLACED
      [$near findITerm $pin] connect [odb::dbNet_create $block ${name}_net]
      lappend groups [list $near $x $y]
    }
    if {$near ne $tie} {
      $term disconnect
      $term connect [[$near findITerm $pin] getNet]
    }
  }
}

# The extracted wires of the round's start, without the nets whose pins changed in this session:
# read over them, the start's wires of a net that a buffer had split gave the remaining part the
# whole net's parasitics and left the new part on its estimate (STA-1651 on every pin that moved).
# Names are compared without their escapes, which the SPEF and the database write differently.
proc read_unchanged_spef {} {
  global start out result nets_start
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne [lsort [lmap term [$net getITerms] {$term getName}]]} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  foreach name [dict keys $nets_start] {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  foreach corner {slow fast} {
    set source [open ${start}_$corner.spef]
    set target [open $out/${result}_unchanged_$corner.spef w]
    set names {}
    set skip 0
    set skipped 0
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
        if {[dict exists $changed $name]} {
          set skip 1
          incr skipped
          continue
        }
      }
      puts $target $line
    }
    close $source
    close $target
    if {$skip} {
      error "${start}_$corner.spef ends inside a net"
    }
    puts "$corner: [dict size $changed] changed nets, $skipped left out of ${start}_$corner.spef"
    read_spef -corner $corner $out/${result}_unchanged_$corner.spef
  }
}

# The resizer buffers a net for a wire estimated from its pins, which misses the detours of nets
# routed around the macros. Every pin within the margin of the transition limit on the parasitics
# read here, or over a capacitance limit, gets a stronger driver sized for its net's load: a buffer
# or inverter is resized, a shared tie is copied, and any other driver gets a buffer beside its
# output pin. Clock nets belong to the frozen tree and are only listed.
proc repair_extracted {stage margin} {
  global out result slew_limit
  set_max_transition [expr {$slew_limit * (1 - $margin)}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $out/reports/${result}_${stage}_extracted.rpt
  set_max_transition $slew_limit [current_design]

  set nets {}
  set clock_pins {}
  set handle [open $out/reports/${result}_${stage}_extracted.rpt]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> name value]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    if {[llength [get_property $driver clocks]] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      dict set clock_pins $name $value
      continue
    }
    dict set nets [get_full_name $net] $driver
  }
  close $handle

  # A cell swap ahead of the first inserted buffer left every later insert_buffer and resizer
  # command of the session on EST-0104 (inconsistent parasitics state), so the buffers go in
  # first. Where no buffer goes in, the parasitics are set up again as at the session's start.
  set scene [sta::find_scene slow]
  set fixed 0
  set buffered 0
  set resize {}
  dict for {name driver} $nets {
    set net [get_nets $name]
    set load [expr {[$net capacitance $scene max] * 1e12}]
    set size [expr {$load <= 0.25 ? 4 : ($load <= 0.5 ? 8 : 16)}]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_tie(hi|lo)$} $master]} {
      dict set ::tie_nets $name [list [sta::sta_to_db_inst $inst] [sta::sta_to_db_net $net]]
      incr fixed
    } elseif {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind now]} {
      lappend resize [list $driver $inst $master $kind $now $size $load]
    } else {
      set iterm [sta::sta_to_db_pin $driver]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set buffer [next_name eco_drive]
      set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      if {[catch {insert_buffer -net $name -buffer_cell sg13g2_buf_$size -location $location \
                    -buffer_name $buffer -net_name ${buffer}_net} message]} {
        puts "not buffered: $name, $message"
        continue
      }
      incr buffered
      incr fixed
    }
  }
  foreach entry $resize {
    lassign $entry driver inst master kind now size load
    if {$now >= $size} {
      set size [expr {$now * 2}]
    }
    if {$size > 16} {
      puts "no stronger cell for [get_full_name $driver] ($master, [format %.0f [expr {$load * 1000}]] fF)"
      continue
    }
    if {[catch {replace_cell $inst [lindex [get_lib_cells */sg13g2_${kind}_$size] 0]} message]} {
      puts "not resized: [get_full_name $driver], $message"
      continue
    }
    incr fixed
  }
  if {!$buffered && [llength $resize]} {
    estimate_parasitics -placement
    read_unchanged_spef
  }
  figure ${stage}_extracted_nets_fixed $fixed
  figure ${stage}_clock_pins_over [dict size $clock_pins]
  set handle [open $out/reports/${result}_${stage}_clock_pins.txt w]
  dict for {name value} $clock_pins {
    puts $handle "$name $value"
  }
  close $handle
}

# drivers of long extracted nets first, 10% under the limit
repair_extracted first 0.1
legalize

# Transition first, with margin for the wires of the nets that are routed again. The new buffers
# are legalized after each pass, so that the next one sees their nets at their final length.
# The ECO's rounds keep the weakest buffers out of this pass (ECO_REPAIR_DONT_USE, set by the
# ECO's make fragment; the base's second repair round sets none). Diodes of the first round's
# antenna repair took nets over Liberty's fanout limit of 8, and the second round split one of
# them with an sg13g2_buf_1 sized for a wire estimated from its pins: routed around the macros,
# its net reached 1.55 ns against the ECO's 0.8 ns, with no round after it to see the extraction
# (c632876, runs/signoff.rst). With only the two weakest buffers barred, it took
# sg13g2_dlygate4sd3_1 for both split nets (1.41 ns, setup -0.626 ns in a trial on 58b5441), so
# the delay cells are barred from this pass too. An sg13g2_buf_4 drives the same 0.25 pF within
# 0.45 ns. Barring the delay cells also let the pass swap a hold delay cell of the base for an
# sg13g2_buf_4 (hold17875, for slew within the margin), and that path came out 13 ps short of hold
# at the fast corner once routed (trial on b6a884b). So the delay cells of the round's start are
# held (dont_touch) through this pass, and only hold repair below changes them.
set weak [expr {[info exists ::env(ECO_REPAIR_DONT_USE)] ? $::env(ECO_REPAIR_DONT_USE) : ""}]
set held_delays {}
if {[llength $weak]} {
  set_dont_use $weak
  foreach inst [$block getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_delays $inst
    }
  }
  figure delay_cells_held [llength $held_delays]
}
# A held delay cell can also be a load of a net that the pass buffers, and the resizer then stops
# with RSZ-3006 (the load pin is dont_touch) before it changes that net (first run of 6246215,
# net u_reasm.launch_data_q[68] with load hold17540). The held loads of that net are then let go
# and the pass is run again; any other error stops the round as before.
proc electrical_repair {} {
  repair_electrical -slew_margin 20 -cap_margin 20
}
proc electrical_pass {} {
  global held_delays
  set block [ord::get_db_block]
  for {set retry 0} {$retry < 50} {incr retry} {
    set captured ""
    if {![catch {tee -variable captured electrical_repair} message]} {
      return
    }
    if {$message ne "RSZ-3006" || ![regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $captured -> name]} {
      error $message
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "RSZ-3006 on a net that the database does not name: $name"
    }
    set released 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [lsearch -exact $held_delays $inst] >= 0} {
        $inst setDoNotTouch 0
        set held_delays [lsearch -all -inline -not -exact $held_delays $inst]
        incr released
        puts "delay cell let go for the electrical pass: [$inst getName] on [$net getName]"
      }
    }
    if {!$released} {
      error $message
    }
    incr ::delay_cells_released $released
  }
  error "the electrical pass stopped on RSZ-3006 fifty times"
}
set ::delay_cells_released 0
for {set pass 0} {$pass < 4} {incr pass} {
  set violations [sta::max_slew_violation_count]
  electrical_pass
  legalize
  if {[sta::max_slew_violation_count] >= $violations} {
    break
  }
}
if {[llength $weak]} {
  figure delay_cells_released $::delay_cells_released
  unset_dont_use $weak
  set_dont_use $dont_use
  foreach inst $held_delays {
    $inst setDoNotTouch 0
  }
}

# Setup on the extracted wires, by sizing, pin swaps and cloning as in the repair stage. That
# stage's estimate of the nets that it routed again read setup 0.1 ns better than their
# extraction on 149ab49 (+0.075 against -0.020 ns), and one path then missed by 0.02 ns. Hold
# repair below keeps the setup slack that this leaves.
repair_timing -setup -setup_margin 0.08 -repair_tns 100 -skip_buffering
legalize

# whatever the resizer left on the extracted values
repair_extracted second 0.1
legalize

# Hold at both corners. The shift mode times the scan enable as an input, so its paths to the
# scan flops are repaired too, with the enable's case analysis lifted. With a margin of 0.03 ns,
# scan enable paths whose buffers the electrical repair had changed came out 22 ps short at the
# fast corner once routed.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]

# Tie cells are split last: a raw database edit ahead of the resizer's commands left every later
# insert_buffer and repair_design of the round on EST-0104 (inconsistent parasitics state).
dict for {name entry} $::tie_nets {
  split_tie {*}$entry
}
legalize
count_touched repaired

# the wires of every net whose pins changed, or whose cells changed or moved, are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_start $name] && [dict get $cells_start $name] eq [place_of $inst]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_start $name] || [dict get $nets_start $name] ne [lsort [lmap term [$net getITerms] {$term getName}]]} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
figure nets_rerouted [dict size $rerouted]

# An incremental global route open during the repair stopped it where a net's route missed a pin
# (GRT-0703), so the changed nets get one new global route of the design. The detailed router
# keeps the wires of every other net.
global_route -congestion_iterations 50 -congestion_report_file $out/reports/${result}_congestion.rpt -allow_congestion

set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
global_connect

# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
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

# a round that changed nothing keeps its wires as they are
if {[dict size $rerouted]} {
  route
}

# new diodes break no placed cell's place either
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

# Timing in this session after the route was far from the extracted result (setup slack 0.77 ns
# against 0.05 ns in a trial), so the round's figures come from the sessions that read its SPEF.
figure elapsed_s [expr {[clock seconds] - $started}]
write_summary

# netlist without the physical-only cells, and the routed views
write_verilog -remove_cells $fill $out/$result.v
write_def $out/$result.def
write_sdc $out/$result.sdc
write_checkpoint $result.odb
