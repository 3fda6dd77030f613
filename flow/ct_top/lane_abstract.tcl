# The top's database keeps the lane abstract that it was floorplanned with,
# whose west and east M4 pins the router cannot reach (DRT-0073). Before
# global routing, the database goes through DEF and is read back on the LEF
# in LANE_VIEWS, in two sessions: step def writes the DEF, step odb reads it.
set stem $::env(RESULTS_DIR)/$::env(LANE_ABSTRACT_STAGE)

switch $::env(LANE_ABSTRACT_STEP) {
  def {
    read_db $stem.odb
    write_def $stem.def
  }
  odb {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_def $stem.def

    # DEF does not carry the routing layers and their adjustments, which the
    # floorplan stage set. Without them global routing used M8 to Pad.
    source $::env(FASTROUTE_TCL)
    source $::env(PROJECT_ROOT)/flow/supply_connect.tcl
    write_db $stem.odb
    file delete $stem.def
  }
}
