foreach name {LANE_PIN_ODB LANE_PIN_MASTER LANE_PIN_SHAPES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL lane pin drop: $name is not set"
    exit 1
  }
}
if {![file readable $::env(LANE_PIN_ODB)]} {
  puts "FAIL lane pin drop: no database $::env(LANE_PIN_ODB)"
  exit 1
}
read_db $::env(LANE_PIN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(LANE_PIN_SHAPES) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $out "resistance [$layer getName] [$layer getResistance]"
  }
}

# master coordinates to the die, for the orientations a lane can take
proc place {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
  }
  puts "FAIL lane pin drop: [$inst getName] has orientation [$inst getOrient]"
  exit 1
}

proc inside {x y rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_PIN_MASTER)} {
    continue
  }
  incr lanes
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "FAIL lane pin drop: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      exit 1
    }
    set name [$net getName]

    # pin shapes in die coordinates
    set pins {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lassign [place $inst [$shape xMin] [$shape yMin]] xa ya
        lassign [place $inst [$shape xMax] [$shape yMax]] xb yb
        set rect [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
        set layer [[$shape getTechLayer] getName]
        lappend pins [list $layer $rect]
        puts $out "pin [$inst getName] $name $layer [join $rect]"
      }
    }

    # the sources: the net's block pins
    set feeds {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend feeds [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }

    # the top's vias and wires on the pin shapes
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
          lassign [$box getViaXY] x y
          set landed 0
          foreach pin $pins {
            if {[lindex $pin 0] eq $bottom && [inside $x $y [lindex $pin 1]]} {
              set landed 1
            }
          }
          if {!$landed} {
            continue
          }
          set cuts 0
          foreach cut [$via getBoxes] {
            if {[[$cut getTechLayer] getType] eq "CUT"} {
              incr cuts
            }
          }
          set fed 0
          foreach feed $feeds {
            if {[lindex $feed 0] eq $top && [inside $x $y [lindex $feed 1]]} {
              set fed 1
            }
          }
          puts $out "via [$inst getName] $name $x $y $bottom $top [[[$via getTopLayer] getLowerLayer] getName] $cuts $fed"
        } else {
          set layer [[$box getTechLayer] getName]
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach pin $pins {
            lassign [lindex $pin 1] x0 y0 x1 y1
            if {[lindex $pin 0] eq $layer && [lindex $rect 0] < $x1 && [lindex $rect 2] > $x0
                && [lindex $rect 1] < $y1 && [lindex $rect 3] > $y0} {
              puts $out "wire [$inst getName] $name $layer [join $rect]"
            }
          }
        }
      }
    }
  }
}
close $out
puts "lane pin drop: $lanes instances of $::env(LANE_PIN_MASTER) written to $::env(LANE_PIN_SHAPES)"
