source $::env(FLOW_DIR)/setup.tcl
read_db $out/7_groute.odb
source $platform/setRC.tcl
routing_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# filler before routing, without decap, so that the router sees the rows complete
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set route_args [list -output_drc $out/reports/droute_drc.rpt -output_maze $out/reports/droute_maze.log -verbose 1]
detailed_route {*}$route_args

# antenna repair needs another routing pass for each round
set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rounds 0
while {[check_antennas -report_file $out/reports/droute_antenna_$rounds.rpt] > 0 && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  filler_placement $fill
  global_connect
  detailed_route {*}$route_args
  incr rounds
}
set antenna_nets [check_antennas -report_file $out/reports/droute_antenna.rpt]
set handle [open $out/reports/droute_summary.txt w]
puts $handle "antenna_rounds $rounds"
puts $handle "antenna_violations $antenna_nets"
close $handle

write_checkpoint 8_route.odb
