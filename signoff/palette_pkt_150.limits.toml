# Palette-PKT 150 MHz speed grade: IHP SG13G2, slow corner 1.08 V 125 C with OCV, hold also at fast.
# A drop-in for the production revision: the same ports, pins and outline, signed off directly at the
# production targets (0.06 ns hold uncertainty, 0.8 ns maximum transition) with the core clock at 6.66 ns.
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells as placed; a ceiling of twice that, since synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8
max_delay_ns = 6.66

# functional mode: core clock at 150 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.66
uncertainty_ns = [0.06, 0.22]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.22]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.22]

# PCS, east edge, adjacent: the neighbour's budgets in nanoseconds, as for the 137 MHz grade
[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# video egress, west edge
[[timing.port]]
name = "vid*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Ethernet and control tunnel, north edge
[[timing.port]]
name = "eth_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# register ring, south edge, on clk_ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# test and clock ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift, against the 40 ns scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained downstream rate: one 64-bit word per 6.66 ns cycle is 9.610 Gb/s
[[goal]]
figure = "bench_downstream_gbps"
min = 9.6

# data-sheet latency, header at the PCS port to first payload word on a video port, unchanged in cycles
[[goal]]
figure = "bench_video_latency_cycles"
max = 8

# the production outline: 2,790 x 1,395 um
[[goal]]
figure = "die_area_um2"
max = 3892050

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
