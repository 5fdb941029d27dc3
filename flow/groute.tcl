source $::env(FLOW_DIR)/setup.tcl
read_db $out/6_cts.odb
source $platform/setRC.tcl
routing_layers
set_dont_use $dont_use

global_route -congestion_iterations 50 -congestion_report_file $out/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# The constraints are read only now because their port budgets refer to the register nearest the
# mean clock arrival, which must be found with the wires in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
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

write_checkpoint 7_groute.odb
