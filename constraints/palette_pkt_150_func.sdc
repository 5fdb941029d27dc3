set core_period 6.66
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode is low in functional operation and high only in the shift mode's constraints
set_case_analysis 0 [get_ports test_mode]
# scan enable is low in functional operation; the shift mode times it as an input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# the hand-off timing views are written without a driver, since the integrator's own cell and
# wire take its place at the top level
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [get_ports {pcs_tx_valid pcs_tx_data*}]
set_load 0.020 [get_ports {vid* eth_* ctl_* ring_out_* scan_out*} -filter direction==output]
set_max_transition 0.8 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# pcs, east edge
set pcs_in [get_ports {pcs_rx_valid pcs_rx_sof pcs_rx_data* pcs_tx_ready}]
set pcs_out [get_ports {pcs_tx_valid pcs_tx_data*}]
set_input_delay {*}$core -max 2.6 $pcs_in
set_input_delay {*}$core -min 0.0 $pcs_in
set_output_delay {*}$core -max 2.9 $pcs_out
set_output_delay {*}$core -min 0.0 $pcs_out

# video egress, west edge
set video_in [get_ports {vid0_tready vid1_tready}]
set video_out [get_ports vid* -filter direction==output]
set_input_delay {*}$core -max 3.3 $video_in
set_input_delay {*}$core -min 0.0 $video_in
set_output_delay {*}$core -max 3.3 $video_out
set_output_delay {*}$core -min 0.0 $video_out

# ethernet and control tunnel, north edge
set tunnel_in [get_ports {eth_* ctl_*} -filter direction==input]
set tunnel_out [get_ports {eth_* ctl_*} -filter direction==output]
set_input_delay {*}$core -max 3.6 $tunnel_in
set_input_delay {*}$core -min 0.0 $tunnel_in
set_output_delay {*}$core -max 3.6 $tunnel_out
set_output_delay {*}$core -min 0.0 $tunnel_out

# register ring, south edge
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring -max 20.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 20.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# test ports; chain 7 holds the clk_ring flops, so its ports belong to clk_ring
set test_core_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.6 $test_core_in
set_input_delay {*}$core -min 0.0 $test_core_in
set_output_delay {*}$core -max 3.6 $test_core_out
set_output_delay {*}$core -min 0.0 $test_core_out
set_input_delay {*}$ring -max 3.6 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# clk_ring and clk_core are asynchronous. Every register path between them ends in a two-stage
# synchronizer or captures data that a toggle handshake holds stable, so it is bounded to one
# core period without clock latency and has no hold check. The request, acknowledge and reset
# handshakes still fit four core cycles.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_ring] -to [all_registers -clock clk_core]
set_false_path -hold -from [all_registers -clock clk_ring] -to [all_registers -clock clk_core]
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock clk_ring]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock clk_ring]

# both resets are asserted asynchronously and released through a synchronizer in each domain,
# so their paths are bounded like the crossings and have no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
