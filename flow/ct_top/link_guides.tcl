# Straight route guides for the links to lanes 1 to 3.
#
# The links run over the lanes on M7, the only layer that the lanes leave
# free, in the column of their bit. CUGR sends about 180 of the 1,464 links
# of lanes 1 to 3 round the lane stack through the side channels instead
# (top-route-10: guide up to 5 times the pins' half-perimeter), also with
# every M7 strap over the lanes taken out, and the detailed router follows.
# Those detours are the links that miss the slew limit at the top. This
# replaces the guides of each such two-pin link with the planned path: from
# the lane pin up on M5 into the gap above its lane, along M6 there to the
# nearest gcell column that no M7 supply strap covers, up that column on M7
# to the row of the other pin, M4 along that row to the other pin's column,
# and the via stacks at both ends. The detailed router then routes it in its
# column, or off the guide where the column is full. With the M7 column
# taken at the pin itself, the detailed router still had 134 shorts at the
# edge of the lane above and 160 spacing errors, most against the supply
# nets, after five passes (top-route-11).
#
# link_guides_straighten returns the number of nets given new guides. A net
# counts as detoured when its guides are longer than 1.5 times its
# half-perimeter and 20 um, or when one of its guides below M7 runs more than
# two gcells north or south in a side channel, east or west of the lanes. The
# second test was added for make-signoff-3's top, where a link from u_lane3
# with 209 um of guide for 143 um of half-perimeter ran 137 um north on M3 in
# the east channel and missed the slew limit at SS by 22 ps; nine links of
# that route had such a guide after the length test.
proc link_guides_straighten {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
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
    if {$layer($name) eq "NULL"} {
      error "link guides: no layer $name"
    }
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
  if {$lanes_west eq ""} {
    error "link guides: no ct_lane instance"
  }
  set changed 0
  set links 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getBTerms]] != 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set lane_pin ""
    set cell_pin ""
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "ct_lane"} {
        if {[regexp {^(wr|rd)_link_} [[$iterm getMTerm] getName]] && [$inst getName] ne "u_lane0"} {
          set lane_pin $iterm
        }
      } elseif {![[$inst getMaster] isBlock]} {
        set cell_pin $iterm
      }
    }
    if {$lane_pin eq "" || $cell_pin eq ""} continue
    incr links
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set length 0
    set side 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] eq [[$guide getViaLayer] getName]} {
        incr length [expr {max([$box dx] - $step_x, [$box dy] - $step_y, 0)}]
        if {[[$guide getLayer] getName] ne "M7" && [$box dy] > 2 * $step_y
            && ([$box xMax] <= $lanes_west || [$box xMin] >= $lanes_east)} {
          set side 1
        }
      }
    }
    set p [$lane_pin getBBox]
    set q [$cell_pin getBBox]
    set px [expr {([$p xMin] + [$p xMax]) / 2}]
    set py [expr {([$p yMin] + [$p yMax]) / 2}]
    set qx [expr {([$q xMin] + [$q xMax]) / 2}]
    set qy [expr {([$q yMin] + [$q yMax]) / 2}]
    set hpwl [expr {abs($px - $qx) + abs($py - $qy)}]
    if {!$side && $length <= 1.5 * $hpwl + 20 * $dbu} continue

    set cp [expr {($px - $origin_x) / $step_x}]
    set rp [expr {($py - $origin_y) / $step_y}]
    set cq [expr {($qx - $origin_x) / $step_x}]
    set rq [expr {($qy - $origin_y) / $step_y}]
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    # a box of gcells, columns c1 to c2 and rows r1 to r2
    set add {{net lay via c1 r1 c2 r2} {
      upvar step_x step_x step_y step_y origin_x origin_x origin_y origin_y layer layer
      set box [odb::Rect]
      $box init [expr {$origin_x + min($c1, $c2) * $step_x}] [expr {$origin_y + min($r1, $r2) * $step_y}] \
        [expr {$origin_x + (max($c1, $c2) + 1) * $step_x}] [expr {$origin_y + (max($r1, $r2) + 1) * $step_y}]
      odb::dbGuide_create $net $layer($lay) $layer($via) $box 0
    }}
    # the nearest column free of M7 straps
    set cm $cp
    for {set offset 0} {$offset < 20} {incr offset} {
      if {![dict exists $blocked [expr {$cp - $offset}]]} {
        set cm [expr {$cp - $offset}]
        break
      }
      if {![dict exists $blocked [expr {$cp + $offset}]]} {
        set cm [expr {$cp + $offset}]
        break
      }
    }
    # the lane pin on M5 at the lane's north edge, up into the first row of
    # gcells above it, along M6 to the free column and up to M7
    set rj [expr {$rp + 1}]
    apply $add $net M5 M5 $cp $rp $cp $rj
    apply $add $net M5 M6 $cp $rp $cp $rj
    apply $add $net M6 M6 $cp $rj $cm $rj
    apply $add $net M6 M7 $cm $rj $cm $rj
    apply $add $net M7 M7 $cm $rj $cm $rq
    # down to M4 at the other pin's row, along it, and down to the pin
    apply $add $net M6 M7 $cm $rq $cm $rq
    apply $add $net M5 M6 $cm $rq $cm $rq
    apply $add $net M4 M5 $cm $rq $cm $rq
    apply $add $net M4 M4 $cm $rq $cq $rq
    apply $add $net M3 M4 $cq $rq $cq $rq
    apply $add $net M2 M3 $cq $rq $cq $rq
    apply $add $net M1 M2 $cq $rq $cq $rq
    incr changed
  }
  utl::info FLW 97 "link guides: $changed of $links links to lanes 1 to 3 given straight guides"
  return $changed
}
