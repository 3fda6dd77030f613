export PLATFORM = asap7
export DESIGN_NAME = ct_lane
export DESIGN_NICKNAME = ct_lane

# sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
TOP_ONLY = ct_top ct_top_regs ct_reset_ctrl ct_wr_arbiter ct_rd_sequencer ct_rd_buffer
export VERILOG_FILES = $(RTL_DIR)/ct_pkg.sv \
  $(filter-out %/ct_pkg.sv %/fakeregfile_128x64.sv $(TOP_ONLY:%=\%/%.sv), $(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ct_lane.sdc
export SCAN_SDC_FILE = $(PROJECT_ROOT)/constraints/ct_lane_shift.sdc

# macro views
MACRO_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners and threshold voltages
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical is read only when the views are written
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/keep_cells.tcl
# 142 rows, set by the stage-1 macros; the width brings the routed lane to
# 56% (lane-eco-2 reached 58.3% at 242 um)
export DIE_AREA = 0 0 252.0 38.34
export CORE_AREA = 0.54 0.27 251.46 38.07
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ct_lane/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export MACRO_PLACE_HALO = 0.5 0.5
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/ct_lane/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/floorplan_checks.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/ct_lane/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/ct_lane/post_global_place.tcl
export PORT_BUFFERS_AT_PORTS = 0
export SCAN_CHAINS = clk_core:0 clk_half_i:1 clk_qtr_i:2 cfg_clk:3
export SCAN_CFG_ROOT = cfg_clk

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# Leaves of 20 sinks over 34 um left burst FIFO clock pins at 72 ps of slew
# at TT, over the 60 ps limit, so the leaves are kept small.
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# final report
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl

# floorplan and scan targets held by scripts/check_floorplan.tcl
export CHECK_UTILIZATION = 56
# The placed lane is held to the routed target less the 4 points that the
# tree, port and hold buffers added to lane-eco-2.
export CHECK_UTILIZATION_PLACED = 52
export CHECK_MACRO_ORIENTATIONS = MY R0 MY R0
export CHECK_MACRO_EDGE = south
export CHECK_PIN_SIDES = wr_link_* north rd_link_* north clk_* north cfg_clk north \
  cfg_rst_n north rst_n north div_align north bf_* west mac_* east ring_* south \
  scan_* south test_mode south
export CHECK_COLUMNS = wr_link_data rd_link_data
export CHECK_TOP_LAYER = M6
export CHECK_PLAIN_FLOPS = 0
