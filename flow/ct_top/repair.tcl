# One repair session after the tree or after global routing: one mode and
# one corner loaded. With
# both corners in one session the divided clocks took the slow latency up to
# their gates at FF too, and hold repair chased misses that sign-off, one
# corner a session, does not see. The shift SDC also cannot be read over the
# functional one, since the axi_* inputs change clock between the modes.
foreach name {REPAIR_INPUT REPAIR_OUTPUT REPAIR_MODE REPAIR_KIND CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "repair runs at one corner, not $::env(CORNERS)"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics [expr {[info exists ::env(REPAIR_PARASITICS)] ? $::env(REPAIR_PARASITICS) : "placement"}]
if {$parasitics ni {placement global_routing}} {
  error "unknown parasitics $parasitics"
}

set ::clock_tree_built 1
set sdc [dict get [list func $::env(FUNC_SDC_FILE) shift $::env(SCAN_SDC_FILE)] $::env(REPAIR_MODE)]
read_sdc $sdc
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift the top's clk_half started at its gate with no latency, 250 ps early,
# and hold repair chased 1,353 false misses. test_mode drives only those SE
# pins, so its case analysis is taken off for the repair.
if {$::env(REPAIR_MODE) eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# With the global routes as the resizer's source, repair_design stopped on
# short nets whose CUGR route it could not rebuild (RSZ-0074, 30 nets and
# counting in top-route-7). So the routes' parasitics are read back as SPEF,
# and only the nets that the repair changes are estimated from placement.
if {$parasitics eq "global_routing"} {
  set routes_spef $::env(RESULTS_DIR)/[file rootname $::env(REPAIR_OUTPUT)]_routes.spef
  estimate_parasitics -global_routing -spef_file $routes_spef
  estimate_parasitics -placement
  read_spef $routes_spef
} else {
  estimate_parasitics -placement
}

proc report_state {stage} {
  puts "$::env(REPAIR_MODE) $::env(CORNERS) $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_state before

# the tree's port and delay buffers stay as built
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^clock_(port|delay)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

foreach kind $::env(REPAIR_KIND) {
  switch $kind {
    design {
      repair_design -verbose
    }
    hold {
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
    }
    setup {
      repair_timing -setup -setup_margin 0 -verbose
    }
    default {
      error "unknown repair $kind"
    }
  }
}

detailed_placement
check_placement -verbose

# After global routing every net is routed again. CUGR's incremental mode
# had not finished the 2,870 hold buffers of top-route-7 after 36 minutes,
# and a whole route takes seconds.
if {$parasitics eq "global_routing"} {
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPAIR_OUTPUT).rpt
}
estimate_parasitics -$parasitics
report_state after
write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
