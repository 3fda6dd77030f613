# Every cell's supply pins on VDD and VSS, for the grids of both levels and
# again at the top after its DEF round trip: the rules live in the database,
# and the DEF that flow/ct_top/lane_abstract.tcl reads back carries none, so
# the cells of the tree, repair and fill stages stayed on no supply net
# (138,192 pins in top-route-4's sign-off). global_connect skips dont_touch
# cells, so the kept ones are released for it.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set kept [lmap inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} continue
  set inst
}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  utl::error FLW 95 "$floating supply pins on no net after global_connect"
}
utl::info FLW 95 "every supply pin on its net"
