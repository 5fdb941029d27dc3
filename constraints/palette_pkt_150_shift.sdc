create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tester holds test mode high for the whole scan test; scan enable stays free, so that
# shift and capture cycles are both timed
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# the hand-off timing views are written without a driver, since the integrator's own cell and
# wire take its place at the top level
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_transition 0.8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# every port against its scan clock; the ring and chain 7 belong to clk_ring
set core_in [get_ports {pcs_* vid* eth_* ctl_* scan_en test_mode} -filter direction==input]
set core_in [concat $core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_out [get_ports {pcs_* vid* eth_* ctl_*} -filter direction==output]
set core_out [concat $core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set ring_in [get_ports {ring_in_* scan_in[7]}]
set ring_out [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set_input_delay {*}$ring -max 10.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 10.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# clk_ring and clk_core stay asynchronous in the functional logic, which capture cycles exercise.
# Every register path between them ends in a two-stage synchronizer or captures data that a
# toggle handshake holds stable, so it is bounded to one functional core period without clock
# latency and has no hold check. Scan chains never cross between the two clocks.
set core_period 6.66
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_ring] -to [all_registers -clock clk_core]
set_false_path -hold -from [all_registers -clock clk_ring] -to [all_registers -clock clk_core]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock clk_ring]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock clk_ring]

# both resets are asserted asynchronously; in test mode they reach every flop directly, and are
# bounded like the crossings with no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
