# A fresh global route after the repairs of the first session, whose incremental routes had left
# the estimate behind. The grade repairs no hold on the global route (groute.tcl), so this stage
# only routes again and reports.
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
