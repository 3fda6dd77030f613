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
