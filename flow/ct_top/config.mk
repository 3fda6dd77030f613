export PLATFORM = asap7
export DESIGN_NAME = ct_top
export DESIGN_NICKNAME = ct_top

# sources, with the lane as its placed abstract
RTL_DIR ?= $(PROJECT_ROOT)/rtl
LANE_VIEWS ?= $(PROJECT_ROOT)/build/ct_lane/views
# The lane's own RTL is left out, so that the instances bind to the view's
# cell. Seen as a blackboxed module, ct_lane would keep its LANE_FIFO_DEPTH
# parameter, which the Liberty cell lacks.
LANE_ONLY = ct_lane ct_lane_input ct_stage1 ct_burst_fifo ct_wr_link_tx ct_rd_link_rx \
  ct_header ct_mac_tx ct_lane_regs
export VERILOG_FILES = $(RTL_DIR)/ct_pkg.sv \
  $(filter-out %/ct_pkg.sv %/fakeregfile_128x64.sv $(LANE_ONLY:%=\%/%.sv), $(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ct_top.sdc
export SCAN_SDC_FILE = $(PROJECT_ROOT)/constraints/ct_top_shift.sdc

# macro views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LANE_VIEWS)/ct_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(LANE_VIEWS)/ct_lane_slow.lib
# The lane's cell stays empty in the stream until a routed lane's GDS is named.
LANE_GDS ?=
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = $(if $(strip $(LANE_GDS)),fake.*,fake.*|ct_lane)

# corners and threshold voltages
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(LANE_VIEWS)/ct_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(LANE_VIEWS)/ct_lane_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/keep_cells.tcl
# lanes of 252 um with side channels of 12.96 um set the width; the height
# gives a strip of 65.34 um over the lane stack, 1.17:1
export DIE_AREA = 0 0 277.92 237.6
export CORE_AREA = 0 0 277.92 237.6
# lane origins on the 2.16 um grid, where rows (0.27) and M4 tracks (0.048) meet
export LANE_X = 12.96
export LANE_Y = 4.32
export LANE_PITCH = 43.2
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/ct_top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ct_top/macros.tcl
export MACRO_PLACE_HALO = 0.5 0.5
export MACRO_NORTH_GAP = 1.08
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/ct_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/ct_top/supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/ct_top/strip_cells.tcl
export PORT_BUFFERS_AT_PORTS = 1
export PORT_BUFFER_INPUTS = scan_in*
export SCAN_CHAINS = clk_core:0 clk_half:1,2 cfg_clk:3
export SCAN_CFG_ROOT = cfg_clk
export SCAN_ASYNC_PORTS = rst_n cfg_rst_n

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/ct_top/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/ct_top/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# The stock leaves left 34 clock pins of u_top_regs at 81.5 ps of slew at TT,
# over the 60 ps limit (top-route-6), so they are kept as small as the lane's.
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# global route
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/ct_top/fastroute.tcl
# FastRoute left the links to lanes 1 to 3 on M3 and M5 over the lanes, which
# the lanes block, and never converged; CUGR assigns layers in 3D and puts
# them on M7.
export GLOBAL_ROUTE_ARGS = -use_cugr -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/ct_top/pre_global_route.tcl
# The stock repair after global routing loads both corners in one session,
# where the divided clocks take the slow latency at FF too, so make top-grt
# repairs one mode and corner a session instead (flow/ct_top/repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/supply_connect.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/ct_top/final_report.tcl

# floorplan and scan targets held by scripts/check_floorplan.tcl
export CHECK_MACRO_ORIENTATIONS = MY R0 MY R0 MY R0 MY R0
export CHECK_MACRO_EDGE = north
export CHECK_MACRO_EDGE_GAP = $(MACRO_NORTH_GAP)
export CHECK_MAX_CHANNEL = 10
export CHECK_PIN_SIDES = axi_* north clk_* north cfg_clk north cfg_rst_n north \
  rst_n north bf_* west mac_* east ring_* south scan_* south test_mode south
export CHECK_COLUMNS = axi_wdata axi_rdata
export CHECK_LANE_CHAINS = u_lane0 4 u_lane1 8 u_lane2 12 u_lane3 16
export CHECK_TOP_LAYER = M7
export CHECK_PLAIN_FLOPS = 0
