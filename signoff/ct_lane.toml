include = "signoff/ct_lane.limits.toml"
design = "designs/ct_lane.json"

# the divided clocks are clk_core gated on every second or fourth edge, with rising edges aligned
related_clocks = [["clk_core", "clk_half", "clk_qtr"]]

# the ORFS work folder of the lane (make LANE_WORK=... passes another)
[vars]
lane_work = "build/ct_lane"

[files]
synth = "$lane_work/results/asap7/ct_lane/base/1_2_yosys.v"
odb = "$lane_work/results/asap7/ct_lane/base/6_final.odb"
gds = "$lane_work/results/asap7/ct_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ct_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ct_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after floorplan and stitches the chains after global placement"

# the lane's port budgets, derived in the specification (Budgets)
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n", "div_align"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["wr_link_*", "rd_link_*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["ring_*", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# the divided clocks leave from gates tapped ahead of the register tree, so they are timed at the pin
[[timing.port]]
name = ["clk_half_o", "clk_qtr_o"]
output_ns = [0.0, 0.3]
against = "pin"

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# every other port, and every port in scan shift: 30% of its clock
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the lane alone, with the bench on the top's side of both links, because the top leaves the
# write link's beamlet and burst tags open
[[extra_bench]]
top = "ct_lane_tb"
files = ["tb/ct_ring_driver.sv", "tb/ct_mac_sink.sv", "tb/ct_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stream", "+test=skips", "+test=drops +watchdog_ns=1200000", "+test=stray"]

# the lane counts the 32 beats of a packet itself and checks the top's last mark in an assertion only
[[allow]]
what = "unread_input"
names = ["rd_link_last"]
reason = "the read link carries first and last marks; the lane ends each packet by its own beat count and compares the last mark with it in an assertion, which synthesis leaves out"

# crossings from cfg_clk into clk_core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_req", "u_regs.settings_req", "u_regs.enable_ack", "u_regs.settings_ack", "u_regs.enable", "u_regs.counter_gray"]
reason = "the requests and acknowledges of the enable and settings handshakes, the core enable read back as status, and the Gray-coded counters, each bit into its own ct_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_enable", "u_regs.hold"]
reason = "holding registers, which change only while their request and acknowledge are low, captured into the core copies on the synchronized request"
