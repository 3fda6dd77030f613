# Link and AXI data bits stand in columns of 17 M5 tracks. The write bit is on
# the first track of its column and the read bit on the ninth, and a gap of 80
# tracks after bit 127 holds the clock and alignment pins at the middle.
set ::link_track_pitch 0.048
set ::link_track_offset 0.012
set ::link_control_tracks 120
set ::link_middle_tracks 80
set ::link_column_tracks 17

proc link_track {first_track bit side} {
  set track [expr {$first_track + $::link_control_tracks + $::link_column_tracks * $bit + ($side eq "read" ? 8 : 0)}]
  if {$bit >= 128} {
    incr track $::link_middle_tracks
  }
  return $track
}

proc track_x {track} {
  return [expr {$::link_track_offset + $::link_track_pitch * $track}]
}
