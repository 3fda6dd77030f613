# The soft blockages keep the placer's density out of the channels, but a cell
# on a short net to a lane pin can still be drawn over a lane or into a
# channel. Lift every such cell that is not a buffer or an inverter into the
# strip above lane 0 at the same x, and let the detailed placer legalize it.
set block [ord::get_db_block]
set strip_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ct_lane"} {
    set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}]
  }
}
# clear the lanes' 1 um keep-out (MACRO_ROWS_HALO_Y, erased in this stage)
set strip_y [expr {$strip_y + [ord::microns_to_dbu 1.0]}]

set lifted 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $strip_y} {
    $inst setLocation $x $strip_y
    incr lifted
  }
}
utl::info FLW 61 "lifted $lifted cells from the channels and lanes into the strip"

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/port_buffers.tcl
