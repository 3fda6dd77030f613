# routed views of both levels
LANE_FINAL = $(LANE_RESULTS)/6_final
LANE_FINAL_VIEWS = $(LANE_WORK)/final_views
LANE_FINAL_VIEW_FILES = $(LANE_FINAL_VIEWS)/ct_lane.lef $(LANE_CORNERS:%=$(LANE_FINAL_VIEWS)/ct_lane_%.lib)

TOP_FINAL = $(TOP_RESULTS)/6_final
TOP_FINAL_VIEWS = $(TOP_WORK)/final_views
TOP_CLOCKS = clk_core cfg_clk
# the top's configuration reads no typical Liberty
TOP_CORNERS = slow fast
TOP_FINAL_VIEW_FILES = $(TOP_FINAL_VIEWS)/ct_top.lef $(TOP_CORNERS:%=$(TOP_FINAL_VIEWS)/ct_top_%.lib)
TOP_FINAL_ORFS = $(TOP_ORFS) LANE_VIEWS=$(LANE_FINAL_VIEWS)

# one ORFS session a corner, so that each view keeps its own clock-to-output,
# from a final SDC that drives no clock port, because write_timing_model would
# count that driver into every arc
define final_views
test -s $(3).sdc
! grep -E 'set_driving_cell.*get_ports \{($(subst $(space),|,$(4)))\}' $(3).sdc
rm -rf $(5)
mkdir -p $(5)
for corner in $(6); do \
  rm -f $(dir $(3))$(1)_$$corner.lib $(dir $(3))$(1).lef; \
  $(2) ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract || exit 1; \
  cp $(dir $(3))$(1)_$$corner.lib $(5)/$(1)_$$corner.lib || exit 1; \
done
cp $(dir $(3))$(1).lef $(5)/$(1).lef
endef

.PHONY: lane-final-views top-final-views
lane-final-views: $(LANE_FINAL_VIEWS)/arcs.txt

# the arc count stands for the whole set, because naming the views themselves
# would clash with the placed views' rule wherever LANE_VIEWS points here
$(LANE_FINAL_VIEWS)/arcs.txt: $(LANE_FINAL).odb $(LANE_FINAL).sdc $(LANE_FINAL).spef
	$(call final_views,ct_lane,$(LANE_ORFS),$(LANE_FINAL),$(LANE_CLOCKS),$(LANE_FINAL_VIEWS),$(LANE_CORNERS))
	set -o pipefail; for corner in $(LANE_CORNERS); do \
	  echo "ct_lane_$$corner.lib"; \
	  python3 scripts/count_view_arcs.py $(LANE_FINAL_VIEWS)/ct_lane_$$corner.lib || exit 1; \
	done | tee $(LANE_FINAL_VIEWS)/arcs.new
	mv $(LANE_FINAL_VIEWS)/arcs.new $@

top-final-views: $(TOP_FINAL_VIEW_FILES)

$(TOP_FINAL_VIEW_FILES) &: $(TOP_FINAL).odb $(TOP_FINAL).sdc $(TOP_FINAL).spef $(LANE_FINAL_VIEWS)/arcs.txt
	$(call final_views,ct_top,$(TOP_FINAL_ORFS),$(TOP_FINAL),$(TOP_CLOCKS),$(TOP_FINAL_VIEWS),$(TOP_CORNERS))

# hand-off
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_MODES = func shift
# make signoff runs both reports as steps of their own and empties these
HANDOFF_LANE_REPORT ?= lane-clock-report
HANDOFF_TOP_REPORT ?= hier-clock-report

PARASITICS_NOTE = parasitics: 6_final.spef, extracted by OpenRCX with the platform's rcx_patterns.rules, \
  its only RC corner, so the one SPEF serves the slow, typical and fast timing corners

define manifest_row
printf '%-32s %s  %s\n' $$(basename $(1)) $$(sha256sum < $(1) | cut -c1-64) "$(2)" >> $$(dirname $(1))/MANIFEST
endef

define handoff_start
rm -rf $(HANDOFF)/$(1)
mkdir -p $(HANDOFF)/$(1)
test -s $(2).odb
{ echo "level $(1)"; \
  echo "database $(patsubst $(CURDIR)/%,%,$(2)).odb $$(sha256sum < $(2).odb | cut -c1-64)"; \
  echo "$(PARASITICS_NOTE)"; echo; \
  printf '%-32s %-64s  %s\n' file sha256 source; } > $(HANDOFF)/$(1)/MANIFEST
endef

# pairs of hand-off name and source
define handoff_copy
for pair in $(2); do \
  name=$(HANDOFF)/$(1)/$${pair%%=*}; source=$${pair#*=}; \
  test -s $$source || { echo "FAIL handoff: $$source is missing"; exit 1; }; \
  cp $$source $$name; \
  $(call manifest_row,$$name,$${source#$(CURDIR)/}); \
done
endef

# each mode's SDC is written by the tool from the final database, so that the
# sourced procedures and the reference registers that they pick are resolved
define handoff_sdc
for mode in $(HANDOFF_MODES); do \
  sdc=constraints/$(1)$$([ $$mode = shift ] && echo _shift).sdc; \
  output=$(HANDOFF)/$(1)/$(1)_$$mode.sdc; \
  $(2) RUN_SCRIPT=$(CURDIR)/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
    HANDOFF_ODB=$(3).odb HANDOFF_SPEF=$(3).spef HANDOFF_SDC=$(CURDIR)/$$sdc HANDOFF_OUTPUT=$$output run || exit 1; \
  test -s $$output || { echo "FAIL handoff: no $$output"; exit 1; }; \
  $(call manifest_row,$$output,$(patsubst $(CURDIR)/%,%,$(3)).odb read with $$sdc); \
done
endef

LANE_HANDOFF_FILES = ct_lane.gds=$(LANE_FINAL).gds ct_lane.lef=$(LANE_FINAL_VIEWS)/ct_lane.lef \
  $(foreach corner,$(LANE_CORNERS),ct_lane_$(corner).lib=$(LANE_FINAL_VIEWS)/ct_lane_$(corner).lib) \
  ct_lane.v=$(LANE_FINAL).v ct_lane.spef=$(LANE_FINAL).spef \
  $(foreach corner,$(TIMING_CORNERS),ct_lane_clock_func_$(corner).rpt=$(CLOCK_REPORTS)/ct_lane_func_$(corner).rpt)

# the top's crossing-skew reports come from flat timing across the hierarchy
TOP_HANDOFF_FILES = ct_top.gds=$(TOP_FINAL).gds ct_top.lef=$(TOP_FINAL_VIEWS)/ct_top.lef \
  $(foreach corner,$(TOP_CORNERS),ct_top_$(corner).lib=$(TOP_FINAL_VIEWS)/ct_top_$(corner).lib) \
  ct_top.v=$(TOP_FINAL).v ct_top.spef=$(TOP_FINAL).spef \
  $(foreach corner,$(TIMING_CORNERS),ct_top_clock_func_$(corner).rpt=$(FLAT_TIMING)/clock_func_$(corner).rpt)

.PHONY: handoff handoff-lane handoff-top
handoff: handoff-lane handoff-top

handoff-lane: $(LANE_FINAL_VIEWS)/arcs.txt $(HANDOFF_LANE_REPORT)
	$(call handoff_start,ct_lane,$(LANE_FINAL))
	$(call handoff_copy,ct_lane,$(LANE_HANDOFF_FILES))
	$(call handoff_sdc,ct_lane,$(LANE_ORFS),$(LANE_FINAL))
	cat $(HANDOFF)/ct_lane/MANIFEST

handoff-top: $(TOP_FINAL_VIEW_FILES) $(HANDOFF_TOP_REPORT)
	$(call handoff_start,ct_top,$(TOP_FINAL))
	$(call handoff_copy,ct_top,$(TOP_HANDOFF_FILES))
	$(call handoff_sdc,ct_top,$(TOP_FINAL_ORFS),$(TOP_FINAL))
	cat $(HANDOFF)/ct_top/MANIFEST

# floorplan, utilization, SLVT share and scan targets of both routed levels
# (scripts/check_floorplan.tcl, which leaves filler and decap cells out)
.PHONY: final-checks
final-checks:
	status=0; \
	$(LANE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_ODB=$(LANE_FINAL).odb run || status=1; \
	$(TOP_FINAL_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_ODB=$(TOP_FINAL).odb run || status=1; \
	exit $$status

# four-state reset simulation on both levels' final netlists
.PHONY: reset-xprop-final
reset-xprop-final:
	LANE_NETLIST=$(LANE_FINAL).odb TOP_NETLIST=$(TOP_FINAL).odb tests/reset_xprop/run ct_lane ct_top

# clean build, sign-off and own checks
SIGNOFF_OUT = build/signoff
SIGNOFF_STEPS_DIR = $(SIGNOFF_OUT)/steps
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = clean lane-final lane-final-views top-synth top-floorplan top-place top-final \
  signoff-ct_lane signoff-ct_top final-checks final-timing lane-clock-report flat-timing hier-clock-report \
  scan-flush reset-xprop handoff

# the placed views' rule would rebuild any LANE_VIEWS from the placed lane, so
# the final views are marked never to be remade in these runs
ON_FINAL_VIEWS = --no-print-directory LANE_VIEWS=$(LANE_FINAL_VIEWS) TOP_LANE_GDS=$(LANE_FINAL).gds \
  $(LANE_FINAL_VIEW_FILES:%=-o %)

# each step runs even after one has failed, so that every result is produced,
# and passes on exit status 0 (a sign-off run only on SIGNOFF PASS)
define signoff_step
mkdir -p $(SIGNOFF_STEPS_DIR); \
start=$$SECONDS; \
( set -o pipefail; $(2) 2>&1 | tee $(SIGNOFF_STEPS_DIR)/$(1).log ) && result=pass || result=fail; \
case $(1) in signoff-*) \
  result=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_STEPS_DIR)/$(1).log | tail -1 | cut -d' ' -f2 | tr A-Z a-z); \
  result=$${result:-fail};; \
esac; \
echo "$$result $$((SECONDS - start))" > $(SIGNOFF_STEPS_DIR)/$(1).status
endef

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_STEPS_DIR) $(CLOCK_REPORTS)
	$(call signoff_step,clean,$(MAKE) $(ON_FINAL_VIEWS) lane-clean top-clean)
	$(call signoff_step,lane-final,$(MAKE) $(ON_FINAL_VIEWS) lane-final)
	$(call signoff_step,lane-final-views,$(MAKE) $(ON_FINAL_VIEWS) lane-final-views)
	$(call signoff_step,top-synth,$(MAKE) $(ON_FINAL_VIEWS) top-synth)
	$(call signoff_step,top-floorplan,$(MAKE) $(ON_FINAL_VIEWS) top-floorplan)
	$(call signoff_step,top-place,$(MAKE) $(ON_FINAL_VIEWS) top-place)
	$(call signoff_step,top-final,$(MAKE) $(ON_FINAL_VIEWS) top-final)
	$(call signoff_step,signoff-ct_lane,$(SIGNOFF) run signoff/ct_lane.toml -j $(JOBS) \
	  -D lane_work=$(patsubst $(CURDIR)/%,%,$(LANE_WORK)) --out $(SIGNOFF_OUT)/ct_lane $(SIGNOFF_FLAGS))
	$(call signoff_step,signoff-ct_top,$(SIGNOFF) run signoff/ct_top.toml -j $(JOBS) \
	  -D lane_views=$(patsubst $(CURDIR)/%,%,$(LANE_FINAL_VIEWS)) --out $(SIGNOFF_OUT)/ct_top $(SIGNOFF_FLAGS))
	$(call signoff_step,final-checks,$(MAKE) $(ON_FINAL_VIEWS) final-checks)
	$(call signoff_step,final-timing,$(MAKE) $(ON_FINAL_VIEWS) final-timing)
	$(call signoff_step,lane-clock-report,$(MAKE) $(ON_FINAL_VIEWS) lane-clock-report)
	$(call signoff_step,flat-timing,$(MAKE) $(ON_FINAL_VIEWS) flat-timing)
	$(call signoff_step,hier-clock-report,$(MAKE) $(ON_FINAL_VIEWS) hier-clock-report)
	$(call signoff_step,scan-flush,LANE_ODB=$(LANE_FINAL).odb TOP_ODB=$(TOP_FINAL).odb $(MAKE) $(ON_FINAL_VIEWS) scan-flush)
	$(call signoff_step,reset-xprop,$(MAKE) $(ON_FINAL_VIEWS) reset-xprop reset-xprop-final)
	$(call signoff_step,handoff,$(MAKE) $(ON_FINAL_VIEWS) handoff HANDOFF_LANE_REPORT= HANDOFF_TOP_REPORT=)
	@summary=$(SIGNOFF_STEPS_DIR)/summary.txt; total=0; status=0; \
	printf '%-20s %-8s %s\n' step result minutes > $$summary; \
	for step in $(SIGNOFF_STEPS); do \
	  { read result seconds < $(SIGNOFF_STEPS_DIR)/$$step.status; } 2>/dev/null || { result=missing; seconds=0; }; \
	  printf '%-20s %-8s %d\n' $$step $$result $$((seconds / 60)) >> $$summary; \
	  total=$$((total + seconds)); \
	  [ "$$result" = pass ] || status=1; \
	done; \
	printf '%-20s %-8s %d\n' total "" $$((total / 60)) >> $$summary; \
	cat $$summary; \
	exit $$status
