# the top's static drop on the lane pin shapes, with each lane's current drawn
# where its own sign-off run drew it
LANE_PIN_TOP_ODB ?= $(TOP_FINAL).odb
LANE_PIN_LANE_RUN ?= build/signoff/ct_lane
LANE_PIN_SHAPES ?= build/lane_pin_drop/lane_pin_shapes.txt

.PHONY: lane-pin-drop
lane-pin-drop:
	@test -s $(LANE_PIN_TOP_ODB) || { echo "FAIL lane pin drop: no database $(LANE_PIN_TOP_ODB)"; exit 1; }
	@test -s $(LANE_PIN_LANE_RUN)/report.json || { echo "FAIL lane pin drop: no lane sign-off run in $(LANE_PIN_LANE_RUN)"; exit 1; }
	mkdir -p $(dir $(LANE_PIN_SHAPES))
	rm -f $(LANE_PIN_SHAPES)
	LANE_PIN_ODB=$(LANE_PIN_TOP_ODB) LANE_PIN_MASTER=ct_lane LANE_PIN_SHAPES=$(LANE_PIN_SHAPES) \
	  openroad -exit -no_init -threads 1 scripts/lane_pin_drop.tcl
	python3 scripts/lane_pin_drop.py --shapes $(LANE_PIN_SHAPES) \
	  --lane-report $(LANE_PIN_LANE_RUN)/report.json --lane-ir $(LANE_PIN_LANE_RUN)/ir \
	  --config signoff/ct_top.toml --limits signoff/ct_top.limits.toml
