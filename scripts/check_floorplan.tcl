# Run through ORFS (make run), so that the design's settings are in the environment.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc figure {name value {verdict ok}} {
  puts [format "  %-34s %-16s %s" $name $value $verdict]
  if {$verdict ne "ok"} {
    incr ::failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

puts "floorplan: $::env(DESIGN_NAME) on [file tail $::env(CHECK_ODB)]"

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
# A database read back from DEF takes its core from the rows, which the top
# removes at the die edge and around macros, so the edges of the configured
# core are used where it is set.
if {[info exists ::env(CORE_AREA)] && [llength $::env(CORE_AREA)] == 4} {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
} else {
  lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_x0 core_y0 core_x1 core_y1
}
set used 0.0
set slvt 0
set cells 0
set macros {}
# filler cells are left out, so that a routed database reads as its placement
set fillers [expr {[info exists ::env(FILL_CELLS)] ? $::env(FILL_CELLS) : {}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fillers} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match *TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set target_key CHECK_UTILIZATION
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "placed" &&
    [info exists ::env(CHECK_UTILIZATION_PLACED)]} {
  set target_key CHECK_UTILIZATION_PLACED
}
if {[info exists ::env($target_key)]} {
  set target $::env($target_key)
  figure utilization_pct [format %.1f $utilization] \
    [expr {abs($utilization - $target) <= 2 ? "ok" : "miss: $target within 2"}]
} else {
  figure utilization_pct [format %.1f $utilization]
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
figure slvt_pct [format %.1f $slvt_share] [expr {$slvt_share <= 35 ? "ok" : "miss: at most 35"}]

# keep-outs around every macro
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
figure cells_in_macro_keepouts $intruders [expr {$intruders == 0 ? "ok" : "miss: none allowed"}]

# macro orientation, west to east
set expected $::env(CHECK_MACRO_ORIENTATIONS)
set row [lsort -integer -index 0 [lmap macro $macros {
  if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} continue
  list [[$macro getBBox] xMin] [$macro getOrient] [$macro getName]
}]]
set orientations [lmap entry $row {lindex $entry 1}]
figure macro_orientations [join $orientations ,] [expr {$orientations eq $expected ? "ok" : "miss: [join $expected ,]"}]
set edge $::env(CHECK_MACRO_EDGE)
# the gap that the floorplan leaves, to within one 0.048 um track step
set edge_gap [expr {[info exists ::env(CHECK_MACRO_EDGE_GAP)] ? $::env(CHECK_MACRO_EDGE_GAP) : 0}]
set off_edge 0
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$macro getBBox]
  set gap [expr {$edge eq "south" ? [microns [$box yMin]] - $core_y0 : $core_y1 - [microns [$box yMax]]}]
  if {abs($gap - $edge_gap) > 0.1} {
    incr off_edge
  }
}
figure macros_off_${edge}_edge $off_edge [expr {$off_edge == 0 ? "ok" : "miss: all $edge_gap um from the edge"}]

# channels between stacked blocks
if {[info exists ::env(CHECK_MAX_CHANNEL)]} {
  set lanes [lsort -integer -index 0 [lmap macro $macros {
    if {[[$macro getMaster] getName] ne "ct_lane"} continue
    list [[$macro getBBox] yMin] [[$macro getBBox] yMax]
  }]]
  set widest 0.0
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    set gap [microns [expr {[lindex $lanes $i 0] - [lindex $lanes [expr {$i - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
  }
  figure widest_lane_channel_um [format %.2f $widest] \
    [expr {$widest <= $::env(CHECK_MAX_CHANNEL) ? "ok" : "miss: at most $::env(CHECK_MAX_CHANNEL)"}]
}

# channel contents and the top strip
# Below the top of the highest lane, every cell that is not in a lane is in a
# channel, where only buffers and inverters may stand.
set lanes [lmap macro $macros {
  if {[[$macro getMaster] getName] ne "ct_lane"} continue
  set macro
}]
if {[llength $lanes]} {
  set strip_y [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
  set die [$block getDieArea]
  set strip_area [expr {[microns [$die dx]] * [microns [expr {[$die yMax] - $strip_y}]]}]
  set strip_used 0.0
  set channel_buffers 0
  set channel_logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "NONE" || [$master getName] eq "ct_lane" ||
        [$master getName] in $fillers} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $strip_y} {
      set strip_used [expr {$strip_used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} ||
              [string match *TAPCELL* [$master getName]]} {
      continue
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr channel_buffers
    } else {
      lappend channel_logic [$inst getName]
    }
  }
  figure channel_logic_cells [llength $channel_logic] \
    [expr {![llength $channel_logic] ? "ok" : "miss: buffers only, [lrange $channel_logic 0 2]"}]
  figure channel_buffers $channel_buffers
  figure strip_height_um [format %.2f [microns [expr {[$die yMax] - $strip_y}]]]
  figure strip_utilization_pct [format %.1f [expr {100.0 * $strip_used / $strip_area}]]
}

# pin sides and layers
set die [$block getDieArea]
set misplaced {}
set above_top 0
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $::env(CHECK_PIN_SIDES) {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_layer} {
      incr above_top
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {$side eq "" || $nearest ne $side} {
      lappend misplaced "$name:$nearest"
    }
    set pin_x($name) $x
  }
}
figure pins_off_their_side [llength $misplaced] \
  [expr {![llength $misplaced] ? "ok" : "miss: [lrange $misplaced 0 5]"}]
figure pins_above_top_layer $above_top [expr {$above_top == 0 ? "ok" : "miss: none allowed"}]

# bit order of the interleaved columns
set out_of_order 0
lassign $::env(CHECK_COLUMNS) first second
for {set bit 0} {$bit < 256} {incr bit} {
  set a $first\[$bit\]
  set b $second\[$bit\]
  set next $first\[[expr {$bit + 1}]\]
  if {![info exists pin_x($a)] || ![info exists pin_x($b)] || $pin_x($a) >= $pin_x($b) ||
      ([info exists pin_x($next)] && $pin_x($b) >= $pin_x($next))} {
    incr out_of_order
  }
}
figure columns_out_of_order $out_of_order [expr {$out_of_order == 0 ? "ok" : "miss: none allowed"}]

# settings of the flow
figure max_routing_layer $::env(MAX_ROUTING_LAYER) \
  [expr {$::env(MAX_ROUTING_LAYER) eq $::env(CHECK_TOP_LAYER) ? "ok" : "miss: $::env(CHECK_TOP_LAYER)"}]
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
figure supply_pin_layers [join $supply_layers ,] \
  [expr {$supply_layers eq $::env(CHECK_TOP_LAYER) ? "ok" : "miss: $::env(CHECK_TOP_LAYER)"}]

# scan chains, traced from each scan_in
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain
  }
}
figure scan_flops $scan_flops [expr {$scan_flops ? "ok" : "miss: none"}]
figure plain_flops $plain [expr {$plain <= $::env(CHECK_PLAIN_FLOPS) ? "ok" : "miss: at most $::env(CHECK_PLAIN_FLOPS)"}]

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# loads of a net behind buffers and inverters: {scan flops} {ports} {scan inputs of blocks}
proc scan_loads {net} {
  set flops {}
  set ports {}
  set blocks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend blocks $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports $blocks]
}

# lane chains: the lane's chain k runs from scan_in[base + k] to scan_out[base + k]
set lane_chain {}
if {[info exists ::env(CHECK_LANE_CHAINS)]} {
  foreach {lane base} $::env(CHECK_LANE_CHAINS) {
    for {set index 0} {$index < 4} {incr index} {
      dict set lane_chain [expr {$base + $index}] "$lane/scan_in\[$index\]"
    }
  }
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend scan_inputs [list $bit $bterm]
  }
}

set chained 0
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry bit bterm
  set net [$bterm getNet]
  set length 0
  set roots {}
  set passes {}
  set end ""
  while 1 {
    lassign [scan_loads $net] flops ports blocks
    if {[llength $flops] + [llength $blocks] != 1} break
    if {[llength $blocks]} {
      set iterm [lindex $blocks 0]
      set name [[$iterm getMTerm] getName]
      lappend passes "[[$iterm getInst] getName]/$name"
      set output [[$iterm getInst] findITerm [string map {scan_in scan_out} $name]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} break
      set net [$output getNet]
      set end ""
      continue
    }
    set next [lindex $flops 0]
    incr length
    lappend roots [clock_port $next]
    set net [[$next findITerm QN] getNet]
    set end $next
    if {$length > 100000} break
  }
  set reaches_out [expr {"scan_out\[$bit\]" in $ports}]
  set ends_on_first_stage 0
  if {$end ne ""} {
    set source [[$end findITerm D] getNet]
    while {$source ne "NULL"} {
      set driver ""
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} break
      set source NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set source [$iterm getNet]
        }
      }
    }
    if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]] &&
        ([clock_port $driver] eq $::env(SCAN_CFG_ROOT)) != ([clock_port $end] eq $::env(SCAN_CFG_ROOT))} {
      set ends_on_first_stage 1
    }
  }
  set roots [lsort -unique $roots]
  set verdict ok
  if {[dict exists $lane_chain $bit]} {
    set expected [dict get $lane_chain $bit]
    if {$passes ne [list $expected] || $length || !$reaches_out} {
      set verdict "miss: $expected straight to scan_out\[$bit\]"
    }
    figure "chain_${bit}" [join $passes ,] $verdict
    continue
  }
  if {!$length || !$reaches_out || [llength $passes]} {
    set verdict "miss: not stitched to scan_out\[$bit\] [join $passes ,]"
  } elseif {[llength $roots] != 1} {
    set verdict "miss: clocks $roots"
  } elseif {$ends_on_first_stage} {
    set verdict "miss: ends on a synchronizer's first stage"
  }
  figure "chain_${bit}" "$length [lindex $roots 0]" $verdict
  incr chained $length
}
figure unchained_scan_flops [expr {$scan_flops - $chained}] \
  [expr {$scan_flops == $chained ? "ok" : "miss: none allowed"}]

if {$failures} {
  puts "FAIL floorplan: $failures targets missed"
  exit 1
}
puts "PASS floorplan"
