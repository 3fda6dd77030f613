# Run through ORFS (make run), so that the design's settings are in the environment.
# A failed session leaves no report behind, so that none is read as a result.
proc fail {message} {
  puts "FAIL strip demand: $message"
  if {[info exists ::report]} {
    close $::report
    file delete $::env(STRIP_REPORT)
  }
  exit 1
}

foreach name {STRIP_ODB STRIP_REPORT STRIP_TIMING MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(STRIP_ODB)]} {
  fail "cannot read $::env(STRIP_ODB)"
}
set timing_reports [lsort [glob -nocomplain -directory $::env(STRIP_TIMING) */*/setup.rpt]]
if {[file isfile $::env(STRIP_TIMING)]} {
  set timing_reports [list $::env(STRIP_TIMING)]
}
if {![llength $timing_reports]} {
  fail "no setup report under $::env(STRIP_TIMING)"
}
# The second target is 80% of what the global router sees after its 0.25 derate.
set target_use [expr {[info exists ::env(STRIP_TARGET_USE)] ? $::env(STRIP_TARGET_USE) : {0.8 0.6}}]
set detour_ratio [expr {[info exists ::env(STRIP_DETOUR_RATIO)] ? $::env(STRIP_DETOUR_RATIO) : 2.0}]
# Below this half-perimeter the pin shapes alone make the ratio large.
set min_hpwl 5.0

read_db $::env(STRIP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set report [open $::env(STRIP_REPORT) w]
proc out {args} {
  puts $::report [format {*}$args]
}

# strip outline
set lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ct_lane"} continue
  set inst
}]
if {![llength $lanes]} {
  fail "no ct_lane instance in $::env(STRIP_ODB)"
}
set strip_y [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
if {[info exists ::env(STRIP_Y)]} {
  set strip_y [ord::microns_to_dbu $::env(STRIP_Y)]
}

set macros {}
set macro_spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ct_lane"} continue
  set box [$inst getBBox]
  if {[$box yMin] < $strip_y} continue
  lappend macros $inst
  lappend macro_spans [list [$box xMin] [$box xMax]]
}
if {![llength $macros]} {
  fail "no macro above y [um $strip_y]"
}
set macro_spans [lsort -integer -index 0 $macro_spans]
set band_y [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]

set horizontal {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {[$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} continue
  if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
  lappend horizontal [$layer getName]
}
if {![llength $horizontal]} {
  fail "no horizontal routing layer between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"
}

out "strip demand: $::env(DESIGN_NAME) on %s" [file tail $::env(STRIP_ODB)]
out "  die                     %.2f x %.2f um" [um [$die dx]] [um [$die dy]]
out "  strip                   y %.2f to %.2f um, %.2f um high" [um $strip_y] [um $die_y1] [um [expr {$die_y1 - $strip_y}]]
out "  band under the macros   y %.2f to %.2f um" [um $strip_y] [um $band_y]
out "  macro band              y %.2f to %.2f um, %d macros" [um $band_y] [um $die_y1] [llength $macros]
out "  macro columns           %s" [join [lmap span $macro_spans {format %.2f-%.2f [um [lindex $span 0]] [um [lindex $span 1]]}] " "]
out "  horizontal layers       %s" [join $horizontal ,]

# interval helpers on sorted {x0 x1} lists
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

proc overlap {x0 x1 spans} {
  set total 0
  foreach span $spans {
    lassign $span a b
    set low [expr {max($x0, $a)}]
    set high [expr {min($x1, $b)}]
    if {$high > $low} {
      incr total [expr {$high - $low}]
    }
  }
  return $total
}

# band of a horizontal run at y from x0 to x1: {under beside over} lengths
proc bands {y x0 x1} {
  set x0 [expr {max($x0, $::die_x0)}]
  set x1 [expr {min($x1, $::die_x1)}]
  if {$x1 <= $x0 || $y < $::strip_y} {
    return {0 0 0}
  }
  if {$y < $::band_y} {
    return [list [expr {$x1 - $x0}] 0 0]
  }
  set over [overlap $x0 $x1 $::macro_spans]
  return [list 0 [expr {$x1 - $x0 - $over}] $over]
}

# columns of the strip, so that a local peak is not averaged away
set bin_width [ord::microns_to_dbu [expr {[info exists ::env(STRIP_BIN)] ? $::env(STRIP_BIN) : 10.0}]]
set bin_count [expr {int(ceil(double($die_x1 - $die_x0) / $bin_width))}]

proc add_bins {key y x0 x1} {
  set x0 [expr {max($x0, $::die_x0)}]
  set x1 [expr {min($x1, $::die_x1)}]
  if {$x1 <= $x0 || $y < $::strip_y} return
  set band [expr {$y < $::band_y ? "under" : "macro"}]
  for {set bin [expr {($x0 - $::die_x0) / $::bin_width}]} {$bin < $::bin_count} {incr bin} {
    set low [expr {$::die_x0 + $bin * $::bin_width}]
    if {$low >= $x1} break
    set high [expr {min($x1, $low + $::bin_width)}]
    set part [expr {$high - max($x0, $low)}]
    if {[info exists ::bin($key,$band,$bin)]} {
      incr ::bin($key,$band,$bin) $part
    } else {
      set ::bin($key,$band,$bin) $part
    }
  }
}

# a master's box moved to its instance
proc place_box {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
    MY {
      return [list [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMin] + $y1}]]
    }
    MX {
      return [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]]
    }
    R180 {
      return [list [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
    default {
      fail "orientation [$inst getOrient] of [$inst getName] is not handled"
    }
  }
}

# blockages on the horizontal layers: supply wires, macro and cell obstructions and pins, block pins
foreach name $horizontal {
  set blocked($name) {}
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set name [[$sbox getTechLayer] getName]
      if {$name ni $horizontal || [$sbox yMax] < $strip_y} continue
      lappend blocked($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply]
    }
  }
}
set master_boxes [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getBBox] yMax] <= $strip_y} continue
  set master [$inst getMaster]
  if {![dict exists $master_boxes [$master getName]]} {
    set boxes {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $horizontal} continue
      lappend boxes [list [$layer getName] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          set layer [$pin_box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $horizontal} continue
          lappend boxes [list [$layer getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        }
      }
    }
    dict set master_boxes [$master getName] $boxes
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  foreach entry [dict get $master_boxes [$master getName]] {
    lassign $entry name x0 y0 x1 y1
    lappend blocked($name) [list {*}[place_box $inst $x0 $y0 $x1 $y1] $kind]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $horizontal || [$pin_box yMax] < $strip_y} continue
      lappend blocked([$layer getName]) [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax] pin]
    }
  }
}

# track capacity
# A track is lost over a blockage's length where a wire of the layer's own
# width on it would come closer than the layer's spacing.
set bands_list {under beside over}
foreach name $horizontal {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $name"
  }
  set tracks [lsort -integer -unique [lmap y [$grid getGridY] {expr {$y >= $strip_y && $y < $die_y1 ? $y : [continue]}}]]
  if {![llength $tracks]} {
    fail "no $name track in the strip"
  }
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  array unset lost
  foreach entry $blocked($name) {
    lassign $entry x0 y0 x1 y1 kind
    set first [lsearch -integer -sorted -bisect $tracks [expr {$y0 - $reach}]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
      set y [lindex $tracks $index]
      if {$y >= $y1 + $reach} break
      if {$y <= $y0 - $reach} continue
      lappend lost($index) [list $x0 $x1 $kind]
    }
  }
  foreach band $bands_list {
    set capacity($name,$band) 0
    set raw($name,$band) 0
  }
  foreach kind {supply macro cell pin} {
    set taken($name,$kind) 0
  }
  set track_count($name) [llength $tracks]
  set under_tracks($name) 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    set y [lindex $tracks $index]
    set spans [expr {[info exists lost($index)] ? [merge_spans [lmap span $lost($index) {lrange $span 0 1}]] : {}}]
    # charge each lost length to the first kind that takes it
    if {[info exists lost($index)]} {
      set charged {}
      foreach kind {macro supply pin cell} {
        set own [merge_spans [lmap span $lost($index) {expr {[lindex $span 2] eq $kind ? [lrange $span 0 1] : [continue]}}]]
        set length 0
        foreach span $own {
          lassign $span x0 x1
          set x0 [expr {max($x0, $die_x0)}]
          set x1 [expr {min($x1, $die_x1)}]
          if {$x1 > $x0} {
            incr length [expr {$x1 - $x0 - [overlap $x0 $x1 $charged]}]
          }
        }
        incr taken($name,$kind) $length
        set charged [merge_spans [concat $charged $own]]
      }
    }
    set free {}
    set x $die_x0
    foreach span $spans {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend free [list $x [expr {min($x0, $die_x1)}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $die_x1} {
      lappend free [list $x $die_x1]
    }
    foreach band $bands_list length [bands $y $die_x0 $die_x1] {
      incr raw($name,$band) $length
    }
    foreach span $free {
      foreach band $bands_list length [bands $y {*}$span] {
        incr capacity($name,$band) $length
      }
      add_bins capacity,$name $y {*}$span
    }
    if {$y < $band_y} {
      incr under_tracks($name)
    }
  }
}

# net classes
# A net takes the class of what its buffer tree connects: its driver traced
# back and its loads traced forward through buffers and inverters.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc iterm_group {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set mterm [$iterm getMTerm]
  set pin [$mterm getName]
  if {[$master isBlock]} {
    if {[$master getName] ne "ct_lane"} {
      return macro
    }
    if {[regexp {^(wr|rd)_link_} $pin]} {
      return link
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      return clock
    }
    if {[regexp {^(scan_|test_mode)} $pin]} {
      return scan
    }
    return lane
  }
  if {[$mterm getSigType] eq "CLOCK"} {
    return clock
  }
  if {$pin in {SI SE}} {
    return scan
  }
  set name [$inst getName]
  set slash [string first / $name]
  return [expr {$slash < 0 ? "top" : [string range $name 0 [expr {$slash - 1}]]}]
}

proc bterm_group {bterm} {
  if {[regexp {^(scan_|test_mode)} [$bterm getName]]} {
    return scan
  }
  return port
}

proc net_loads {net} {
  if {[info exists ::loads_of($net)]} {
    return $::loads_of($net)
  }
  set ::loads_of($net) {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend groups {*}[net_loads [$output getNet]]
        }
      }
    } else {
      lappend groups [iterm_group $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend groups [bterm_group $bterm]
    }
  }
  set ::loads_of($net) [lsort -unique $groups]
  return $::loads_of($net)
}

proc net_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [bterm_group $bterm]
        }
      }
      return none
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [iterm_group $driver]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return none
    }
  }
  return none
}

proc net_class {net} {
  set loads [net_loads $net]
  set driver [net_driver $net]
  set groups [lsort -unique [concat $loads [list $driver]]]
  if {"clock" in $loads || $driver eq "clock"} {
    return clock
  }
  if {[llength $loads] && $loads eq "scan"} {
    return scan
  }
  if {"link" in $groups} {
    return link
  }
  if {"macro" in $groups || "u_rd_buffer" in $groups} {
    return rd_buffer
  }
  if {$driver eq "u_top_regs" && [llength [lsearch -all -inline -not -exact $loads u_top_regs]]} {
    return settings
  }
  if {"u_wr_arbiter" in $groups} {
    return wr_arbiter
  }
  return other
}
set classes {link wr_arbiter rd_buffer settings clock scan other}

# routed wire or global-route guides
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
set source [expr {[info exists ::env(STRIP_SOURCE)] ? $::env(STRIP_SOURCE) : ($wired ? "wires" : "guides")}]
if {$source eq "wires" && !$wired || $source eq "guides" && !$guided && !$wired} {
  fail "no routed wires and no guides in $::env(STRIP_ODB)"
}
if {$source ni {wires guides}} {
  fail "STRIP_SOURCE must be wires or guides, not $source"
}
set gcell 0
if {$source eq "guides"} {
  set grid_x [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
}

# run lengths of a net: {layer horizontal y x0 x1 length ymin}
proc net_runs {net} {
  set runs {}
  if {$::source eq "wires"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {}
    }
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
      while {[$::path_iterator getNextShape $::path_shape]} {
        set shape [$::path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        set along [expr {$dx >= $dy}]
        set width [expr {min($dx, $dy)}]
        set x0 [expr {[$shape xMin] + ($along ? $width / 2 : 0)}]
        set x1 [expr {[$shape xMax] - ($along ? $width / 2 : 0)}]
        lappend runs [list [$layer getName] $along [expr {([$shape yMin] + [$shape yMax]) / 2}] \
          $x0 $x1 [expr {abs($dx - $dy)}] [$shape yMin]]
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set half [expr {$::gcell / 2}]
      set along [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set length [expr {max(0, ($along ? [$box dx] : [$box dy]) - $::gcell)}]
      lappend runs [list [$layer getName] $along [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {[$box xMin] + $half}] [expr {[$box xMax] - $half}] $length [expr {[$box yMin] + $half}]]
    }
  }
  return $runs
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

foreach name $horizontal {
  foreach band $bands_list {
    set use($name,$band) 0
    foreach class $classes {
      set class_use($class,$name,$band) 0
    }
  }
}
foreach class $classes {
  set displaced($class) 0
  set class_nets($class) 0
}
set nets_measured 0
set net_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] < 2} continue
  set pin_x0 [tcl::mathfunc::min {*}[lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
  set pin_x1 [tcl::mathfunc::max {*}[lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
  set pin_y0 [tcl::mathfunc::min {*}[lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
  set pin_y1 [tcl::mathfunc::max {*}[lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
  set touches [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] >= $strip_y}]
  set local [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]] >= $strip_y}]
  if {!$touches} continue

  set runs [net_runs $net]
  if {![llength $runs]} continue
  incr nets_measured
  set class [net_class $net]
  incr class_nets($class)
  set length 0
  set in_strip 0
  set wire_y0 $die_y1
  foreach run $runs {
    lassign $run name along y x0 x1 run_length run_y0
    incr length $run_length
    set wire_y0 [expr {min($wire_y0, $run_y0)}]
    if {!$along || $name ni $horizontal} continue
    add_bins use,$name $y $x0 $x1
    add_bins class,$class,$name $y $x0 $x1
    foreach band $bands_list band_length [bands $y $x0 $x1] {
      incr use($name,$band) $band_length
      incr class_use($class,$name,$band) $band_length
      incr in_strip $band_length
    }
  }
  set hpwl [expr {$pin_x1 - $pin_x0 + $pin_y1 - $pin_y0}]
  # A net leaves the strip when its wire runs more than 1 um below both the
  # strip and its own lowest pin.
  set leaves [expr {$wire_y0 < min($strip_y, $pin_y0) - [ord::microns_to_dbu 1.0]}]
  if {$local && $leaves} {
    set displaced($class) [expr {$displaced($class) + max(0, $pin_x1 - $pin_x0 - $in_strip)}]
  }
  lappend net_rows [list [$net getName] $class $length $hpwl $local $leaves $in_strip]
  set net_record([$net getName]) [list $class $length $hpwl $local $leaves $in_strip]
}
if {!$nets_measured} {
  fail "no net of the strip carries $source"
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# capacity and use by layer
out ""
out "capacity and use ($source), um of track"
out "  %-6s %-7s %7s %11s %11s %11s %11s %11s %11s %7s" layer band tracks raw supply macro pin cell capacity use use_pct
foreach name $horizontal {
  foreach band $bands_list {
    set band_tracks [expr {$band eq "under" ? $under_tracks($name) : $track_count($name) - $under_tracks($name)}]
    out "  %-6s %-7s %7d %11.1f %11s %11s %11s %11s %11.1f %11.1f %6.1f%%" $name $band $band_tracks [um $raw($name,$band)] - - - - \
      [um $capacity($name,$band)] [um $use($name,$band)] [percent $use($name,$band) $capacity($name,$band)]
  }
  set total_raw [expr {$raw($name,under) + $raw($name,beside) + $raw($name,over)}]
  set total_capacity [expr {$capacity($name,under) + $capacity($name,beside) + $capacity($name,over)}]
  set total_use [expr {$use($name,under) + $use($name,beside) + $use($name,over)}]
  set layer_capacity($name) $total_capacity
  set layer_use($name) $total_use
  out "  %-6s %-7s %7d %11.1f %11.1f %11.1f %11.1f %11.1f %11.1f %11.1f %6.1f%%" $name all $track_count($name) [um $total_raw] \
    [um $taken($name,supply)] [um $taken($name,macro)] [um $taken($name,pin)] [um $taken($name,cell)] \
    [um $total_capacity] [um $total_use] [percent $total_use $total_capacity]
}

# use by class
out ""
out "use by class ($source), um of horizontal wire in the strip"
out "  %-11s %6s %s %11s %11s" class nets [join [lmap name $horizontal {format "%9s %9s %9s" ${name}_under ${name}_beside ${name}_over}] " "] total displaced
set class_total_all 0
foreach class $classes {
  set row {}
  set total 0
  foreach name $horizontal {
    foreach band $bands_list {
      lappend row [format %9.1f [um $class_use($class,$name,$band)]]
      incr total $class_use($class,$name,$band)
    }
  }
  set class_total($class) $total
  incr class_total_all $total
  out "  %-11s %6d %s %11.1f %11.1f" $class $class_nets($class) [join $row " "] [um $total] [um $displaced($class)]
}
if {!$class_total_all} {
  fail "no horizontal wire of any class in the strip"
}

# use by column
proc bin_value {key band bin} {
  return [expr {[info exists ::bin($key,$band,$bin)] ? $::bin($key,$band,$bin) : 0}]
}
out ""
out "use by column of %.1f um ($source), percent of the column's capacity" [um $bin_width]
out "  %-15s %s" x_um [join [lmap name $horizontal {format "%9s %9s" ${name}_under ${name}_macro}] " "]
foreach name $horizontal {
  foreach band {under macro} {
    set peak($name,$band) {0 0}
  }
}
for {set index 0} {$index < $bin_count} {incr index} {
  set row {}
  foreach name $horizontal {
    foreach band {under macro} {
      set part [bin_value capacity,$name $band $index]
      set value [percent [bin_value use,$name $band $index] $part]
      lappend row [expr {$part > 0 ? [format %9.1f $value] : [format %9s -]}]
      if {$part > 0 && $value > [lindex $peak($name,$band) 0]} {
        set peak($name,$band) [list $value $index]
      }
    }
  }
  set low [expr {$die_x0 + $index * $bin_width}]
  out "  %-15s %s" [format %.1f-%.1f [um $low] [um [expr {min($die_x1, $low + $bin_width)}]]] [join $row " "]
}
foreach name $horizontal {
  foreach band {under macro} {
    lassign $peak($name,$band) value index
    out "  peak %-6s %-6s %5.1f%% at x %.1f um" $name $band $value [um [expr {$die_x0 + $index * $bin_width}]]
  }
}

# detours
set long_nets [lsearch -all -inline -index 4 -integer -exact [lmap row $net_rows {
  expr {[lindex $row 3] >= [ord::microns_to_dbu $min_hpwl] ? $row : [continue]}
}] 1]
set above {}
foreach row $long_nets {
  lassign $row name class length hpwl
  if {$length > $detour_ratio * $hpwl} {
    lappend above $row
  }
}
set leaving [lsearch -all -inline -index 5 -integer -exact $above 1]
out ""
out "detours of nets with every pin in the strip and a half-perimeter of at least $min_hpwl um"
out "  nets                         %d" [llength $long_nets]
out "  nets above %.1fx              %d" $detour_ratio [llength $above]
out "  of them leaving the strip    %d" [llength $leaving]
out "  excess wire of those above   %.1f um" [um [tcl::mathop::+ 0 {*}[lmap row $above {expr {[lindex $row 2] - [lindex $row 3]}}]]]
foreach class $classes {
  set own [lsearch -all -inline -index 1 -exact $above $class]
  set own_leaving [lsearch -all -inline -index 5 -integer -exact $own 1]
  out "  %-11s above %5d  leaving %5d" $class [llength $own] [llength $own_leaving]
}
set ranked [lsort -real -decreasing -index end [lmap row $long_nets {
  list {*}$row [expr {double([lindex $row 2]) / [lindex $row 3]}]
}]]
out ""
out "worst 30 by routed length over half-perimeter"
out "  %-52s %-11s %9s %9s %6s %s" net class length hpwl ratio leaves
foreach row [lrange $ranked 0 29] {
  lassign $row name class length hpwl local leaves in_strip ratio
  out "  %-52s %-11s %9.1f %9.1f %6.1f %s" $name $class [um $length] [um $hpwl] $ratio [expr {$leaves ? "yes" : "no"}]
}
set worst_leaving [llength [lsearch -all -inline -index 5 -integer -exact [lrange $ranked 0 29] 1]]
out "  of these 30, leaving the strip: %d" $worst_leaving

# placement of the top's own logic in the strip
set fillers [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : {}}]
out ""
out "cell groups in the strip"
out "  %-18s %6s %9s %9s %9s %9s" group cells x_mean x_min x_max y_mean
array unset group_cells
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [$master getType] ne "CORE" ||
      [$master getName] in $fillers} continue
  set box [$inst getBBox]
  if {[$box yMin] < $strip_y} continue
  set name [$inst getName]
  set slash [string first / $name]
  set group [expr {$slash < 0 ? "top" : [string range $name 0 [expr {$slash - 1}]]}]
  lappend group_cells($group) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach group [lsort [array names group_cells]] {
  set points $group_cells($group)
  set count [llength $points]
  if {$count < 20} continue
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  out "  %-18s %6d %9.1f %9.1f %9.1f %9.1f" $group $count [um [expr {[tcl::mathop::+ {*}$xs] / $count}]] \
    [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] [um [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# worst setup paths of the sign-off run
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
  }
  return $inst
}

set paths {}
foreach file $timing_reports {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set start ""
  set in_data 0
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set end ""
      set group ""
      set pins {}
      set in_data 0
      continue
    }
    if {$start eq ""} continue
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {^Path Group: (\S+)} $line -> group
    # the last pin of the startpoint before the arrival opens the data path
    if {[regexp {[\^v] (\S+) \(} $line -> pin] && ($pin eq $start || [string first "$start/" $pin] == 0)} {
      set in_data 1
      set pins {}
    }
    if {$in_data && [regexp {^\s*\d+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> pin cell]} {
      lappend pins [list $pin $cell]
    }
    if {[string match "*data arrival time*" $line]} {
      set in_data 0
    }
    if {[regexp {^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {![llength $pins]} {
        fail "no data pins parsed for the path from $start in $file"
      }
      lappend paths [list $slack [file tail [file dirname [file dirname $file]]]/[file tail [file dirname $file]] \
        $group $start $end $pins]
      set start ""
    }
  }
}
if {![llength $paths]} {
  fail "no path parsed from [join $timing_reports ,]"
}
set paths [lsort -real -index 0 $paths]
set critical [lmap path $paths {expr {[lindex $path 0] < 0 ? $path : [continue]}}]
if {![llength $critical]} {
  set critical [lrange $paths 0 9]
}

out ""
out "worst setup paths from %d reports (%d paths parsed, %d listed)" [llength $timing_reports] [llength $paths] [llength $critical]
foreach class $classes {
  set path_nets($class) 0
  set path_length($class) 0
}
set settings_crossing 0
set settings_nets 0
foreach path $critical {
  lassign $path slack view group start end pins
  out "  %s %s slack %.4f ns: %s to %s" $view $group $slack $start $end
  out "    %-50s %-11s %9s %9s %9s %s" net class length hpwl x_span leaves
  foreach entry $pins {
    lassign $entry pin cell
    set slash [string last / $pin]
    if {$cell eq "in" || $cell eq "out" || $slash < 0} {
      set bterm [$block findBTerm $pin]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [find_inst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      fail "pin $pin of the path to $end is not in $::env(STRIP_ODB)"
    }
    set name [$net getName]
    if {![info exists net_record($name)]} {
      out "    %-50s %-11s outside the strip" $name [net_class $net]
      continue
    }
    lassign $net_record($name) class length hpwl local leaves in_strip
    set x_span 0
    set xs [concat [lmap iterm [$net getITerms] {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}] \
      [lmap bterm [$net getBTerms] {expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}}]]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    out "    %-50s %-11s %9.1f %9.1f %9.1f %s" $name $class [um $length] [um $hpwl] [um $x_span] [expr {$leaves ? "yes" : "no"}]
    if {[info exists counted($name)]} continue
    set counted($name) 1
    incr path_nets($class)
    incr path_length($class) $length
    if {$class eq "settings"} {
      incr settings_nets
      if {$x_span > [ord::microns_to_dbu 20.0]} {
        incr settings_crossing
      }
    }
  }
}
out ""
out "classes on those paths, each net once"
foreach class $classes {
  out "  %-11s nets %4d  length %9.1f um" $class $path_nets($class) [um $path_length($class)]
}
out "  settings nets spanning more than 20 um of the strip: %d of %d" $settings_crossing $settings_nets

# sizing
# Added height widens the band under the macros, where each column gains its
# own free track per um of height. The band's worst column on each layer sets
# the height for each target use.
set sizing_layers [lsearch -all -inline -not -exact $horizontal [lindex $horizontal end]]
set under_height [um [expr {$band_y - $strip_y}]]
if {$under_height <= 0} {
  fail "the macros reach down to the strip's lower edge"
}
set pool_capacity 0
set pool_use 0
foreach name $sizing_layers {
  incr pool_capacity $layer_capacity($name)
  incr pool_use $layer_use($name)
}
set pool_displaced [tcl::mathop::+ 0 {*}[lmap class $classes {set displaced($class)}]]
set column_classes {link rd_buffer}
out ""
out "sizing of the band under the macros, %.2f um high, by its worst column" $under_height
out "  %-6s %-7s %8s %8s %10s %7s %10s %10s" target layers x_um use_pct height_um tracks kept_pct kept_um
foreach target $target_use {
  foreach layers $horizontal {
    set worst {-1 -1 0}
    for {set index 0} {$index < $bin_count} {incr index} {
      set column_use 0
      set column_kept 0
      set column_capacity 0
      foreach name $layers {
        incr column_use [bin_value use,$name under $index]
        incr column_capacity [bin_value capacity,$name under $index]
        foreach class $column_classes {
          incr column_kept [bin_value class,$class,$name under $index]
        }
      }
      if {!$column_capacity} continue
      set ratio [expr {double($column_use) / $column_capacity}]
      if {$ratio > [lindex $worst 0]} {
        set worst [list $ratio $index [expr {double($column_use - $column_kept) / $column_capacity}]]
      }
    }
    lassign $worst ratio index kept
    if {$index < 0} {
      fail "no capacity under the macros on [join $layers ,]"
    }
    set height [expr {max(0.0, $under_height * ($ratio / $target - 1))}]
    set kept_height [expr {max(0.0, $under_height * ($kept / $target - 1))}]
    set density [tcl::mathop::+ {*}[lmap name $layers {expr {$under_tracks($name) / $under_height}}]]
    out "  %5d%% %-7s %8.1f %7.1f%% %10.2f %7d %9.1f%% %10.2f" [expr {round(100 * $target)}] [join $layers +] \
      [um [expr {$die_x0 + $index * $bin_width}]] [expr {100 * $ratio}] $height [expr {round($height * $density)}] \
      [expr {100 * $kept}] $kept_height
  }
}
out "  whole strip on [join $sizing_layers +]: capacity %.1f um, routed use %.1f um (%.1f%%), displaced by detours %.1f um" \
  [um $pool_capacity] [um $pool_use] [percent $pool_use $pool_capacity] [um $pool_displaced]
close $report

set stream [open $::env(STRIP_REPORT)]
puts [read $stream]
close $stream
puts "PASS strip demand: $::env(STRIP_REPORT)"
