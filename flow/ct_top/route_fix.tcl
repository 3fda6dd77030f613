# Route repair of the routed top after the post-route repair's last route.
# That route is a full one, and it can leave a net far over the slew limit or
# end with a violation: in make-signoff-5 a read link's upstream net went
# 330 um round the lane stack on M3 and M4 (445.5 ps at SS), and a write
# valid from u_lane3 ended in a short on M6 inside u_lane2. Only those nets
# lose their wires. A net over the limit gets a straight guide up to M7 in a
# column free of straps and down at the sink, a link to a cell in a side
# channel a guide through the channels, any other net keeps its guides, and
# the detailed router routes them around the wires in place.
# A lane whose clk_core pin the last route left too late for the threshold
# voltage of its delay buffers to mend also loses one delay buffer (below).
# Otherwise no cell changes, so fill, placement and the other wires stay.
foreach name {FIX_INPUT FIX_OUTPUT FIX_SPEF FIX_DRC ECO_CORE_SKEW ECO_LANE_INSERTION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/ct_top/clock_families.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FIX_INPUT)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stem [file rootname $::env(FIX_OUTPUT)]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(FIX_SPEF)
}

# nets with a pin over its slew limit at this corner, from the violators' report
proc over_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins $name]
      if {$pin eq ""} {
        error "route fix: no pin $name in the slew report"
      }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

# nets that the last route's detailed router left in a violation
proc in_violation {report} {
  set nets {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
  }
  close $stream
  return [lsort -unique $nets]
}

set slow_nets [over_limit]
set drc_nets [in_violation $::env(REPORTS_DIR)/$::env(FIX_DRC)]
utl::info FLW 99 "route fix: [llength $slow_nets] nets over the slew limit ([join $slow_nets {, }]),\
  [llength $drc_nets] nets in a violation ([join $drc_nets {, }])"

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set origin_x [lindex $xs 0]
set origin_y [lindex $ys 0]
set dbu [$block getDbUnitsPerMicron]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer($name) [$tech findLayer $name]
}

# gcell columns that an M7 strap, with 0.1 um on each side, overlaps
set blocked [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer(M7) || [$box getDY] < 100 * $dbu} continue
      set low [expr {([$box xMin] - $dbu / 10 - $origin_x) / $step_x}]
      set high [expr {([$box xMax] + $dbu / 10 - $origin_x) / $step_x}]
      for {set column $low} {$column <= $high} {incr column} {
        dict set blocked $column 1
      }
    }
  }
}

proc add_guide {net lay via c1 r1 c2 r2} {
  global step_x step_y origin_x origin_y layer
  set box [odb::Rect]
  $box init [expr {$origin_x + min($c1, $c2) * $step_x}] [expr {$origin_y + min($r1, $r2) * $step_y}] \
    [expr {$origin_x + (max($c1, $c2) + 1) * $step_x}] [expr {$origin_y + (max($r1, $r2) + 1) * $step_y}]
  odb::dbGuide_create $net $layer($lay) $layer($via) $box 0
}

proc centre {iterm} {
  global step_x step_y origin_x origin_y
  set box [$iterm getBBox]
  list [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $step_x}] \
    [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $step_y}]
}

# driver and sink of a two-pin net between standard cells: up the via stack
# at the driver, M4 along its row to the free column nearest the sink, M7 to
# the sink's row, and down there to M4 and the sink. Any other net keeps its
# guides, the links' straight ones among them.
proc straight_guides {net} {
  global blocked
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    return 0
  }
  set driver ""
  set sink ""
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set sink $iterm
    }
  }
  if {$driver eq "" || $sink eq ""} {
    return 0
  }
  lassign [centre $driver] cd rd
  lassign [centre $sink] cs rs
  set cm $cs
  for {set offset 0} {$offset < 20} {incr offset} {
    if {![dict exists $blocked [expr {$cs - $offset}]]} {
      set cm [expr {$cs - $offset}]
      break
    }
    if {![dict exists $blocked [expr {$cs + $offset}]]} {
      set cm [expr {$cs + $offset}]
      break
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach {lay via} {M1 M2 M2 M3 M3 M4} {
    add_guide $net $lay $via $cd $rd $cd $rd
    add_guide $net $lay $via $cs $rs $cs $rs
  }
  add_guide $net M4 M4 $cd $rd $cm $rd
  add_guide $net M4 M4 $cm $rs $cs $rs
  foreach {lay via} {M4 M5 M5 M6 M6 M7} {
    add_guide $net $lay $via $cm $rd $cm $rd
    add_guide $net $lay $via $cm $rs $cm $rs
  }
  add_guide $net M7 M7 $cm $rd $cm $rs
  return 1
}

# the lanes' east and west edges, outside which lie the side channels
set lanes_west ""
set lanes_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ct_lane"} continue
  set box [$inst getBBox]
  if {$lanes_west eq "" || [$box xMin] < $lanes_west} {
    set lanes_west [$box xMin]
  }
  if {$lanes_east eq "" || [$box xMax] > $lanes_east} {
    set lanes_east [$box xMax]
  }
}

# A link guide runs on M4 along the other pin's row, which crosses a lane
# where that pin is a cell in a side channel: make-signoff-5's last route
# left wr_link_valid[3] from u_lane3 to a repeater beside u_lane2 in a short
# with u_lane2 on M6. Such a link is guided in the channels instead: up on M5
# from the lane pin into the gap above its lane, along the gap on M4 and M6
# to the cell's column, along the side channel on M3 and M5 to the cell's
# row, and down to the cell.
proc channel_guides {net} {
  global lanes_west lanes_east
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    return 0
  }
  set lane_pin ""
  set cell_pin ""
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] eq "ct_lane"} {
      set lane_pin $iterm
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      set cell_pin $iterm
    }
  }
  if {$lane_pin eq "" || $cell_pin eq ""} {
    return 0
  }
  set box [$cell_pin getBBox]
  if {[$box xMax] > $lanes_west && [$box xMin] < $lanes_east} {
    return 0
  }
  lassign [centre $lane_pin] cp rp
  lassign [centre $cell_pin] cq rq
  set rj [expr {$rp + 1}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  add_guide $net M5 M5 $cp $rp $cp $rj
  add_guide $net M4 M5 $cp $rj $cp $rj
  add_guide $net M5 M6 $cp $rj $cp $rj
  add_guide $net M4 M4 $cp $rj $cq $rj
  add_guide $net M6 M6 $cp $rj $cq $rj
  foreach {lay via} {M3 M4 M4 M5 M5 M6} {
    add_guide $net $lay $via $cq $rj $cq $rj
    add_guide $net $lay $via $cq $rq $cq $rq
  }
  add_guide $net M3 M3 $cq $rj $cq $rq
  add_guide $net M5 M5 $cq $rj $cq $rq
  foreach {lay via} {M1 M2 M2 M3} {
    add_guide $net $lay $via $cq $rq $cq $rq
  }
  return 1
}

# The lanes' clk_core pins, routed. The threshold voltage session after this
# one (flow/eco.tcl, lane_clock) makes a lane's delay buffers faster until
# its latest register, the pin's arrival plus ECO_LANE_INSERTION, lies within
# ECO_CORE_SKEW of the top's earliest clk_core register. Where they are all
# SLVT already and the lane is still over, no threshold voltage mends it:
# make-signoff-5's last route left u_lane1 at 99.5 ps and u_lane3 at 86.8 ps
# of 85 with SLVT buffers only, and the skew across the hierarchy at 105.5 ps
# of 100. A lane that is over with its delay buffers all made SLVT, which
# is measured here, loses the delay buffer that drives its pin, and its
# other delay buffers go back to RVT, so that the session after this one
# speeds them up only as far as the lane needs and the lane stays as close
# to the others as it can. On make-signoff-5's database u_lane1 and u_lane3
# each lost one, came out at 111.5 and 84.8 ps, and the session after this
# one left the four lanes at 82.7 to 84.8 ps (top-route-25). The net that
# then drives the pin takes the removed net's guides as well as its own and
# is routed again with the nets below, and the gap is filled.
set earliest [earliest_core_register]
set clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ct_lane"} continue
  set lane [$inst getName]
  set late [expr {[get_property [get_pins $lane/clk_core] arrival_max_rise] + $::env(ECO_LANE_INSERTION) - $earliest}]
  set buffers [lmap buffer [$block getInsts] {
    if {![string match clock_delay_*_${lane}_* [$buffer getName]]} continue
    set buffer
  }]
  # the lane with every delay buffer in SLVT, then as it was
  set masters [lmap buffer $buffers { $buffer getMaster }]
  foreach buffer $buffers {
    set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$buffer getMaster] getName] _SL]]
    if {$master eq "NULL"} {
      error "route fix: no SLVT master for [$buffer getName]"
    }
    set dont_touch [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer swapMaster $master
    $buffer setDoNotTouch $dont_touch
  }
  set fastest [expr {[get_property [get_pins $lane/clk_core] arrival_max_rise] + $::env(ECO_LANE_INSERTION) - $earliest}]
  foreach buffer $buffers master $masters {
    set dont_touch [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer swapMaster $master
    $buffer setDoNotTouch $dont_touch
  }
  if {$fastest <= $::env(ECO_CORE_SKEW)} {
    utl::info FLW 99 "route fix: $lane's latest register [format %.1f $late] ps after the top's earliest clk_core register,\
      [format %.1f $fastest] ps with its [llength $buffers] delay buffers in SLVT"
    continue
  }
  set pin_net [[$inst findITerm clk_core] getNet]
  set buffer [[$pin_net getFirstOutput] getInst]
  if {[llength $buffers] < 2 || [lsearch -exact $buffers $buffer] < 0} {
    error "route fix: $lane is [format %.1f $late] ps late on SLVT delay buffers, and [$buffer getName],\
      which drives its pin, is not one of two or more"
  }
  set net [[$buffer findITerm A] getNet]
  foreach guide [$pin_net getGuides] {
    odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
  }
  set name [$buffer getName]
  remove_delay $buffer
  set kept {}
  foreach other $buffers {
    if {$other eq $buffer} continue
    set master [[ord::get_db] findMaster [regsub {_SL$} [[$other getMaster] getName] _R]]
    if {$master eq "NULL"} {
      error "route fix: no RVT master for [$other getName]"
    }
    set dont_touch [$other isDoNotTouch]
    $other setDoNotTouch 0
    $other swapMaster $master
    $other setDoNotTouch $dont_touch
    lappend kept [$other getName]
  }
  lappend clock_nets [$net getName]
  utl::info FLW 99 "route fix: $lane's latest register [format %.1f $late] ps after the top's earliest clk_core register,\
    [format %.1f $fastest] ps with its [llength $buffers] delay buffers in SLVT; $name removed, [join $kept {, }] in RVT, [$net getName] routed again to its pin"
}
if {[llength $clock_nets] != 0} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}

set nets {}
set straightened 0
set channelled 0
foreach name [lsort -unique [concat $slow_nets $drc_nets $clock_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route fix: no net $name"
  }
  if {$name in $clock_nets} {
    # its own guides and the removed net's
  } elseif {[channel_guides $net]} {
    incr channelled
  } elseif {$name in $slow_nets} {
    incr straightened [straight_guides $net]
  }
  if {[llength [$net getGuides]] == 0} {
    error "route fix: $name has no guides"
  }
  lappend nets $net
}
utl::info FLW 99 "route fix: $straightened nets given straight guides, $channelled links guided in the channels"
if {[llength $nets] == 0} {
  utl::info FLW 99 "route fix: nothing to route"
  write_db $::env(RESULTS_DIR)/$::env(FIX_OUTPUT)
  file copy -force $::env(RESULTS_DIR)/$::env(FIX_SPEF) $::env(RESULTS_DIR)/${stem}.spef
  exit
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
  -verbose 1
if {![design_is_routed]} {
  error "route fix: nets left unrouted"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/${stem}_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/${stem}_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $stream]]]
  close $stream
}
if {$violations != 0} {
  error "route fix: $violations violations left by the detailed router"
}

# Extraction drops the router's patches, so the database is written before it.
write_db $::env(RESULTS_DIR)/$::env(FIX_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${stem}.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}.spef
}
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -violators
set left [over_limit]
if {[llength $left] != 0} {
  error "route fix: [llength $left] nets still over the slew limit ([join $left {, }])"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ct_lane"} continue
  set late [expr {[get_property [get_pins [$inst getName]/clk_core] arrival_max_rise] + $::env(ECO_LANE_INSERTION) - [earliest_core_register]}]
  utl::info FLW 99 "route fix: [$inst getName]'s latest register now [format %.1f $late] ps after the top's earliest clk_core register"
}
utl::info FLW 99 "route fix: [llength $nets] nets routed again, none over the slew limit, no violation"
