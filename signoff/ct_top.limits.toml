kind = "block"
kit = "asap7"
cells = 30000

# functional clocks, with the lanes' divided clocks seen from the top as laneN_clk_half and laneN_clk_qtr
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*clk_half*"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["*clk_qtr*"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift: every clock runs at 100 MHz, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# beamformer, west edge, clk_core
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# divider alignment pulse, clk_core
[[timing.port]]
name = ["clk_align"]
modes = ["func"]
input_ns = [0.0, 0.45]

# LPDDR5 controller, AXI4 on clk_half, north edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# MACs, AXI4-Stream on clk_qtr, east edge
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# register ring, cfg_clk, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port, and every port in scan shift: 30% of its clock
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the top's share of the 2% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.0

# sustained workload: one frame per 128 clk_qtr cycles on every MAC port, no sample lost
[[goal]]
figure = "bench_frame_qtr_cycles"
max = 128.0

[[goal]]
figure = "bench_dropped_samples"
max = 0

# outline at RTL freeze: four lanes at 56% routed utilization, stacked under the top strip, die about 1.2:1
[[goal]]
figure = "die_area_um2"
max = 68000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.15
max = 1.25
