set corner $::env(CORNER)
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/setup.tcl

# one mode and corner a session, read in the order sign-off reads them
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1

set name $::env(LABEL)
set handle [open $::env(REPORT) w]
puts $handle [format "%s_setup_wns_ns %.3f" $name [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%s_setup_tns_ns %.3f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%s_hold_wns_ns %.3f" $name [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%s_hold_tns_ns %.3f" $name [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle "${name}_hold_endpoints [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]"
puts $handle "${name}_hold_endpoints_under_20ps [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.02]]"
puts $handle "${name}_slew_violations [sta::max_slew_violation_count]"
puts $handle "${name}_capacitance_violations [sta::max_capacitance_violation_count]"
close $handle
report_check_types -max_slew -max_capacitance -violators > [file rootname $::env(REPORT)]_electrical.rpt
report_checks -path_delay min -group_path_count 20 -format end > [file rootname $::env(REPORT)]_hold_end.rpt
