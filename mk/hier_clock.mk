# clock figures across the hierarchy, on the inputs that flat-timing left
FLAT_TIMING ?= $(CURDIR)/build/flat_timing
FLOW_CORES ?= 4
HIER_CLOCK_INPUTS = ct_top.v ct_lane.v ct_top.spef ct_lane.spef ct_lane_slow.libraries ct_lane_fast.libraries

.PHONY: hier-clock-report
hier-clock-report:
	@for file in $(HIER_CLOCK_INPUTS); do \
	  test -s $(FLAT_TIMING)/$$file || { echo "FAIL hier clock report: no $(FLAT_TIMING)/$$file, run make flat-timing"; exit 1; }; \
	done
	set -o pipefail; status=0; for corner in slow fast; do \
	  rm -f $(FLAT_TIMING)/clock_func_$$corner.rpt; \
	  FLAT_CORNER=$$corner FLAT_SDC=$(CURDIR)/constraints/ct_top.sdc \
	  FLAT_LIBRARIES=$(FLAT_TIMING)/ct_lane_$$corner.libraries \
	  FLAT_TOP_NETLIST=$(FLAT_TIMING)/ct_top.v FLAT_LANE_NETLIST=$(FLAT_TIMING)/ct_lane.v \
	  FLAT_TOP_SPEF=$(FLAT_TIMING)/ct_top.spef FLAT_LANE_SPEF=$(FLAT_TIMING)/ct_lane.spef \
	  FLAT_REPORT=$(FLAT_TIMING)/clock_func_$$corner.rpt \
	  sta -no_splash -exit -threads $(FLOW_CORES) $(CURDIR)/scripts/hier_clock_report.tcl \
	    | tee $(FLAT_TIMING)/clock_func_$$corner.log || status=1; \
	done; exit $$status
