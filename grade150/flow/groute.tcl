source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
read_db $out/6_cts.odb
source $platform/setRC.tcl
routing_layers
set_dont_use $dont_use

# port budgets refer to the register nearest the mean clock arrival, so the constraints are read
# with the tree in place
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# A clock leaf beside a buffer pair can leave one or two global cells over capacity at a macro
# corner, which the detailed router resolves on real tracks; the overflow is reported, and the
# detailed route must end without violations.
global_route -congestion_iterations 50 -congestion_report_file $out/reports/groute_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival clk_core slow]
foreach entry [sram_leads $register_mean] {
  lassign $entry iterm lead
  puts [format "sram clock lead %.3f ns at %s" $lead [$iterm getName]]
}

# electrical repair, then setup and hold at both corners on global-route wires; the margins
# leave room for detailed routing, whose wires are longer than the global route's
global_route -start_incremental
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion_repair.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100
# No hold repair on the global route. Inside an incremental route it legalized after every few
# delay cells, and at the 2,194 endpoints of the 6.66 ns trial it had not ended after an hour;
# hold is repaired after the tree on placement wires and after routing on extracted ones.
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion_timing.rpt
estimate_parasitics -global_routing

# the hold buffers load the nets that were repaired first; the diodes come after, since the
# parasitics estimate no longer follows an edit once repair_antennas has routed (EST-0104)
global_route -start_incremental
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion_electrical.rpt
estimate_parasitics -global_routing

# diodes where a long wire collects charge on a gate
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion_antenna.rpt
estimate_parasitics -global_routing

check_placement -verbose
global_connect
estimate_parasitics -global_routing

# timing with global-route parasitics
set handle [open $out/reports/groute_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $handle [format "hold_tns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $handle
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out/reports/groute_setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/groute_setup.rpt

write_checkpoint 7_groute.odb
