source $::env(PROJECT_ROOT)/flow/link_columns.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set ::pin_size {0.024 0.096}
set lane_x $::env(LANE_X)
set lane_pitch $::env(LANE_PITCH)
set lane_bottom $::env(LANE_Y)
set lane_master [[ord::get_db] findMaster ct_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size $::pin_size -force_to_die_boundary
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

# north edge, AXI data in the columns of the lanes' link bits
set north_y [expr {$die_height - 0.048}]
set first_track [expr {int(($lane_width / $::link_track_pitch - ([link_track 0 255 read] + 8)) / 2)}]
set lane_track [expr {round(($lane_x - $::link_track_offset) / $::link_track_pitch)}]
for {set bit 0} {$bit < 256} {incr bit} {
  pin_at axi_wdata[$bit] M5 [expr {$lane_x + [track_x [link_track $first_track $bit write]]}] $north_y
  pin_at axi_rdata[$bit] M5 [expr {$lane_x + [track_x [link_track $first_track $bit read]]}] $north_y
}

# write-side control west of the data, read-side control east of it
set write_side [concat [bus axi_awid 2] [bus axi_awaddr 32] [bus axi_awlen 8] [bus axi_awsize 3] \
  [bus axi_awburst 2] axi_awvalid axi_awready [bus axi_wstrb 32] axi_wlast axi_wvalid axi_wready \
  [bus axi_bid 2] [bus axi_bresp 2] axi_bvalid axi_bready]
set read_side [concat [bus axi_arid 2] [bus axi_araddr 32] [bus axi_arlen 8] [bus axi_arsize 3] \
  [bus axi_arburst 2] axi_arvalid axi_arready [bus axi_rid 2] [bus axi_rresp 2] axi_rlast axi_rvalid axi_rready]
set track [expr {$lane_track + $first_track + $::link_control_tracks - 4}]
foreach name $write_side {
  pin_at $name M5 [track_x $track] $north_y
  incr track -2
}
set track [expr {$lane_track + [link_track $first_track 255 read] + 8}]
foreach name $read_side {
  pin_at $name M5 [track_x $track] $north_y
  incr track 4
}

# clocks and resets at the middle, in the gap of the link columns
set track [expr {$lane_track + [link_track $first_track 127 read] + 8 + 4}]
foreach name {cfg_clk cfg_rst_n rst_n clk_align clk_core} {
  pin_at $name M5 [track_x $track] $north_y
  incr track 16
}

# west and east edges, each lane's beamformer input and stream beside it
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_y [expr {$lane_bottom + (3 - $lane) * $lane_pitch}]
  set names [concat bf_valid[$lane] bf_first[$lane] [lrange [bus bf_data 128] [expr {32 * $lane}] [expr {32 * $lane + 31}]]]
  set y [expr {$lane_y + ($lane_height - 33 * 0.960) / 2}]
  foreach name $names {
    pin_at $name M4 0.048 $y
    set y [expr {$y + 0.960}]
  }
  set names [list mac_tvalid[$lane] mac_tready[$lane] mac_tlast[$lane]]
  set names [concat $names [lrange [bus mac_tkeep 64] [expr {16 * $lane}] [expr {16 * $lane + 15}]]]
  set names [concat $names [lrange [bus mac_tdata 512] [expr {128 * $lane}] [expr {128 * $lane + 127}]]]
  set y [expr {$lane_y + ($lane_height - ([llength $names] - 1) * 0.240) / 2}]
  foreach name $names {
    pin_at $name M4 [expr {$die_width - 0.048}] $y
    set y [expr {$y + 0.240}]
  }
}

# south edge, ring and test in the side channels beside lane 3
set south_west [concat [bus ring_in_data 8] ring_in_valid test_mode scan_en [bus scan_in 20]]
set south_east [concat [bus ring_out_data 8] ring_out_valid [bus scan_out 20]]
set track 2
foreach name $south_west {
  pin_at $name M5 [track_x $track] 0.048
  incr track 2
}
set track [expr {int($die_width / $::link_track_pitch) - 2}]
foreach name $south_east {
  pin_at $name M5 [track_x $track] 0.048
  incr track -2
}
