include = "signoff/ct_top.limits.toml"
design = "designs/ct_top.json"

# every divided clock is clk_core gated on every second or fourth edge, with rising edges aligned
related_clocks = [["clk_core", "clk_half", "lane0_clk_half", "lane0_clk_qtr", "lane1_clk_half", "lane1_clk_qtr", "lane2_clk_half", "lane2_clk_qtr", "lane3_clk_half", "lane3_clk_qtr"]]

[vars]
top_work = "build/ct_top"
lane_work = "build/ct_lane"
lane_views = "build/ct_lane/views"

[files]
synth = "$top_work/results/asap7/ct_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/ct_top/base/6_final.odb"
gds = "$top_work/results/asap7/ct_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ct_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ct_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "ct_lane"
lef = "$lane_views/ct_lane.lef"
gds = "$lane_work/results/asap7/ct_lane/base/6_final.gds"
lib = { slow = "$lane_views/ct_lane_slow.lib", typical = "$lane_views/ct_lane_typ.lib", fast = "$lane_views/ct_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after floorplan and stitches the chains after global placement"

# crossings between cfg_clk and clk_core and from the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.settings_ack", "u_top_regs.settings_req", "u_wr_arbiter.path_idle"]
reason = "the request and acknowledge of the settings handshake and the memory path's idle status, each bit into its own ct_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_rst_sync.stage"]
reason = "the asynchronous chip reset, which reaches only its two-stage synchronizer; the core and the lanes take their resets from the synchronized copy"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_ctrl.u_cfg_rst_sync.stage"]
reason = "the asynchronous configuration reset, which reaches only its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.hold"]
to = ["u_top_regs.base", "u_top_regs.blocks", "u_top_regs.stride"]
reason = "the holding register of the top's settings, stable while the settings request is high, captured into the core copies on the synchronized request"

# fixed fields of the AXI port (interface, AXI memory port)
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_arlen", "axi_arsize", "axi_arburst",
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast"]
reason = "reads are INCR bursts of eight 32-byte beats from 256-byte-aligned rows and writes single 32-byte beats at 32-byte-aligned addresses, with every strobe set and wlast high, so these fields are fixed"

[[allow]]
what = "unread_input"
names = ["axi_bresp", "axi_rresp", "axi_rlast"]
reason = "the responses are not acted on (an error counts like OKAY), and the read sequencer counts the eight beats of a burst itself and compares rlast with its count in an assertion, which synthesis leaves out"
