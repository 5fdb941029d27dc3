# A second hold pass on a fresh global route. The incremental routes of the first session left
# fast-corner hold 0.2 to 0.5 ns worse once the design was routed again from the start. Both
# corners are loaded: a pass with the fast corner alone, as this stage first ran, put seven delay
# cells in series on an SRAM read-enable path that then missed setup by 4.4 ns at the slow corner.
source $::env(FLOW_DIR)/setup.tcl
read_db $out/7_groute.odb
source $platform/setRC.tcl
routing_layers
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

global_route -congestion_iterations 50 -congestion_report_file $out/reports/groute_congestion_fast_base.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 10 -setup_margin -0.5
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion_fast.rpt
estimate_parasitics -global_routing
check_placement -verbose
global_connect

set handle [open $out/reports/groute_fast_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $handle
report_worst_slack -max
report_worst_slack -min

write_checkpoint 7_groute.odb
