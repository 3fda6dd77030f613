# Links (nets named wr_link_* or rd_link_*) whose global-route guides hold a
# guide below M7 that runs more than two gcells north or south outside the
# lanes' east and west edges, in a side channel. Read from a routed database
# of the top that keeps its guides (QDB, under RESULTS_DIR), through ORFS's
# run target with the top's settings as scripts/net_slew.tcl is. Used for
# the count of nine in runs/make_signoff_3.rst, on 5_4_3_eco.odb.
if {![info exists ::env(QDB)] || $::env(QDB) eq ""} {
  error "QDB is not set"
}
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(QDB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set ys [$grid getGridY]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set dbu [$block getDbUnitsPerMicron]
set lx ""; set hx ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ct_lane"} continue
  set b [$inst getBBox]
  if {$lx eq "" || [$b xMin] < $lx} { set lx [$b xMin] }
  if {$hx eq "" || [$b xMax] > $hx} { set hx [$b xMax] }
}
puts "lanes x [expr {$lx/double($dbu)}] to [expr {$hx/double($dbu)}]"
set n 0; set links 0; set noguide 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {![regexp {^(wr|rd)_link_} [$net getName]]} continue
  set guides [$net getGuides]
  incr links
  if {[llength $guides] == 0} { incr noguide; continue }
  set side 0
  foreach guide $guides {
    set box [$guide getBox]
    set lay [[$guide getLayer] getName]
    if {$lay eq "M7" || $lay ne [[$guide getViaLayer] getName]} continue
    if {[$box dy] > 2 * $step_y && ([$box xMax] <= $lx || [$box xMin] >= $hx)} { set side 1 }
  }
  if {$side} { incr n; if {$n <= 15} { puts "SIDE [$net getName]" } }
}
puts "QGUIDES links $links without guides $noguide with a guide in a side channel $n"
