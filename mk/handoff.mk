# routed views of both levels
LANE_FINAL = $(LANE_RESULTS)/6_final
LANE_FINAL_VIEWS = $(LANE_WORK)/final_views
LANE_FINAL_VIEW_FILES = $(LANE_FINAL_VIEWS)/ct_lane.lef $(LANE_CORNERS:%=$(LANE_FINAL_VIEWS)/ct_lane_%.lib)

TOP_FINAL = $(TOP_RESULTS)/6_final
TOP_FINAL_VIEWS = $(TOP_WORK)/final_views
TOP_CLOCKS = clk_core cfg_clk
TOP_CORNERS = slow typ fast
TOP_FINAL_VIEW_FILES = $(TOP_FINAL_VIEWS)/ct_top.lef $(TOP_CORNERS:%=$(TOP_FINAL_VIEWS)/ct_top_%.lib)
# The top's configuration names no typical libraries, because its flow times
# only SS and FF. The typical view's session is given them here, quoted so
# that ORFS expands the platform's names itself.
TOP_TYP_LIB_FILES = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(LANE_FINAL_VIEWS)/ct_lane_typ.lib
TOP_FINAL_ORFS = $(TOP_ORFS) LANE_VIEWS=$(LANE_FINAL_VIEWS) 'TYP_LIB_FILES=$(TOP_TYP_LIB_FILES)'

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

# crossing skew of each level, every mode and corner a session of its own:
# the lane alone from its final database, the top flat with its four lanes on
# the inputs that flat-timing left
CROSSING_REPORTS ?= $(CURDIR)/build/crossing_report
CROSSING_MODES = func shift
CROSSING_SESSIONS = $(foreach mode,$(CROSSING_MODES),$(TIMING_CORNERS:%=$(mode)_%))

# $(1): level; the sessions' sections joined, with one verdict line at the end
define crossing_join
report=$(CROSSING_REPORTS)/$(1).rpt; \
for session in $(CROSSING_SESSIONS); do \
  section=$(CROSSING_REPORTS)/$(1)_$$session.rpt; \
  if [ -s $$section ]; then cat $$section; else echo "FAIL $$session: no report from this session"; fi; \
  echo; \
done > $$report.new; \
failures=$$(grep -c '^FAIL' $$report.new); \
if [ $$status -ne 0 ] || [ $$failures -ne 0 ]; then \
  echo "FAIL crossing skew of $(1): $$failures figures over their bounds or not measured" >> $$report.new; \
  status=1; \
else \
  echo "PASS crossing skew of $(1): every class within its bound in mode func, corners $(TIMING_CORNERS); mode shift for information" >> $$report.new; \
fi; \
mv $$report.new $$report; \
tail -1 $$report; \
exit $$status
endef

.PHONY: lane-crossing-report top-crossing-report
lane-crossing-report:
	@for file in $(LANE_FINAL).odb $(LANE_FINAL).spef; do \
	  test -s $$file || { echo "FAIL lane crossing report: no $$file"; exit 1; }; \
	done
	mkdir -p $(CROSSING_REPORTS)
	rm -f $(CROSSING_REPORTS)/ct_lane*.rpt
	status=0; for session in $(CROSSING_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(LANE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/crossing_report.tcl RUN_LOG_NAME_STEM=crossing_report_$$session \
	    CROSSING_ODB=$(LANE_FINAL).odb CROSSING_SPEF=$(LANE_FINAL).spef \
	    CROSSING_SDC=$(CURDIR)/constraints/ct_lane$$([ $$mode = shift ] && echo _shift).sdc \
	    CROSSING_MODE=$$mode CROSSING_CORNER=$$corner SIGNOFF_ROLE=$$corner \
	    CROSSING_REPORT=$(CROSSING_REPORTS)/ct_lane_$$session.rpt run || status=1; \
	done; \
	$(call crossing_join,ct_lane)

# The flat inputs must come from the two final databases named here, so that
# the report stands for them.
CROSSING_FLAT_INPUTS = ct_top.v ct_lane.v ct_top.spef ct_lane.spef ct_lane_slow.libraries ct_lane_fast.libraries

top-crossing-report:
	@for file in $(CROSSING_FLAT_INPUTS) inputs.txt; do \
	  test -s $(FLAT_TIMING)/$$file || { echo "FAIL top crossing report: no $(FLAT_TIMING)/$$file, run make flat-timing"; exit 1; }; \
	done
	@for pair in ct_top=$(TOP_FINAL).odb ct_lane=$(LANE_FINAL).odb; do \
	  level=$${pair%%=*}; odb=$$(realpath -e $${pair#*=}) || { echo "FAIL top crossing report: no $${pair#*=}"; exit 1; }; \
	  used=$$(awk -v level=$$level '$$1 == level {sub(/,$$/, "", $$2); print $$2}' $(FLAT_TIMING)/inputs.txt); \
	  [ -n "$$used" ] && [ "$$(realpath -e $$used)" = "$$odb" ] && grep -q "^$$level .*parasitics extracted" $(FLAT_TIMING)/inputs.txt || \
	    { echo "FAIL top crossing report: $(FLAT_TIMING) holds $$level from '$$used', not $$odb with its SPEF"; exit 1; }; \
	done
	mkdir -p $(CROSSING_REPORTS)
	rm -f $(CROSSING_REPORTS)/ct_top*.rpt
	status=0; for session in $(CROSSING_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  CROSSING_MODE=$$mode CROSSING_CORNER=$$corner \
	  CROSSING_SDC=$(CURDIR)/constraints/ct_top$$([ $$mode = shift ] && echo _shift).sdc \
	  CROSSING_LIBRARIES=$(FLAT_TIMING)/ct_lane_$$corner.libraries \
	  CROSSING_TOP_NETLIST=$(FLAT_TIMING)/ct_top.v CROSSING_LANE_NETLIST=$(FLAT_TIMING)/ct_lane.v \
	  CROSSING_TOP_SPEF=$(FLAT_TIMING)/ct_top.spef CROSSING_LANE_SPEF=$(FLAT_TIMING)/ct_lane.spef \
	  CROSSING_REPORT=$(CROSSING_REPORTS)/ct_top_$$session.rpt \
	  sta -no_splash -exit -threads $(FLOW_CORES) $(CURDIR)/scripts/crossing_report.tcl \
	    > $(CROSSING_REPORTS)/ct_top_$$session.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CROSSING_REPORTS)/ct_top_$$session.log || status=1; \
	done; \
	$(call crossing_join,ct_top)

# hand-off
HANDOFF = $(CURDIR)/build/handoff
HANDOFF_MODES = func shift
# make signoff runs the reports as steps of their own and empties these
HANDOFF_LANE_REPORT ?= lane-clock-report lane-crossing-report
HANDOFF_TOP_REPORT ?= hier-clock-report top-crossing-report

PARASITICS_NOTE = parasitics: one SPEF for every corner. 6_final.spef is extracted by OpenRCX with the \
  platform's rcx_patterns.rules, its only RC corner, so the same SPEF serves the slow, typical and fast timing corners

define manifest_row
printf '%-32s %s  %s\n' $$(basename $(1)) $$(sha256sum < $(1) | cut -c1-64) "$(2)" >> $$(dirname $(1))/MANIFEST
endef

# A work folder can hold links to another run's results, so a linked
# database is named by its target.
define handoff_start
rm -rf $(HANDOFF)/$(1)
mkdir -p $(HANDOFF)/$(1)
test -s $(2).odb
{ echo "level $(1)"; \
  echo "work folder $(patsubst $(CURDIR)/%,%,$(3))"; \
  database=$(2).odb; [ -L $$database ] && database=$$(readlink $$database); \
  echo "database $${database#$(CURDIR)/} $$(sha256sum < $(2).odb | cut -c1-64)"; \
  changes=$$(git status --porcelain | wc -l); \
  echo "commit $$(git rev-parse HEAD), $$([ $$changes = 0 ] && echo 'tree clean' || \
    echo "tree dirty, $$changes files changed or untracked")"; \
  echo "written $$(date -u +%Y-%m-%dT%H:%MZ)"; \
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
  $(foreach corner,$(TIMING_CORNERS),ct_lane_clock_func_$(corner).rpt=$(CLOCK_REPORTS)/ct_lane_func_$(corner).rpt) \
  ct_lane_crossing_skew.rpt=$(CROSSING_REPORTS)/ct_lane.rpt

# the top's clock and crossing-skew reports come from flat timing across the hierarchy
TOP_HANDOFF_FILES = ct_top.gds=$(TOP_FINAL).gds ct_top.lef=$(TOP_FINAL_VIEWS)/ct_top.lef \
  $(foreach corner,$(TOP_CORNERS),ct_top_$(corner).lib=$(TOP_FINAL_VIEWS)/ct_top_$(corner).lib) \
  ct_top.v=$(TOP_FINAL).v ct_top.spef=$(TOP_FINAL).spef \
  $(foreach corner,$(TIMING_CORNERS),ct_top_clock_func_$(corner).rpt=$(FLAT_TIMING)/clock_func_$(corner).rpt) \
  ct_top_crossing_skew.rpt=$(CROSSING_REPORTS)/ct_top.rpt

.PHONY: handoff handoff-lane handoff-top
handoff: handoff-lane handoff-top

handoff-lane: $(LANE_FINAL_VIEWS)/arcs.txt $(HANDOFF_LANE_REPORT)
	$(call handoff_start,ct_lane,$(LANE_FINAL),$(LANE_WORK))
	$(call handoff_copy,ct_lane,$(LANE_HANDOFF_FILES))
	$(call handoff_sdc,ct_lane,$(LANE_ORFS),$(LANE_FINAL))
	cat $(HANDOFF)/ct_lane/MANIFEST

handoff-top: $(TOP_FINAL_VIEW_FILES) $(HANDOFF_TOP_REPORT)
	$(call handoff_start,ct_top,$(TOP_FINAL),$(TOP_WORK))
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

# divider phase on the top's final netlist with four of the lane's
DIVIDER_PHASE_FINAL ?= $(CURDIR)/build/tb/divider_phase_final

.PHONY: divider-phase-final
divider-phase-final:
	DIVIDER_PHASE_BUILD=$(DIVIDER_PHASE_FINAL) LANE_NETLIST=$(LANE_FINAL).odb TOP_NETLIST=$(TOP_FINAL).odb \
	  tests/divider_phase/run final

# The hand-off against what was signed off: each level's database and GDS
# against its sign-off configuration with the values make signoff passes and
# against the inputs that its sign-off recorded, the lane views that the top's
# flow is given and those that its logs name against the handed-off ones, and
# the lane abstract inside the top's database against the handed-off LEF.
LANE_SIGNOFF_VARS = -D lane_work=$(patsubst $(CURDIR)/%,%,$(LANE_WORK))
TOP_SIGNOFF_VARS = -D top_work=$(patsubst $(CURDIR)/%,%,$(TOP_WORK)) $(LANE_SIGNOFF_VARS) \
  -D lane_views=$(patsubst $(CURDIR)/%,%,$(LANE_FINAL_VIEWS))
HANDOFF_CHECK_VARS ?= $(TOP_SIGNOFF_VARS)
LANE_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/ct_lane/report.json
TOP_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/ct_top/report.json
TOP_FLOW_LOGS ?= $(TOP_WORK)/logs/asap7/ct_top/base
HANDOFF_CHECK = $(CURDIR)/build/handoff_check

.PHONY: handoff-check
handoff-check:
	mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/lane_abstract_*.txt
	status=0; \
	python3 scripts/handoff_check.py --handoff $(HANDOFF) --lane-toml signoff/ct_lane.toml --top-toml signoff/ct_top.toml \
	  $(HANDOFF_CHECK_VARS) --lane-report $(LANE_SIGNOFF_REPORT) --top-report $(TOP_SIGNOFF_REPORT) \
	  --lane-views $(LANE_VIEWS) --top-logs $(TOP_FLOW_LOGS) --corners "$(LANE_CORNERS)" || status=1; \
	ABSTRACT_ODB=$$(realpath $(TOP_FINAL).odb) ABSTRACT_OUTPUT=$(HANDOFF_CHECK)/lane_abstract_top.txt \
	  openroad -no_init -no_splash -exit scripts/lane_abstract.tcl > $(HANDOFF_CHECK)/lane_abstract_top.log 2>&1 || status=1; \
	ABSTRACT_TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef ABSTRACT_LEF=$(HANDOFF)/ct_lane/ct_lane.lef \
	  ABSTRACT_OUTPUT=$(HANDOFF_CHECK)/lane_abstract_handoff.txt \
	  openroad -no_init -no_splash -exit scripts/lane_abstract.tcl > $(HANDOFF_CHECK)/lane_abstract_handoff.log 2>&1 || status=1; \
	tail -q -n 1 $(HANDOFF_CHECK)/lane_abstract_top.log $(HANDOFF_CHECK)/lane_abstract_handoff.log; \
	if [ -s $(HANDOFF_CHECK)/lane_abstract_top.txt ] && \
	    diff -q $(HANDOFF_CHECK)/lane_abstract_top.txt $(HANDOFF_CHECK)/lane_abstract_handoff.txt > /dev/null; then \
	  echo "PASS handoff check: the lane abstract in $(TOP_FINAL).odb is the handed-off ct_lane.lef"; \
	else \
	  echo "FAIL handoff check: the lane abstract in the top's database differs from the handed-off ct_lane.lef or was not read"; \
	  diff $(HANDOFF_CHECK)/lane_abstract_top.txt $(HANDOFF_CHECK)/lane_abstract_handoff.txt | head -10; \
	  status=1; \
	fi; \
	echo "handoff check: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# clean build, sign-off and own checks
SIGNOFF_OUT = build/signoff
SIGNOFF_STEPS_DIR = $(SIGNOFF_OUT)/steps
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = clean lane-final lane-final-views top-synth top-floorplan top-place top-final \
  signoff-ct_lane signoff-ct_top final-checks final-timing lane-clock-report flat-timing hier-clock-report \
  lane-crossing-report top-crossing-report scan-flush reset-xprop divider-phase-final handoff handoff-check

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
	rm -rf $(SIGNOFF_STEPS_DIR) $(CLOCK_REPORTS) $(CROSSING_REPORTS)
	$(call signoff_step,clean,$(MAKE) $(ON_FINAL_VIEWS) lane-clean top-clean)
	$(call signoff_step,lane-final,$(MAKE) $(ON_FINAL_VIEWS) lane-final)
	$(call signoff_step,lane-final-views,$(MAKE) $(ON_FINAL_VIEWS) lane-final-views)
	$(call signoff_step,top-synth,$(MAKE) $(ON_FINAL_VIEWS) top-synth)
	$(call signoff_step,top-floorplan,$(MAKE) $(ON_FINAL_VIEWS) top-floorplan)
	$(call signoff_step,top-place,$(MAKE) $(ON_FINAL_VIEWS) top-place)
	$(call signoff_step,top-final,$(MAKE) $(ON_FINAL_VIEWS) top-final)
	$(call signoff_step,signoff-ct_lane,$(SIGNOFF) run signoff/ct_lane.toml -j $(JOBS) \
	  $(LANE_SIGNOFF_VARS) --out $(SIGNOFF_OUT)/ct_lane $(SIGNOFF_FLAGS))
	$(call signoff_step,signoff-ct_top,$(SIGNOFF) run signoff/ct_top.toml -j $(JOBS) \
	  $(TOP_SIGNOFF_VARS) --out $(SIGNOFF_OUT)/ct_top $(SIGNOFF_FLAGS))
	$(call signoff_step,final-checks,$(MAKE) $(ON_FINAL_VIEWS) final-checks)
	$(call signoff_step,final-timing,$(MAKE) $(ON_FINAL_VIEWS) final-timing)
	$(call signoff_step,lane-clock-report,$(MAKE) $(ON_FINAL_VIEWS) lane-clock-report)
	$(call signoff_step,flat-timing,$(MAKE) $(ON_FINAL_VIEWS) flat-timing)
	$(call signoff_step,hier-clock-report,$(MAKE) $(ON_FINAL_VIEWS) hier-clock-report)
	$(call signoff_step,lane-crossing-report,$(MAKE) $(ON_FINAL_VIEWS) lane-crossing-report)
	$(call signoff_step,top-crossing-report,$(MAKE) $(ON_FINAL_VIEWS) top-crossing-report)
	$(call signoff_step,scan-flush,LANE_ODB=$(LANE_FINAL).odb TOP_ODB=$(TOP_FINAL).odb $(MAKE) $(ON_FINAL_VIEWS) scan-flush)
	$(call signoff_step,reset-xprop,$(MAKE) $(ON_FINAL_VIEWS) reset-xprop reset-xprop-final)
	$(call signoff_step,divider-phase-final,$(MAKE) $(ON_FINAL_VIEWS) divider-phase-final)
	$(call signoff_step,handoff,$(MAKE) $(ON_FINAL_VIEWS) handoff HANDOFF_LANE_REPORT= HANDOFF_TOP_REPORT=)
	$(call signoff_step,handoff-check,$(MAKE) $(ON_FINAL_VIEWS) handoff-check)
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
