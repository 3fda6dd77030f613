FLOW_HOME ?= /opt/orfs/flow
space := $(empty) $(empty)
FLOW_CORES ?= 4
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) PROJECT_ROOT=$(CURDIR) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" SKIP_REPORT_METRICS=1

LANE_WORK ?= $(CURDIR)/build/ct_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/ct_lane/base
LANE_LOGS = $(LANE_WORK)/logs/asap7/ct_lane/base
LANE_VIEWS = $(LANE_WORK)/views
LANE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ct_lane/config.mk WORK_HOME=$(LANE_WORK)

TOP_WORK ?= $(CURDIR)/build/ct_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ct_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ct_top/config.mk WORK_HOME=$(TOP_WORK) \
  LANE_VIEWS=$(LANE_VIEWS)

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-clean
.PHONY: top-synth top-floorplan top-place top-clean top-checks ci-flow ci-top

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-place:
	$(LANE_ORFS) place

# back end from the placed lane: clock tree, global and detailed route, fill
# and GDS; each stage keeps its database and restarts from the one before
.PHONY: lane-cts lane-grt lane-route lane-final
lane-cts:
	$(LANE_ORFS) cts

lane-grt:
	$(LANE_ORFS) grt

lane-route:
	$(LANE_ORFS) route

lane-final:
	$(LANE_ORFS) route
	$(MAKE) --no-print-directory lane-eco
	$(LANE_ORFS) finish

# Post-route repair of the routed and filled lane (flow/eco.tcl), whose result
# takes the place of 5_route.odb for the finish stage. It always starts from
# 5_3_fillcell.odb, so a second run repeats the first. The hold margin is the
# 4 to 6 ps by which hold inside a block reads worse in flat timing than alone.
LANE_ECO_HOLD_MARGIN ?= 5
LANE_ECO_SLEW_MARGIN ?= 10
LANE_ECO_CAP_MARGIN ?= 10

.PHONY: lane-eco
lane-eco:
	rm -f $(LANE_RESULTS)/5_4_eco.odb
	$(LANE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_3_fillcell.odb ECO_MODE=func ECO_KINDS="design hold" ECO_ROUTE=1 ECO_OUTPUT=5_4_eco.odb \
	  ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(LANE_ECO_SLEW_MARGIN) \
	  ECO_CAP_MARGIN=$(LANE_ECO_CAP_MARGIN) run
	test -f $(LANE_RESULTS)/5_4_eco.odb
	cp $(LANE_RESULTS)/5_4_eco.odb $(LANE_RESULTS)/5_route.odb

# One session a corner, so that each view keeps its own clock-to-output. The
# views are written from the placed SDC, which must drive no clock port,
# because write_timing_model would count that driver into every arc.
LANE_CLOCKS = clk_core clk_half_i clk_qtr_i cfg_clk
LANE_CORNERS = slow typ fast

LANE_VIEW_FILES = $(LANE_VIEWS)/ct_lane.lef $(LANE_CORNERS:%=$(LANE_VIEWS)/ct_lane_%.lib)

lane-views: $(LANE_VIEW_FILES)

$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc: lane-place

$(LANE_VIEW_FILES) &: $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc
	test -f $(LANE_RESULTS)/3_place.sdc && ! grep -E 'set_driving_cell.*get_ports \{($(subst $(space),|,$(LANE_CLOCKS)))\}' $(LANE_RESULTS)/3_place.sdc
	mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_CORNERS); do \
	  $(LANE_ORFS) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(LANE_RESULTS)/ct_lane_$$corner.lib $(LANE_VIEWS)/ct_lane_$$corner.lib; \
	done
	cp $(LANE_RESULTS)/ct_lane.lef $(LANE_VIEWS)/ct_lane.lef
	set -o pipefail; python3 scripts/count_view_arcs.py $(LANE_VIEWS)/ct_lane_slow.lib | tee $(LANE_VIEWS)/arcs.txt

lane-clean:
	rm -rf $(LANE_WORK)

top-synth: $(LANE_VIEW_FILES)
	$(TOP_ORFS) synth

top-floorplan: $(LANE_VIEW_FILES)
	$(TOP_ORFS) floorplan

top-place: $(LANE_VIEW_FILES)
	$(TOP_ORFS) place

top-clean:
	rm -rf $(TOP_WORK)

# lane through placement, then its constraints in both modes and its floorplan targets
ci-flow:
	$(LANE_ORFS) $(LANE_RESULTS)/3_place.odb
	for sdc in ct_lane.sdc ct_lane_shift.sdc; do \
	  $(LANE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$sdc \
	    CHECK_ODB=$(LANE_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/constraints/$$sdc run || exit 1; \
	done
	$(LANE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(LANE_RESULTS)/3_place.odb CHECK_STAGE=placed run

# the placed top against its constraints and its floorplan targets, outside CI
top-checks:
	for sdc in ct_top.sdc ct_top_shift.sdc; do \
	  $(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$sdc \
	    CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/constraints/$$sdc run || exit 1; \
	done
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb run

# CI places only the lane, so the top's constraints are held to its limits on
# its synthesized netlist, with the placed lane's views
ci-top: ci-flow
	$(MAKE) --no-print-directory lane-views top-synth
	$(SIGNOFF) run signoff/ct_top.toml -j $(JOBS) --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/ct_top-early

# placed timing of both levels, each mode and corner in a session of its own
PLACED_TIMING = $(CURDIR)/build/placed_timing
TIMING_CORNERS = slow fast

# $(4): the database stage, $(5): the report folder, $(6): extra settings
define placed_timing
mkdir -p $(or $(5),$(PLACED_TIMING))
for mode in func shift; do \
  sdc=$(CURDIR)/constraints/$(1)$$([ $$mode = shift ] && echo _shift).sdc; \
  for corner in $(TIMING_CORNERS); do \
    report=$(or $(5),$(PLACED_TIMING))/$(1)_$${mode}_$$corner.rpt; \
    rm -f $$report; \
    $(2) RUN_SCRIPT=$(CURDIR)/scripts/report_placed_timing.tcl \
      RUN_LOG_NAME_STEM=$(or $(4),3_place)_timing_$${mode}_$$corner TIMING_ODB=$(3)/$(or $(4),3_place).odb \
      TIMING_SDC=$$sdc TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_REPORT=$$report $(6) run || exit 1; \
    grep -q '^design' $$report && grep -q '^summary' $$report && grep -q '^setup paths of clk_core' $$report && \
      grep -q '^Startpoint' $$report || { echo "FAIL sections missing in $$report"; exit 1; }; \
  done; \
done
endef

.PHONY: placed-timing placed-timing-lane placed-timing-top
placed-timing: placed-timing-lane placed-timing-top

placed-timing-lane:
	$(call placed_timing,ct_lane,$(LANE_ORFS),$(LANE_RESULTS))

placed-timing-top:
	$(call placed_timing,ct_top,$(TOP_ORFS),$(TOP_RESULTS))

# final timing of both routed levels from their extracted SPEF, each mode and
# corner in a session of its own: the flow's 6_corners.rpt loads both corners
# in one session, where the top's divided clocks take the slow corner's
# latency up to their divider at the fast corner too
FINAL_TIMING = $(CURDIR)/build/final_timing

.PHONY: final-timing
final-timing:
	$(call placed_timing,ct_lane,$(LANE_ORFS),$(LANE_RESULTS),6_final,$(FINAL_TIMING),TIMING_SPEF=$(LANE_RESULTS)/6_final.spef SIGNOFF_ROLE=$$corner)
	$(call placed_timing,ct_top,$(TOP_ORFS),$(TOP_RESULTS),6_final,$(FINAL_TIMING),TIMING_SPEF=$(TOP_RESULTS)/6_final.spef SIGNOFF_ROLE=$$corner)

# placed layout pictures for runs/, drawn by KLayout from each level's DEF
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LEF)/fakeregfile_128x64.lef

define layout_image
rm -f $(1)/3_place.def
printf 'read_db %s\nwrite_def %s\n' $(1)/3_place.odb $(1)/3_place.def | openroad -no_init -no_splash
klayout -zz -r scripts/layout_image.py -rd design=$(1)/3_place.def -rd lefs="$(2)" -rd image=$(3)
endef

.PHONY: layout-images
layout-images:
	$(call layout_image,$(LANE_RESULTS),$(IMAGE_LEFS),runs/ct_lane_place.png)
	$(call layout_image,$(TOP_RESULTS),$(IMAGE_LEFS) $(LANE_VIEWS)/ct_lane.lef,runs/ct_top_place.png)

# clock tree figures of the routed lane, mode func at each corner
CLOCK_REPORTS = $(CURDIR)/build/clock_report
CLOCK_ODB ?= $(LANE_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(LANE_RESULTS)/6_final.spef

.PHONY: lane-clock-report
lane-clock-report:
	mkdir -p $(CLOCK_REPORTS)
	status=0; for corner in $(TIMING_CORNERS); do \
	  $(LANE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CURDIR)/constraints/ct_lane.sdc \
	    CLOCK_MODE=func CLOCK_CORNER=$$corner CLOCK_REPORT=$(CLOCK_REPORTS)/ct_lane_func_$$corner.rpt run || status=1; \
	done; exit $$status

# whole sign-off of the routed lane, from the work folder that built it
LANE_SIGNOFF_OUT ?= build/signoff/ct_lane

.PHONY: lane-signoff
lane-signoff:
	$(SIGNOFF) run signoff/ct_lane.toml -j $(JOBS) -D lane_work=$(patsubst $(CURDIR)/%,%,$(LANE_WORK)) \
	  --out $(LANE_SIGNOFF_OUT)

# routed lane picture for runs/, its metal drawn from the final GDS
.PHONY: lane-final-image
lane-final-image:
	klayout -zz -r scripts/routed_image.py -rd gds=$(LANE_RESULTS)/6_final.gds -rd image=runs/ct_lane_final.png

# routed top picture for runs/, the lanes' metal from the merged GDS, M1 to M7
.PHONY: top-final-image
top-final-image:
	klayout -zz -r scripts/routed_image.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd image=runs/ct_top_final.png

# back end of the placed top: clock tree, global route, detailed route and
# fill, final report and GDS. The top runs on whatever lane views LANE_VIEWS
# names. ORFS's file targets would place the top again from synthesis when the
# views are newer than its placement, so each stage runs by its do- target.
TOP_LANE_GDS ?= $(wildcard $(LANE_RESULTS)/6_final.gds)
TOP_BACK_END = $(TOP_ORFS) LANE_GDS="$(TOP_LANE_GDS)"

# With TOP_LANE_ABSTRACT = 1 the tree stage's database is read back on the
# current lane abstract before global routing (flow/ct_top/lane_abstract.tcl),
# for a top floorplanned on older lane views. That DEF round trip leaves net
# names that read_spef cannot find on the database (29,099 drivers without
# parasitics in top-route-5), so a top floorplanned on the final views, as
# make signoff builds it, goes without it (top-route-6).
TOP_LANE_ABSTRACT ?= 0
define top_lane_abstract
if [ "$(TOP_LANE_ABSTRACT)" = 1 ]; then \
  for step in def odb; do \
    $(TOP_BACK_END) RUN_SCRIPT=$(CURDIR)/flow/ct_top/lane_abstract.tcl RUN_LOG_NAME_STEM=lane_abstract_$$step \
      LANE_ABSTRACT_STAGE=4_cts LANE_ABSTRACT_STEP=$$step run || exit 1; \
  done; \
  test -f $(TOP_RESULTS)/4_cts.odb -a ! -f $(TOP_RESULTS)/4_cts.def; \
fi
endef

.PHONY: top-cts top-repair top-grt top-route top-finish top-final
top-cts:
	$(TOP_BACK_END) do-cts

# Repair after the tree, one mode and one corner a session: hold in mode func
# and then in mode shift at FF, and setup at SS last. The result replaces
# 4_cts.odb, which global routing reads.
# $(1): step, $(2): mode, $(3): repairs, $(4): input, $(5): corner,
# $(6): stage, $(7): parasitics
define top_repair_step
$(TOP_BACK_END) RUN_SCRIPT=$(CURDIR)/flow/ct_top/repair.tcl \
  RUN_LOG_NAME_STEM=$(or $(6),4)_$(1)_repair_$(2)_$(subst $(space),_,$(3)) \
  REPAIR_INPUT=$(4) REPAIR_OUTPUT=$(or $(6),4)_$(1)_repair.odb REPAIR_MODE=$(2) REPAIR_KIND="$(3)" \
  REPAIR_PARASITICS=$(or $(7),placement) CORNERS=$(5) run
endef

# With TOP_CTS_HOLD = 0 hold is left to the repair after global routing, where
# the tree has been balanced on the routes: placement's estimate had the lanes'
# pins up to 94 ps late (top-route-9).
TOP_CTS_HOLD ?= 1

top-repair:
ifeq ($(TOP_CTS_HOLD),1)
	$(call top_repair_step,2,func,hold,4_1_cts.odb,fast)
	$(call top_repair_step,3,shift,hold,4_2_repair.odb,fast)
	$(call top_repair_step,4,func,setup,4_3_repair.odb,slow)
else
	$(call top_repair_step,4,func,setup,4_1_cts.odb,slow)
endif
	cp $(TOP_RESULTS)/4_4_repair.odb $(TOP_RESULTS)/4_cts.odb

# Repair again after global routing, from the routes' parasitics, in the same
# sessions: slew, capacitance and setup at SS, then hold in both modes at FF.
# In top-route-6, routed without it, buffers sized for placement's estimate
# drove nets that routing had made long (2.6 ns of slew, 440 ps of setup).
define top_grt_repair
cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_1_grt.odb
$(call top_repair_step,2,func,design setup,5_1_1_grt.odb,slow,5_1,global_routing)
$(call top_repair_step,3,func,hold,5_1_2_repair.odb,fast,5_1,global_routing)
$(call top_repair_step,4,shift,hold,5_1_3_repair.odb,fast,5_1,global_routing)
cp $(TOP_RESULTS)/5_1_4_repair.odb $(TOP_RESULTS)/5_1_grt.odb
endef

TOP_GRT_REPAIR ?= 1

# With TOP_CLOCK_BALANCE = 1 the tree is balanced again on a global route
# (flow/ct_top/clock_balance.tcl) ahead of the global route stage, which
# routes its edits. It reads the repaired tree, so it can run again.
TOP_CLOCK_BALANCE ?= 1
define top_clock_balance
$(TOP_BACK_END) RUN_SCRIPT=$(CURDIR)/flow/ct_top/clock_balance.tcl RUN_LOG_NAME_STEM=4_5_clock_balance \
  BALANCE_INPUT=4_4_repair.odb BALANCE_OUTPUT=4_cts.odb CORNERS=slow run
endef

# With TOP_LINK_GUIDES = 1 the links to lanes 1 to 3 that the global route
# sends round the lane stack get straight guides in their columns
# (flow/ct_top/link_guides.tcl), here and after the post-route repair's route.
TOP_LINK_GUIDES ?= 1

top-grt:
	$(if $(filter 1,$(TOP_CLOCK_BALANCE)),$(top_clock_balance))
	$(top_lane_abstract)
	$(TOP_BACK_END) do-5_1_grt
	$(if $(filter 1,$(TOP_GRT_REPAIR)),$(top_grt_repair))
	$(if $(filter 1,$(TOP_LINK_GUIDES)),$(MAKE) --no-print-directory top-link-guides)

.PHONY: top-link-guides
top-link-guides:
	$(TOP_BACK_END) RUN_SCRIPT=$(CURDIR)/flow/ct_top/link_guides_step.tcl RUN_LOG_NAME_STEM=5_1_5_link_guides run

# Post-route repair of the routed and filled top (flow/eco.tcl), one mode
# and corner a session, the last session routing every changed net. The
# first session also gives each read-buffer macro a clock leaf buffer of its
# own. The result takes the place of 5_route.odb for the finish stage.
# The whole level is routed again after the repair, which gave 101 other
# nets over the slew limit in top-route-9 at a margin of 5%, so the margin
# covers that change. At 20% two nets still rose past the limit in
# top-route-12, a lane output to a buffer 173 um away from 213 to 358 ps and
# a repeater's 196 um wire from 248 to 331 ps, so the margin is 35%.
# The full route of the last session moved one scan path's hold by more
# than 8 ps (-0.35 ps at FF in top-route-12), and flat timing read a read
# link 9.2 ps worse than the top did on the lane's view, so the hold margin
# is 12 ps.
TOP_ECO_HOLD_MARGIN ?= 12
TOP_ECO_SLEW_MARGIN ?= 35
TOP_ECO_CAP_MARGIN ?= 20
# half the slew limit of the slow corner's Liberty (320 ps): see flow/eco.tcl
TOP_ECO_DRIVER_SLEW ?= 160
# clk_core skew across the hierarchy held to 85 of its 100 ps by the first
# session and again after the last route (flow/eco.tcl, lane_clock), and by
# the route fix where the lane's delay buffers are all SLVT already
# (flow/ct_top/route_fix.tcl), on the
# lane's own insertion at the slow corner from its clock report of the routed
# lane. Flat timing, which drives the clock port with no cell, read the top's
# earliest clk_core register 9 ps earlier than this estimate (97.3 ps against
# 88.1 in top-route-16), so the estimate is held 15 ps inside the limit.
TOP_ECO_CORE_SKEW ?= 85
TOP_ECO_LANE_CLOCK = $(TOP_WORK)/lane_clock
# hold left after the last route, met by threshold voltage swaps
TOP_ECO_HOLD_VT_MARGIN ?= 2
TOP_ECO_HOLD_VT_ROUNDS ?= 400

# $(1): step, $(2): mode, $(3): repairs, $(4): input, $(5): corner, $(6): route
define top_eco_step
$(TOP_BACK_END) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_$(1)_eco_$(2)_$(subst $(space),_,$(3)) \
  ECO_INPUT=$(4) ECO_OUTPUT=5_4_$(1)_eco.odb ECO_MODE=$(2) ECO_KINDS="$(3)" ECO_ROUTE=$(6) CORNERS=$(5) \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) ECO_DRIVER_SLEW=$(TOP_ECO_DRIVER_SLEW) ECO_LINK_GUIDES=$(TOP_LINK_GUIDES) \
  ECO_CORE_SKEW=$(TOP_ECO_CORE_SKEW) ECO_LANE_INSERTION=$$(cat $(TOP_ECO_LANE_CLOCK)/insertion) \
  ECO_HOLD_VT_MARGIN=$(TOP_ECO_HOLD_VT_MARGIN) ECO_HOLD_VT_ROUNDS=$(TOP_ECO_HOLD_VT_ROUNDS) run
endef

.PHONY: top-eco
top-eco:
	rm -f $(TOP_RESULTS)/5_4_*_eco.odb
	rm -rf $(TOP_ECO_LANE_CLOCK)
	$(MAKE) --no-print-directory lane-clock-report CLOCK_REPORTS=$(TOP_ECO_LANE_CLOCK) TIMING_CORNERS=slow
	awk '$$2 == "insertion_clk_core" { print $$3; found = 1 } END { exit !found }' \
	  $(TOP_ECO_LANE_CLOCK)/ct_lane_func_slow.rpt > $(TOP_ECO_LANE_CLOCK)/insertion
	$(call top_eco_step,1,func,clock_macros design setup drivers lane_clock,5_3_fillcell.odb,slow,0)
	$(call top_eco_step,2,func,hold,5_4_1_eco.odb,fast,0)
	$(call top_eco_step,3,shift,hold,5_4_2_eco.odb,fast,1)
	$(MAKE) --no-print-directory top-route-fix
	$(MAKE) --no-print-directory top-eco-vt

# The last route's nets over the slew limit at SS and the nets that its
# detailed router left in a violation are routed again alone, and a lane
# too late for its SLVT delay buffers loses one of them
# (flow/ct_top/route_fix.tcl). It stops the flow if a violation or a slew
# miss is left.
.PHONY: top-route-fix
top-route-fix:
	rm -f $(TOP_RESULTS)/5_4_3_fix.odb $(TOP_RESULTS)/5_4_3_fix.spef
	test -f $(TOP_RESULTS)/5_4_3_eco.odb
	$(TOP_BACK_END) RUN_SCRIPT=$(CURDIR)/flow/ct_top/route_fix.tcl RUN_LOG_NAME_STEM=5_4_3_route_fix \
	  FIX_INPUT=5_4_3_eco.odb FIX_OUTPUT=5_4_3_fix.odb FIX_SPEF=5_4_3_eco_after.spef FIX_DRC=5_4_3_eco_drc.rpt \
	  ECO_CORE_SKEW=$(TOP_ECO_CORE_SKEW) ECO_LANE_INSERTION=$$(cat $(TOP_ECO_LANE_CLOCK)/insertion) CORNERS=slow run
	test -f $(TOP_RESULTS)/5_4_3_fix.odb -a -f $(TOP_RESULTS)/5_4_3_fix.spef

# The lanes' clock arrival at SS, then hold at FF one mode a session, on the
# routed database of the last route and its route fix by threshold voltage
# alone, which keeps every wire (flow/eco.tcl, lane_clock and hold_vt).
.PHONY: top-eco-vt
top-eco-vt:
	rm -f $(TOP_RESULTS)/5_4_[4-6]_eco.odb
	test -f $(TOP_RESULTS)/5_4_3_fix.odb
	$(call top_eco_step,4,func,lane_clock,5_4_3_fix.odb,slow,0) ECO_SPEF=5_4_3_fix.spef
	$(call top_eco_step,5,func,hold_vt,5_4_4_eco.odb,fast,0) ECO_SPEF=5_4_3_fix.spef
	$(call top_eco_step,6,shift,hold_vt,5_4_5_eco.odb,fast,0) ECO_SPEF=5_4_3_fix.spef
	test -f $(TOP_RESULTS)/5_4_6_eco.odb
	cp $(TOP_RESULTS)/5_4_6_eco.odb $(TOP_RESULTS)/5_route.odb

TOP_ECO ?= 1

top-route:
	$(TOP_BACK_END) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(if $(filter 1,$(TOP_ECO)),$(MAKE) --no-print-directory top-eco)

top-finish:
	$(TOP_BACK_END) do-finish do-gds

top-final:
	$(TOP_BACK_END) do-cts
	$(MAKE) --no-print-directory top-repair
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-route
	$(TOP_BACK_END) do-finish do-gds

# Flat timing of the top with its four lanes, from the latest database of
# each level: its extracted SPEF where it is routed, else parasitics estimated
# from its global route or its placement. One sta session a mode and corner.
FLAT_TIMING ?= $(CURDIR)/build/flat_timing
FLAT_STAGES = 6_final 5_route 5_1_grt 4_cts 3_place
FLAT_TOP_RESULTS ?= $(TOP_RESULTS)
FLAT_LANE_RESULTS ?= $(LANE_RESULTS)

define flat_inputs
odb=; for stage in $(FLAT_STAGES); do \
  if [ -f $(2)/$$stage.odb ]; then odb=$(2)/$$stage.odb; break; fi; \
done; \
test -n "$$odb" || { echo "FAIL flat timing: no database in $(2)"; exit 1; }; \
case $$stage in \
  6_final) estimate=extracted; cp $(2)/6_final.spef $(FLAT_TIMING)/$(1).spef;; \
  5_*) estimate=global_route;; \
  *) estimate=placement;; \
esac; \
$(3) RUN_SCRIPT=$(CURDIR)/scripts/flat_timing.tcl RUN_LOG_NAME_STEM=flat_inputs FLAT_ODB=$$odb \
  FLAT_NETLIST=$(FLAT_TIMING)/$(1).v FLAT_SPEF=$(FLAT_TIMING)/$(1).spef FLAT_ESTIMATE=$$estimate run; \
test -s $(FLAT_TIMING)/$(1).v -a -s $(FLAT_TIMING)/$(1).spef || \
  { echo "FAIL flat timing: no netlist or parasitics of $(1) from $$odb"; exit 1; }; \
echo "$(1) $$odb, parasitics $$estimate" >> $(FLAT_TIMING)/inputs.txt
endef

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT_TIMING)
	mkdir -p $(FLAT_TIMING)
	$(call flat_inputs,ct_top,$(FLAT_TOP_RESULTS),$(TOP_ORFS))
	$(call flat_inputs,ct_lane,$(FLAT_LANE_RESULTS),$(LANE_ORFS))
	set -o pipefail; for mode in func shift; do \
	  sdc=$(CURDIR)/constraints/ct_top$$([ $$mode = shift ] && echo _shift).sdc; \
	  for corner in $(TIMING_CORNERS); do \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC=$$sdc \
	    FLAT_LIBRARIES=$(FLAT_TIMING)/ct_lane_$$corner.libraries \
	    FLAT_TOP_NETLIST=$(FLAT_TIMING)/ct_top.v FLAT_LANE_NETLIST=$(FLAT_TIMING)/ct_lane.v \
	    FLAT_TOP_SPEF=$(FLAT_TIMING)/ct_top.spef FLAT_LANE_SPEF=$(FLAT_TIMING)/ct_lane.spef \
	    FLAT_REPORT=$(FLAT_TIMING)/$${mode}_$$corner.rpt \
	    sta -no_splash -exit -threads $(FLOW_CORES) scripts/flat_timing.tcl | tee $(FLAT_TIMING)/$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	cat $(FLAT_TIMING)/inputs.txt
	# the same check must fail on a bad input: func hold at fast with 50 ps of hold uncertainty
	cp constraints/ct_top.sdc $(FLAT_TIMING)/negative.sdc
	echo 'set_clock_uncertainty -hold 50 [all_clocks]' >> $(FLAT_TIMING)/negative.sdc
	if FLAT_CORNER=fast FLAT_MODE=func FLAT_SDC=$(FLAT_TIMING)/negative.sdc \
	  FLAT_LIBRARIES=$(FLAT_TIMING)/ct_lane_fast.libraries \
	  FLAT_TOP_NETLIST=$(FLAT_TIMING)/ct_top.v FLAT_LANE_NETLIST=$(FLAT_TIMING)/ct_lane.v \
	  FLAT_TOP_SPEF=$(FLAT_TIMING)/ct_top.spef FLAT_LANE_SPEF=$(FLAT_TIMING)/ct_lane.spef \
	  FLAT_REPORT=$(FLAT_TIMING)/negative.rpt \
	  sta -no_splash -exit -threads $(FLOW_CORES) scripts/flat_timing.tcl > $(FLAT_TIMING)/negative.log 2>&1; then \
	  echo "FAIL flat timing: the negative case passed, $(FLAT_TIMING)/negative.log"; exit 1; \
	fi
	grep -q '^FAIL flat timing: func hold at fast: worst slack -' $(FLAT_TIMING)/negative.log || \
	  { tail -5 $(FLAT_TIMING)/negative.log; echo "FAIL flat timing: the negative case did not fail on its slack"; exit 1; }
	grep '^FAIL flat timing' $(FLAT_TIMING)/negative.log | sed 's/^/negative case, as it must: /'
