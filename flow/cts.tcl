source $::env(FLOW_DIR)/setup.tcl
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

# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters stay at 8 sinks and
# the trunk is buffered every 100 um. Non-default rules are left off, since repair after the tree
# can stop on them (ODB-0445).
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
puts [format "sram lead of the stock tree at the slow corner: %.3f ns" [sram_lead $sram_clock_pins slow]]

# The SRAMs' input hold (0.76 to 1.09 ns at the slow corner) asks for their clock pins to be
# clocked 0.6 to 0.9 ns ahead of the registers. Each pin moves up its own branch of the tree to the
# deepest net that the clock reaches at least 0.75 ns before the register mean, and a buffer left
# driving nothing is removed.
set lead_target 0.75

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

foreach pin $sram_clock_pins {
  sta::worst_slack_cmd max
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [$iterm getNet]
  set tap $leaf
  set net $leaf
  while {$register_mean - [clock_arrival $pin slow] < $lead_target && [set driver [driver_of $net]] ne ""} {
    set input [input_of [$driver getInst]]
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set tap $net
    if {$register_mean - [clock_arrival [sta::find_pin [$input getName]] slow] >= $lead_target} break
  }
  if {$tap ne $leaf} {
    $iterm disconnect
    $iterm connect $tap
    puts "[get_full_name $pin] moved from [$leaf getName] to [$tap getName]"
    while {[llength [$leaf getITerms]] == 1 && [llength [$leaf getBTerms]] == 0} {
      set buffer [[lindex [$leaf getITerms] 0] getInst]
      set above [[input_of $buffer] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
      set leaf $above
    }
  }
}
estimate_parasitics -placement
repair_clock_nets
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
repair_timing -setup -setup_margin 0.05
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

write_checkpoint 6_cts.odb
