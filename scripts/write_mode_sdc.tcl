proc fail {message} {
  puts "FAIL mode sdc: $message"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# every corner of the flow, with the routed parasitics
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mode's SDC places its port delays against registers of the built tree,
# so it is read as after clock tree synthesis and written out resolved.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set output $::env(HANDOFF_OUTPUT)
file delete $output
write_sdc -no_timestamp $output

if {![file exists $output]} {
  fail "no $output"
}
set stream [open $output]
set text [read $stream]
close $stream
if {![regexp -line {^create_clock } $text]} {
  fail "$output has no clock"
}
puts "mode sdc: $output from [file tail $::env(HANDOFF_ODB)] with [file tail $::env(HANDOFF_SDC)]"
