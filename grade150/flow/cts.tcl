source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
load_checkpoint 5_place.odb
routing_layers
set_dont_use $dont_use
estimate_parasitics -placement

# the SRAM clock pins, found by their masters
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set sram_clock_pins {}
foreach master $macro_masters {
  set cells [get_cells -quiet * -filter "ref_name==$master"]
  if {[llength $cells]} {
    lappend sram_clock_pins {*}[get_pins -of_objects $cells -filter "is_register_clock==1"]
  }
}
puts "sram clock pins: [llength $sram_clock_pins]"

# Flat synthesis gives one clock gate to each enable, so a gate drives up to a few hundred
# registers spread over the die. The tree builder then hangs a deep branch below the gate and
# delays the free registers by up to 2 ns to match it. Each gate is cloned instead for every group
# of at most eight of its registers, split by location, and each copy stands at its group's
# centre, so that a gate and its buffer take the place of a leaf buffer.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

proc clone_clock_gates {size} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set buffers 0
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach term [$gated getITerms] {
      if {[$term isOutputSignal]} continue
      set box [[$term getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
    }
    set copy 0
    foreach group [split_sinks $sinks $size] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      if {$copy == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
        foreach pin {CLK GATE SCE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$copy"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set term [lindex $sink 2]
          $term disconnect
          $term connect $net
        }
        incr clones
      }
      set center_x [expr {$sum_x / [llength $group]}]
      set center_y [expr {$sum_y / [llength $group]}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$center_x - $width / 2}] [expr {$center_y - $height / 2}]
      $inst setPlacementStatus PLACED

      # The gate's output stage is weak: eight registers and their wire gave 0.53 ns of slew at
      # the slow corner, against sign-off's 150 ps at typical. One buf_4 drives them instead.
      set gated_net [[$inst findITerm GCLK] getNet]
      set buffer [odb::dbInst_create $block $buffer_master clock_gate_buffer_$buffers]
      set leaf [odb::dbNet_create $block clock_gate_net_$buffers]
      $leaf setSigType CLOCK
      foreach term [$gated_net getITerms] {
        if {[$term isOutputSignal]} continue
        $term disconnect
        $term connect $leaf
      }
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr {$center_x - [$buffer_master getWidth] / 2}] [expr {$center_y + $height / 2}]
      $buffer setPlacementStatus PLACED
      incr buffers
      incr copy
    }
  }
  return [list [llength $gates] $clones]
}

# The tree builder would give the SRAMs a macro tree of their own and hang the clock gates on it,
# which spreads the register arrivals. The SRAM clock pins are taken off the net while the tree
# is built and joined to it afterwards at the depth that gives their lead.
set sram_clock_iterms {}
foreach pin $sram_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend sram_clock_iterms [list $iterm [$iterm getNet]]
  $iterm disconnect
}

lassign [clone_clock_gates 8] gate_count clone_count
puts "clock gates $gate_count, copies added $clone_count"

# A net that the placer drives from beyond a macro reaches the pins on the corridor side by a
# detour that the estimates do not see, and the closure run read 0.64 ns there against the
# SRAMs' own 0.595 ns limit. Such pins get a buffer at their centre, so the detour drives one
# buffer input and the pins hang on a short net. The read address and enables have ns to spare.
proc buffer_far_macro_inputs {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set pins {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[[[$term getInst] getMaster] isBlock]} {
        lappend pins $term
      }
    }
    if {$driver eq "" || ![llength $pins] || [[[$driver getInst] getMaster] isBlock]} continue
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach * $dbu} continue
    set buffer [odb::dbInst_create $block $master sram_input_buffer_$added]
    set short [odb::dbNet_create $block sram_input_net_$added]
    foreach pin $pins {
      $pin disconnect
      $pin connect $short
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}
puts "buffers at far-driven macro inputs: [buffer_far_macro_inputs 150]"
global_connect
estimate_parasitics -placement
repair_electrical
detailed_placement
estimate_parasitics -placement

# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters stay at 8 sinks.
# Non-default rules are left off, since repair after the tree can stop on them (ODB-0445). Only
# the two root nets get a tree: each gate copy then drives its registers itself, where the
# builder had hung two levels of buf_16 below every copy (about 1,850 buffers and 84,000 um2),
# and 535 of the 616 gates then had to move up the tree to meet the free registers, against 32
# without them. Leaves are buf_4, and the trunk is buffered every 200 um, which in a trial gave
# the spread of 100 um with 0.2 ns less insertion. The builder takes the gates' clock pins for
# macro pins and by default clusters them four at a time over up to 1,400 um, which left 0.68 ns
# of slew at some of them: their clusters follow the registers' rule.
set root_nets [lmap port {clk_core clk_ring} {[[[ord::get_db_block] findBTerm $port] getNet] getName}]
clock_tree_synthesis -clk_nets $root_nets -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# The builder places some branch buffers far from the sinks that they drive: the branch to the
# west-edge video egress ran from a buffer in the west macro column, legalized north of it, then
# through four repeaters (1.56 ns), and those port registers arrived 1.1 ns after the mean at
# sign-off on 4362054. Every tree buffer whose loads' centre lies over 300 um from it moves to
# that centre before the wires are cut; in a trial on that run's placement 49 buffers moved and
# the worst port register came from 0.93 to 0.39 ns after the mean on a global route
# (runs/closure_trials.rst).
proc move_branches_to_loads {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$loads} continue
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
    lassign [$inst getLocation] now_x now_y
    if {abs($x - $now_x) + abs($y - $now_y) > $reach} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}
puts "branch buffers moved to their loads: [move_branches_to_loads 300]"
detailed_placement
estimate_parasitics -placement

# Branch buffers whose place lies in a macro column are legalized beyond it, up to 850 um from
# their leaves, and the resizer's own limit (1,471 um) leaves those wires alone. Clock wires are
# cut at 500 um before the branches are balanced.
repair_clock_nets -max_wire_length 500
detailed_placement
estimate_parasitics -placement

# clock arrival of a pin's rising edge, midway between early and late
proc clock_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk_core $corner]]
}

# spread of the register arrivals, SRAMs aside since they are clocked early on purpose
proc register_spread {clock corner} {
  set times {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    lappend times [dict get $corners $corner]
  }
  return [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

proc sram_lead {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {[mean_clock_arrival clk_core $corner] - $sum / [llength $pins]}]
}

sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk_core slow]

set ::leaf_buffers_moved 0
puts "clock buffers added beside far registers: [buffer_far_sinks 150], leaf buffers moved back to their registers: $::leaf_buffers_moved"
detailed_placement
estimate_parasitics -placement

# The tree builder leaves the registers behind the 134 clock gates about 0.5 ns later than the
# free ones, even with its levels balanced. Each gate's clock pin moves up its branch until the
# registers behind it meet the mean of the free registers, and buffers left driving nothing go.
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc input_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

proc clock_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set output [driver_of_inst $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } elseif {[string match sg13g2_*df* $master]} {
      lappend sinks $term
    }
  }
  return $sinks
}

proc driver_of_inst {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc iterm_arrival {iterm} {
  return [clock_arrival [sta::find_pin [$iterm getName]] slow]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [iterm_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc distance {first second} {
  set one [$first getBBox]
  set two [$second getBBox]
  set manhattan [expr {abs([$one xMin] + [$one xMax] - [$two xMin] - [$two xMax]) / 2
    + abs([$one yMin] + [$one yMax] - [$two yMin] - [$two yMax]) / 2}]
  return [expr {$manhattan / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc remove_dead_branch {leaf} {
  while {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
    set buffer [[lindex [$leaf getITerms] 0] getInst]
    set above [[input_of $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    set leaf $above
  }
}

sta::worst_slack_cmd max
set gates {}
set gated_count 0
set gated_sum 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set sinks [clock_sinks [[driver_of_inst $inst] getNet]]
  if {![llength $sinks]} continue
  set mean [mean_arrival $sinks]
  lappend gates [list $inst $mean]
  incr gated_count [llength $sinks]
  set gated_sum [expr {$gated_sum + $mean * [llength $sinks]}]
}
set register_count [llength [dict keys [lindex [::clock_arrival::measure clk_core] 1]]]
set free_mean [expr {([mean_clock_arrival clk_core slow] * $register_count - $gated_sum) / ($register_count - $gated_count)}]
puts [format "clock gates %d, %d registers behind them, free register mean %.3f ns" [llength $gates] $gated_count $free_mean]
# tree nets by the arrival at their driver, for gates whose own branch is full
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^(clknet|delaynet).*_clk_core(_regs)?$} [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  set box [[$driver getInst] getBBox]
  lappend tree_nets [list $net [iterm_arrival $driver] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
set moved_across 0
foreach gate $gates {
  lassign $gate inst mean
  set excess [expr {$mean - $free_mean}]
  if {$excess < 0.05} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set target [expr {[iterm_arrival $clock_pin] - $excess}]
  set tap $leaf
  set net $leaf
  set reached [iterm_arrival $clock_pin]
  while {[set driver [driver_of $net]] ne ""} {
    set input [input_of [$driver getInst]]
    if {$input eq "" || [$input getNet] eq "NULL"} break
    if {[[$input getNet] getITermCount] >= 9} break

    # a net driven from afar would give the gate's clock pin a long wire: 0.68 ns of slew in a
    # trial, against the ECO revision's 0.8 ns once extracted
    set above [driver_of [$input getNet]]
    if {$above eq "" || [distance [$above getInst] $inst] > 300} break
    set net [$input getNet]
    set tap $net
    set reached [iterm_arrival $input]
    if {$reached <= $target + 0.03} break
  }

  # Where the branch above is full before the target is reached, the gate joins the nearest
  # tree net within 200 um whose driver the clock reaches at the target, on a net with room
  # under the fanout limit of 8.
  if {$reached > $target + 0.1} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach candidate $tree_nets {
      lassign $candidate net arrival net_x net_y
      if {$arrival < $target - 0.1 || $arrival > $target + 0.03 || [$net getITermCount] >= 9} continue
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance > 200 * [[ord::get_db_block] getDbUnitsPerMicron]} continue
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best ne ""} {
      set tap [lindex $best 0]
      incr moved_across
    }
  }
  if {$tap ne $leaf} {
    $clock_pin disconnect
    $clock_pin connect $tap
    remove_dead_branch $leaf
    incr moved
  }
}
puts "clock gates moved up the tree: $moved, of them to another branch: $moved_across"
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk_core slow]

# The SRAMs' input hold (0.76 to 1.09 ns at the slow corner) asks for their clock pins to be
# clocked 0.6 to 0.9 ns ahead of the registers. The pins of each buffer pair and of each
# single-port macro get a buffer of their own, whose input joins the nearest tree net that the
# clock reaches 1.00 to 1.15 ns before the register mean, on a net with room under the fanout
# limit of 8; the buffer and the wire to it take the rest. Wired straight to a tree net 500 um
# away, a pin read a 1.4 ns clock slew against its 0.6 ns limit on routed wires.
set lead_low 1.00
set lead_high 1.15
set sram_buffers [buffer_sram_clocks [lmap entry $sram_clock_iterms {lindex $entry 0}]]
join_sram_clocks $sram_buffers $register_mean $lead_low $lead_high
estimate_parasitics -placement
repair_clock_nets -max_wire_length 500
detailed_placement
estimate_parasitics -placement

# Liberty's fanout limit of 8 binds every clock driver. In the first full run the ring's 125
# registers lay within 240 x 160 um, the builder left out the H-tree levels shorter than its wire
# unit ("Path depth 2 - 2") and its root drove all 32 buffers of the last level, which sign-off's
# electrical check failed at every corner (runs/grade150_first_full.rst). A clock net whose
# driver has more than eight loads gets its loads split by location into groups of at most
# eight, each behind a buf_8 at the group's centre; the groups are split again until the driver
# itself has eight or fewer.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] found x y
        lappend loads [list $x $y $term]
      }
      if {[llength $loads] <= $limit} continue
      foreach group [split_sinks $loads $limit] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 0]
          incr sum_y [lindex $load 1]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [odb::dbInst_create $block $master clock_fanout_buffer_$added]
        set leaf [odb::dbNet_create $block clock_fanout_net_$added]
        $leaf setSigType CLOCK
        foreach load $group {
          set term [lindex $load 2]
          $term disconnect
          $term connect $leaf
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        incr added
      }
      set changed 1
    }
  }
  return $added
}
puts "clock fanout buffers added: [split_clock_fanout 8]"
detailed_placement
estimate_parasitics -placement

# tree figures before repair
sta::worst_slack_cmd max
set handle [open $out/reports/cts_clock.txt w]
foreach corner {slow fast} {
  foreach clock {clk_core clk_ring} {
    puts $handle [format "%s_register_mean_arrival_%s_ns %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    puts $handle [format "%s_register_spread_%s_ns %.3f" $clock $corner [register_spread $clock $corner]]
  }
  puts $handle [format "sram_lead_%s_ns %.3f" $corner [sram_lead $sram_clock_pins $corner]]
}
foreach pin $sram_clock_pins {
  puts $handle [format "sram_arrival_slow_ns %.3f %s" [clock_arrival $pin slow] [get_full_name $pin]]
}
close $handle
report_clock_skew -setup > $out/reports/cts_skew.txt
report_clock_skew -hold >> $out/reports/cts_skew.txt
report_clock_min_period >> $out/reports/cts_skew.txt

# port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup, then hold at both corners
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# hold buffers and their share of the cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

set handle [open $out/reports/cts_timing.txt w]
foreach corner {slow fast} {
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
  puts $handle [format "hold_tns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
  puts $handle [format "sram_lead_%s_ns %.3f" $corner [sram_lead $sram_clock_pins $corner]]
  puts $handle [format "clk_core_register_mean_arrival_%s_ns %.3f" $corner [mean_clock_arrival clk_core $corner]]
  puts $handle [format "clk_core_register_spread_%s_ns %.3f" $corner [register_spread clk_core $corner]]
}
puts $handle "instances [llength [$block getInsts]]"
puts $handle "hold_buffers $hold_count"
puts $handle [format "hold_buffer_area_um2 %.0f" $hold_area]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "hold_area_share %.4f" [expr {$hold_area / $cell_area}]]
close $handle
report_clock_skew -setup >> $out/reports/cts_timing.txt
report_clock_skew -hold >> $out/reports/cts_timing.txt
report_worst_slack -max
report_worst_slack -min
report_tns

# The lead above rests on wires estimated from placement, which misjudged it by up to 0.8 ns in
# a trial. The design is routed globally here to measure it, and a buffer whose pins' mean lead
# falls outside 0.65 to 0.85 ns on the routed wires joins another tree net, chosen by the error.
# The route may keep some overflow, since it serves only this measure. It is not kept: the
# joins are database edits, which neither the incremental router nor the parasitics estimate
# follows (EST-0104 in a later repair), and a second route in one session left nets without
# routes, so the next stage routes from the start and reports the leads.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $out/reports/cts_congestion.rpt
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk_core slow]
set handle [open $out/reports/cts_sram_leads.txt w]
foreach entry [buffer_leads $register_mean] {
  lassign $entry input lead
  set buffer [[$input getInst] getName]
  puts $handle [format "%.3f %s on routed wires" $lead $buffer]
  if {$lead >= 0.65 && $lead <= 0.85} continue
  set driver ""
  foreach term [[$input getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  set tap [expr {$register_mean - [sta::time_sta_ui [dict get [::clock_arrival::at_vertex \
    [lindex [[sta::find_pin [$driver getName]] vertices] 0] rise] clk_core slow]]}]
  set wanted [expr {$tap + 0.75 - $lead}]
  join_sram_clocks [list $input] $register_mean [expr {$wanted - 0.06}] [expr {$wanted + 0.06}]
  puts $handle [format "%s joins a net %.3f ns ahead" $buffer $wanted]
}
close $handle

# Port registers at the die's edges hang on the far ends of the builder's tree, whose levels run
# back and forth along the centre row: on the routed wires of 143a1ba the west egress's count and
# keep registers arrived 0.52 to 0.68 ns after the register mean, against sign-off's window of
# 0.5 ns, while reading only +0.34 ns on placement wires. On this stage's global route, the cell
# that clocks each late port register (its leaf buffer, or its clock gate) gets an express branch:
# buf_16 repeaters every 300 um on a straight route from the ancestor in its own branch whose
# arrival plus the repeaters' delay (0.45 ps a micron, as on the trunk) comes nearest the
# mean. Port registers more than 0.15 ns after the mean on this route get one: in a trial, a
# register at +0.25 ns here read +0.50 ns once extracted, where global-route estimates of the far
# branches ran up to 0.4 ns high. The next stage routes and repairs hold on the new branches.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![string match clk_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach name [dict keys $cells] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend pins $clock
    }
  }
  return $pins
}

# the pin that an express branch drives: the input of the register's leaf buffer, or the clock
# pin of its gate, whose own buffer stays
proc express_sink {register_pin} {
  set driver [driver_of [$register_pin getNet]]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match clock_gate_buffer_* [$inst getName]]} {
    set above [driver_of [[input_of $inst] getNet]]
    if {$above eq ""} {
      return ""
    }
    set inst [$above getInst]
  }
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [input_of $inst]
}

# macro areas with their halos, where a repeater would be legalized far from its route
set macro_areas {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  lappend macro_areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

proc in_macro_area {x y} {
  foreach area $::macro_areas {
    lassign $area left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The route of an express branch from (x, y) to the sink. Metal5 runs east to west and the SRAMs
# block Metal1 to Metal4, so a wire cannot run north to south over a macro area without a
# detour. In the sign-off run of 4ad7f93 the ten branches whose straight routes ran north to
# south over the SRAM columns took 0.17 to 0.29 ns a repeater on extracted wires and ended 0.36
# to 0.63 ns after their plan, against 0.12 to 0.17 ns a repeater and -0.12 to +0.21 ns for
# the others, and two port registers came 0.655 ns after the mean at sign-off
# (runs/grid_change.rst). The north-to-south leg therefore runs in a column that crosses no
# macro area between the two ends' heights: the source's, the sink's, or the nearest one beside
# a macro area, whichever makes the route shortest. The route is east-west, north-south,
# east-west, and its length is what the planner counts.
proc express_path {x y sink_x sink_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low [expr {min($y, $sink_y)}]
  set high [expr {max($y, $sink_y)}]
  set blocked {}
  foreach area $::macro_areas {
    lassign $area left bottom right top
    if {$top > $low && $bottom < $high} {
      lappend blocked [list $left $right]
    }
  }
  set margin [expr {10 * $dbu}]
  set columns [list $x $sink_x]
  foreach span $blocked {
    lassign $span left right
    lappend columns [expr {$left - $margin}] [expr {$right + $margin}]
  }
  set best ""
  foreach column $columns {
    set free 1
    foreach span $blocked {
      lassign $span left right
      if {$column > $left && $column < $right} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set length [expr {abs($column - $x) + abs($sink_y - $y) + abs($sink_x - $column)}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $column]
    }
  }
  if {$best eq ""} {
    set best [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $x]
  }
  lassign $best length column
  return [list $length [list [list $x $y] [list $column $y] [list $column $sink_y] [list $sink_x $sink_y]]]
}

# the point at a distance from the start of a route
proc path_point {points distance} {
  set walked 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$walked + $leg >= $distance && $leg > 0} {
      set t [expr {double($distance - $walked) / $leg}]
      return [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
    }
    set walked [expr {$walked + $leg}]
  }
  return [lindex $points end]
}

# Repeater places every 300 um along the route. A place that falls in a macro area (on an
# east-west leg over a column) moves back along the route until it is clear of it, so that
# legalization does not carry it away from its wire.
proc express_route {x y sink_x sink_y count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {300 * $dbu}]
  lassign [express_path $x $y $sink_x $sink_y] length points
  set places {}
  set blocked 0
  set previous -1
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {$i * $step}]
    set place [path_point $points $distance]
    while {[in_macro_area {*}$place] && $distance - 5 * $dbu > $previous} {
      set distance [expr {$distance - 5 * $dbu}]
      set place [path_point $points $distance]
    }
    incr blocked [in_macro_area {*}$place]
    set previous $distance
    lappend places $place
  }
  return [list $blocked $places]
}

# The ancestor of a group's first sink whose arrival plus the repeaters' delay to the group's
# centre comes nearest the group's target, on a net with room under the fanout limit of 8. Each
# ancestor takes at most two branches: in a trial without that limit, six branches on one net
# made its buffer, and every register below it, 0.2 ns later.
proc plan_express {sink sink_x sink_y target} {
  global express_taps
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set net [$sink getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set above [$driver getInst]
    lassign [centre_of $above] x y
    set length [expr {[lindex [express_path $x $y $sink_x $sink_y] 0] / double($dbu)}]
    set planned [expr {[dict exists $express_taps [$net getName]] ? [dict get $express_taps [$net getName]] : 0}]
    if {$net ne [$sink getNet] && $planned < 2 && [$net getITermCount] + $planned < 8} {
      set estimate [expr {[iterm_arrival $driver] + 0.00045 * $length + 0.05 + $::trim_delay}]
      if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $estimate $x $y $length]
      }
    }
    set input [input_of $above]
    if {$input eq "" || [$input getNet] eq "NULL" || [$input getNet] eq $net} break
    set net [$input getNet]
  }
  if {$best eq "" || [lindex $best 1] >= [iterm_arrival $sink] - 0.05} {
    return ""
  }
  dict incr express_taps [[lindex $best 0] getName]
  return $best
}

# A chain of buf_4 beside a clock input, between it and its net, each one trim delay: 0.10 to
# 0.12 ns for a buf_4 driving the next at the slow corner, measured on placement wires in a trial
# on the tree of acf3bf9 (buf_2 0.10 ns, dlygate4sd1 0.21 ns; the delay cells were left out,
# since a tree of buffers keeps the clock's rise and fall alike).
set trim_delay 0.10
proc trim_clock {pin count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  lassign [centre_of [$pin getInst]] x y
  set source [$pin getNet]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    set drive [odb::dbNet_create $block ${name}_net_$i]
    $drive setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $drive
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set source $drive
  }
  $pin disconnect
  $pin connect $source
}

# Each branch hangs on its tap through one buf_4 beside the tap's driver. With a buf_16 as its
# first load (16 fF against 3.5 fF), each branch slowed every register below its tap: in the
# sign-off run of acf3bf9 the 21 branches hung 2 buf_16 loads on each of seven trunk nets, and
# the registers below them arrived up to 0.4 ns later on the global route than before the
# branches were built (the Ethernet pair's corridor registers from +0.45 to +0.69 ns after the
# mean, then +0.65 to +0.85 ns extracted); they set the spread's late end (runs/clock_spread.rst).
# The buf_4 counts as one trim delay in the plan. A branch whose plan ends more than one trim
# delay before its target gets that many more buf_4 ahead of its last repeater.
proc build_express {sinks sink_x sink_y plan target index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set light [[ord::get_db] findMaster sg13g2_buf_4]
  lassign $plan tap estimate x y length
  set count [expr {max(1, int(ceil($length / 300.0)))}]
  lassign [express_route $x $y $sink_x $sink_y $count] blocked places
  set buffer [odb::dbInst_create $block $light express_tap_${index}]
  set drive [odb::dbNet_create $block express_tap_net_${index}]
  $drive setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $drive
  $buffer setLocation [expr {$x - [$light getWidth] / 2}] [expr {$y - [$light getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set source $drive
  set last ""
  set i 0
  foreach place $places {
    lassign $place buffer_x buffer_y
    set buffer [odb::dbInst_create $block $master express_clock_${index}_$i]
    set drive [odb::dbNet_create $block express_clock_net_${index}_$i]
    $drive setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $drive
    $buffer setLocation [expr {$buffer_x - [$master getWidth] / 2}] [expr {$buffer_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set source $drive
    set last $buffer
    incr i
  }
  set trims [expr {$target - $estimate > $::trim_delay ? min(6, int(round(($target - $estimate) / $::trim_delay))) : 0}]
  if {$trims} {
    trim_clock [$last findITerm A] $trims express_trim_$index
  }
  foreach sink $sinks {
    set old [$sink getNet]
    $sink disconnect
    $sink connect $source
    remove_dead_branch $old
  }
  puts [format "express branch %d: %s from %s, %.0f um, %d repeaters (%d in a macro area), %.3f ns estimated at the sinks against %.3f, %d trim buffers" \
    $index [join [lmap sink $sinks {[$sink getInst] getName}] ", "] [$tap getName] $length $count $blocked \
    [expr {$estimate + $trims * $::trim_delay}] $target $trims]
  return [expr {$count + 1 + $trims}]
}

# Late port registers by the cell that clocks them; each sink aims at the mean less the delay
# from it to its latest register. Every branch is planned on this route's timing before any is
# built.
set port_mean [mean_clock_arrival clk_core slow]
set express_sinks {}
foreach pin [port_register_clock_pins] {
  # registers of the ring's clock have their own mean and stand near it
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [$pin getName]] vertices] 0] rise]
  if {![dict exists $arrivals clk_core slow]} continue
  set arrival [iterm_arrival $pin]
  if {$arrival <= $port_mean + 0.15} continue
  set sink [express_sink $pin]
  if {$sink eq ""} continue
  set below [expr {$arrival - [iterm_arrival $sink]}]
  if {![dict exists $express_sinks [$sink getName]] || [lindex [dict get $express_sinks [$sink getName]] 1] < $below} {
    dict set express_sinks [$sink getName] [list $sink $below $arrival]
  }
}
# Every other clk_core register more than 0.5 ns after the mean on this route gets the same kind
# of branch. These are mostly the Ethernet pair's corridor registers (u_reasm.pair_addr_q and
# pair_data_q) at the end of the longest gated branches; in the sign-off run of 06fc5ba they set
# the late end of the register spread (3.845 ns against a mean of 2.932 ns, extracted). Half the
# plan's spread of 1.0 ns was the margin; with the branches hung on their taps through buf_4 the
# margin is 0.4 ns, since in the sign-off run of acf3bf9 the corridor registers that stayed on the
# tree at +0.44 to +0.50 ns on this route (443 registers over 0.4 ns, 265 over 0.5 ns) read up to
# +0.2 ns more once extracted, even where the branches had not slowed them (runs/clock_spread.rst).
set late_margin 0.4
set late_count 0
dict for {pin corners} [lindex [::clock_arrival::measure clk_core] 1] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
  set arrival [iterm_arrival $iterm]
  if {$arrival <= $port_mean + $late_margin} continue
  set sink [express_sink $iterm]
  if {$sink eq ""} continue
  incr late_count
  set below [expr {$arrival - [iterm_arrival $sink]}]
  if {![dict exists $express_sinks [$sink getName]] || [lindex [dict get $express_sinks [$sink getName]] 1] < $below} {
    dict set express_sinks [$sink getName] [list $sink $below $arrival]
  }
}
puts "late registers (over $late_margin ns after the mean): $late_count"

# The tree moves a gate up its branch when its registers are late, but adds no delay where they
# are early: in the sign-off run of acf3bf9 the registers of u_replay.g_entry[1] and of
# u_reasm.g_video[0]'s head descriptor, each behind one gate copy, arrived 0.48 and 0.51 ns
# before the mean on this route and set the spread's early end once extracted (0.42 and 0.37 ns
# before it). Every cell that clocks registers whose mean lies more than 0.3 ns before the mean
# here, and gets no express branch, gets trim buffers ahead of its clock input that take that
# mean to 0.1 ns before the register mean. Arrivals are read before any branch is built.
set early_margin 0.3
set early_groups {}
dict for {pin corners} [lindex [::clock_arrival::measure clk_core] 1] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
  set sink [express_sink $iterm]
  if {$sink eq ""} continue
  dict lappend early_groups [$sink getName] [list $sink [iterm_arrival $iterm]]
}
set early_trims {}
dict for {name entries} $early_groups {
  if {[dict exists $express_sinks $name]} continue
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $entries]}]
  if {$mean >= $port_mean - $early_margin} continue
  set count [expr {min(6, int(round(($port_mean - 0.1 - $mean) / $trim_delay)))}]
  if {$count > 0} {
    lappend early_trims [list [lindex $entries 0 0] $count $mean [llength $entries]]
  }
}
# A trimmed cell can lie below another one on its branch, and both counts were taken from the
# arrivals before either trim, so the lower group would be delayed twice: in the 6.66 ns trial a
# leaf's registers came out 1.5 ns after the mean behind two chains of six. Trims are settled from
# the root down, each less the trims of the cells above it.
proc clock_ancestors {pin} {
  set above {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend above [$inst getName]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [input_of $inst]
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $above
}
set trim_counts {}
set ranked {}
foreach entry $early_trims {
  set ancestors [clock_ancestors [lindex $entry 0]]
  lappend ranked [list [llength $ancestors] $ancestors $entry]
}
set early_trims {}
foreach item [lsort -integer -index 0 $ranked] {
  lassign $item depth ancestors entry
  lassign $entry sink count mean registers
  foreach name $ancestors {
    if {[dict exists $trim_counts $name]} {
      set count [expr {$count - [dict get $trim_counts $name]}]
    }
  }
  if {$count <= 0} continue
  dict set trim_counts [[$sink getInst] getName] $count
  lappend early_trims [list $sink $count $mean $registers]
}

# Sinks within 200 um of the latest one left share its branch, up to seven on its last repeater.
set express_taps {}
set express_plans {}
set express_left [lsort -real -decreasing -index 2 [dict values $express_sinks]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
while {[llength $express_left]} {
  lassign [lindex $express_left 0] first
  lassign [centre_of [$first getInst]] first_x first_y
  set group {}
  set rest {}
  foreach entry $express_left {
    lassign $entry sink below arrival
    lassign [centre_of [$sink getInst]] x y
    if {[llength $group] < 7 && abs($x - $first_x) + abs($y - $first_y) <= 200 * $dbu} {
      lappend group $entry
    } else {
      lappend rest $entry
    }
  }
  set express_left $rest
  set sum_x 0
  set sum_y 0
  set target 0.0
  foreach entry $group {
    lassign $entry sink below arrival
    lassign [centre_of [$sink getInst]] x y
    incr sum_x $x
    incr sum_y $y
    set target [expr {$target + $port_mean - $below}]
  }
  set size [llength $group]
  set centre_x [expr {$sum_x / $size}]
  set centre_y [expr {$sum_y / $size}]
  set plan [plan_express $first $centre_x $centre_y [expr {$target / $size}]]
  if {$plan eq ""} {
    puts [format "no express branch for %s (latest register %.3f ns after the mean)" [$first getName] \
      [expr {[lindex $group 0 2] - $port_mean}]]
    continue
  }
  lappend express_plans [list [lmap entry $group {lindex $entry 0}] $centre_x $centre_y $plan [expr {$target / $size}]]
}
set express_buffers 0
set express_index 0
foreach entry $express_plans {
  incr express_buffers [build_express {*}$entry [incr express_index]]
}
puts "express branches to late port registers: [llength $express_plans] for [dict size $express_sinks] sinks, $express_buffers buffers"
set trim_index 0
foreach entry $early_trims {
  lassign $entry sink count mean registers
  trim_clock $sink $count clock_trim_[incr trim_index]
  puts [format "early group: %d registers behind %s at %.3f ns before the mean, %d trim buffers" \
    $registers [[$sink getInst] getName] [expr {$port_mean - $mean}] $count]
}
detailed_placement

# Gate moves and SRAM joins leave some of the buffers that cut long wires with nothing to drive,
# and the detailed router stops on their pins (DRT-0222). They go, and the buffers above them
# in turn.
set swept 0
while 1 {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [driver_of_inst $inst]
    if {$output eq ""} continue
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set net [[driver_of_inst $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
  }
}
puts "clock buffers without a load removed: $swept"

# the branches and SRAM joins above keep every net within the limit; this confirms it
puts "clock fanout buffers added after the branches: [split_clock_fanout 8]"
detailed_placement

# Later legalization moved cells by up to 170 um in the trials, and a clock buffer that moves
# changes the skew that hold repair has just met. Every cell of the tree is held in place.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
      break
    }
  }
}
puts "clock tree cells held in place: $held"

write_checkpoint 6_cts.odb
