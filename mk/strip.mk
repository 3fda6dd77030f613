# horizontal routing demand of the top strip, on the final top by default
STRIP_OUT = $(CURDIR)/build/strip_demand
STRIP_ODB ?= $(TOP_RESULTS)/6_final.odb
STRIP_TIMING ?= $(CURDIR)/$(SIGNOFF_OUT)/ct_top/timing
STRIP_NAME ?= $(basename $(notdir $(STRIP_ODB)))

# The session's own work folder keeps its log out of the top's.
.PHONY: strip-demand
strip-demand:
	mkdir -p $(STRIP_OUT)
	rm -f $(STRIP_OUT)/$(STRIP_NAME).rpt
	$(TOP_ORFS) WORK_HOME=$(STRIP_OUT)/work RUN_SCRIPT=$(CURDIR)/scripts/strip_demand.tcl \
	  RUN_LOG_NAME_STEM=strip_demand_$(STRIP_NAME) STRIP_ODB=$(STRIP_ODB) STRIP_TIMING=$(STRIP_TIMING) \
	  STRIP_REPORT=$(STRIP_OUT)/$(STRIP_NAME).rpt run
	grep -q '^sizing' $(STRIP_OUT)/$(STRIP_NAME).rpt
