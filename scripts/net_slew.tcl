# Worst sink slew of every signal net over SLEW_FLOOR ps at one corner, read
# from a database of the top and the extraction that its session wrote, one
# database a session. Used for the write link table in
# runs/make_signoff_3.rst. Run through ORFS's run target with the top's
# settings, for example:
#   make -f Makefile -f <a makefile whose rule runs
#     $(TOP_BACK_END) RUN_SCRIPT=$(CURDIR)/scripts/net_slew.tcl
#     RUN_LOG_NAME_STEM=net_slew CORNERS=slow QDB=5_4_6_eco.odb
#     QSPEF=5_4_3_eco_after.spef run> TOP_WORK=...
# It prints one QROW line a net: slew in ps, the sink pin, the net.
foreach name {QDB QSPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set floor [expr {[info exists ::env(SLEW_FLOOR)] ? $::env(SLEW_FLOOR) : 150}]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(QDB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/$::env(QSPEF) }
set block [ord::get_db_block]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set w 0; set wp ""
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set p [get_pins -quiet [[$it getInst] getName]/[[$it getMTerm] getName]]
    if {$p eq ""} continue
    set s [get_property $p slew_max]
    if {$s > $w} { set w $s; set wp [get_full_name $p] }
  }
  if {$w > $floor} { lappend rows [list $w $wp [$net getName]] }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "QNETS over $floor ps: [llength $rows]"
foreach r [lrange $rows 0 end] { puts "QROW [format %.1f [lindex $r 0]] [lindex $r 1] [lindex $r 2]" }
