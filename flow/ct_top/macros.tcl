# The lanes stack at LANE_PITCH above a south channel of LANE_Y, lane 3 lowest
# and lane 0 under the top strip, with side channels of LANE_X. The south
# channel carries the routes to lane 3's ring and scan pins. Each 64-bit slice of the
# read buffer is a facing pair along the north edge, centred on the link
# columns of its bits. Pins of fakeregfile_128x64 are on its west edge in R0,
# so bank 0 of each pair is mirrored (MY) to face bank 1.
source $::env(PROJECT_ROOT)/flow/link_columns.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set lane_x $::env(LANE_X)
set lane_pitch $::env(LANE_PITCH)
set lane_y $::env(LANE_Y)
set channel 12.096

for {set lane 0} {$lane < 4} {incr lane} {
  set name [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ct_lane"} continue
    if {[$inst getName] ne "u_lane$lane"} continue
    $inst getName
  }] 0]
  if {$name eq ""} {
    utl::error FLW 2 "lane $lane not found"
  }
  place_macro -macro_name $name -location [list $lane_x [expr {$lane_y + (3 - $lane) * $lane_pitch}]] -orientation R0
  lappend lanes $name
}

set lane_width [ord::dbu_to_microns [[[$block findInst [lindex $lanes 0]] getMaster] getWidth]]
set lane_height [ord::dbu_to_microns [[[$block findInst [lindex $lanes 0]] getMaster] getHeight]]

# channels
# Everything below the strip that no lane covers is channel, for buffers
# only. Soft blockages keep global placement out of it, and still let
# repair, port and clock buffers be legalized there.
set strip_y [expr {$lane_y + 3 * $lane_pitch + $lane_height}]
create_blockage -region [list 0 0 $lane_x $strip_y] -soft
create_blockage -region [list [expr {$lane_x + $lane_width}] 0 $die_width $strip_y] -soft
create_blockage -region [list $lane_x 0 [expr {$lane_x + $lane_width}] $lane_y] -soft
for {set lane 1} {$lane < 4} {incr lane} {
  set bottom [expr {$lane_y + (3 - $lane) * $lane_pitch + $lane_height}]
  create_blockage -region [list $lane_x $bottom [expr {$lane_x + $lane_width}] [expr {$bottom + $lane_pitch - $lane_height}]] -soft
}
set first_track [expr {int(($lane_width / $::link_track_pitch - ([link_track 0 255 read] + 8)) / 2)}]

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $banks] != 8} {
  utl::error FLW 3 "expected 8 read-buffer macros, found [llength $banks]"
}
set macro_width [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
# The banks stand MACRO_NORTH_GAP below the north edge. Flush with it, their
# own M5 straps reached the edge under the axi_* pins, and the router left
# 97 shorts and spacing markers there after 30 rounds (top-route-3). The gap
# lies in the banks' 1 um halo, so it holds no rows and no straps.
set y [expr {floor(($die_height - $macro_height - $::env(MACRO_NORTH_GAP)) / 0.048) * 0.048}]

# names sort bank-major, so slice s holds entries s and s + 4
for {set slice 0} {$slice < 4} {incr slice} {
  set low [track_x [link_track $first_track [expr {64 * $slice}] write]]
  set high [track_x [link_track $first_track [expr {64 * $slice + 63}] read]]
  set centre [expr {$lane_x + ($low + $high) / 2}]
  set x [expr {$centre - $macro_width - $channel / 2}]
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [lindex $banks $slice] -location [list $x $y] -orientation MY
  set x [expr {round(($x + $macro_width + $channel) / 0.054) * 0.054}]
  place_macro -macro_name [lindex $banks [expr {$slice + 4}]] -location [list $x $y] -orientation R0
}

# The core reaches the die edge, so the lowest and highest rows have a rail on
# the edge itself. pdngen drops the vias of a rail that is half outside the
# die, which leaves the taps of those rows floating. Remove both rows.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# repair_tie_fanout ran before the lanes and banks were placed, so it left
# each tie at the origin or beside a pin of an unplaced macro, off the rows.
# Release the ties to the placer.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] \
      [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
