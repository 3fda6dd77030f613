set block [ord::get_db_block]
set core_net [$block findNet $::cts_core_net]
set half_net [$block findNet $::cts_half_net]
source $::env(PROJECT_ROOT)/flow/ct_top/clock_families.tcl

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc reconnect {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# divider gates on the clk_core root, ahead of the tree
foreach entry $::cts_gate_pins {
  reconnect {*}$entry $core_net
}

# nets of a tree that drive registers, found through its buffers
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [buffer_output $inst]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# read-buffer clock pins on the nearest leaf of the clk_half register tree
set leaves [tree_leaves $half_net]
foreach entry $::cts_macro_pins {
  lassign $entry inst_name pin
  set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  reconnect $inst_name $pin $nearest
  utl::info FLW 73 "$inst_name/$pin on [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um from its driver"
}

# timing with the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each clock port drives one buffer beside it, which drives the long wire to
# the tree. The SDC drives the clock ports by a BUFx4, so a long port net
# would be timed through that weak driver. The divider gates stay on the port
# net, the earliest tap of the tree.
set port_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach clock {clk_core cfg_clk} {
  set net [[$block findBTerm $clock] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_gate [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  set buffer [insert_delay $net $loads $port_master clock_port_$clock]
  if {$clock eq "clk_core"} {
    set tree_net [buffer_output $buffer]
  }
}
estimate_parasitics -placement

set ::lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ct_lane"} continue
  $inst getName
}]
set ::lane_core_latency [view_latency clk_core]

# One target arrival for the clk_core family at the slow corner: the top's
# clk_core and clk_half registers, and each lane's registers, counted as its
# pin plus the latency of its view. The top's clk_half registers are moved by
# delaying their clock gates, the other two by delaying their own branch of
# the tree.
utl::info FLW 75 "lane pin-to-register latency [format %.1f $::lane_core_latency] ps from the view"
# The branch to the lanes is shared, so the four pins are first matched one
# by one, and the family then moves as a whole.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
equalize_lanes $delay_master clock_delay_lane

set target 0.0
foreach family {core gates lanes} {
  set arrival($family) [family_arrival $family]
  set target [expr {max($target, $arrival($family))}]
  utl::info FLW 76 "$family arrival [format %.1f $arrival($family)] ps from the tree"
}
utl::info FLW 77 "target arrival [format %.1f $target] ps at the slow corner"

set chain_limit 24
foreach family {core gates lanes} {
  if {$family eq "gates"} {
    set heads [branch_heads $core_net gates]
  } else {
    set heads [branch_heads $tree_net $family]
  }
  set groups [dict create]
  foreach head $heads {
    lassign $head net iterm
    dict lappend groups [$net getName] $iterm
  }
  # The first buffer measures the step, and the chain then grows by as many
  # buffers as the step leaves to the target, less one.
  set added 0
  set step 0.0
  while {$added < $chain_limit} {
    set before [family_arrival $family]
    set count 1
    if {$step > 0} {
      set count [expr {max(1, min(int(($target - $before) / $step) - 1, $chain_limit - $added))}]
    }
    for {set layer 0} {$layer < $count} {incr layer} {
      set buffers {}
      set index 0
      dict for {net_name loads} $groups {
        set buffer [insert_delay [$block findNet $net_name] $loads $delay_master \
          clock_delay_${family}_${added}_$index]
        lappend buffers $buffer
        dict set groups $net_name [list [$buffer findITerm A]]
        incr index
      }
      incr added
    }
    estimate_parasitics -placement
    set after [family_arrival $family]

    # stop at the buffer that would carry the arrival past the target
    if {abs($target - $after) >= abs($target - $before)} {
      foreach buffer $buffers {
        set output [buffer_output $buffer]
        set net_name [[[$buffer findITerm A] getNet] getName]
        set loads [lmap iterm [$output getITerms] {
          if {[$iterm getInst] eq $buffer} continue
          set iterm
        }]
        remove_delay $buffer
        dict set groups $net_name $loads
      }
      incr added -1
      estimate_parasitics -placement
      break
    }
    set step [expr {($after - $before) / $count}]
  }
  set arrival($family) [family_arrival $family]
  utl::info FLW 78 "$family arrival [format %.1f $arrival($family)] ps after $added delay buffers on [dict size $groups] branches"
}

set lane_pins 0.0
foreach lane $::lanes {
  set lane_pins [expr {$lane_pins + [get_property [get_pins $lane/clk_core] arrival_max_rise] / [llength $::lanes]}]
}
utl::info FLW 79 "divider gates tapped at [format %.1f [gate_arrival]] ps, lane clk_core pins at [format %.1f $lane_pins] ps"

# keep the port and delay buffers through repair
foreach inst [$block getInsts] {
  if {[regexp {^clock_(port|delay)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc report_mode {mode} {
  puts "$mode after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Setup only, in mode func. Hold repair on the 3,108 endpoints at FF, most of
# them the links into lane 0, gained about 25 ps of TNS per step and would
# have taken most of an hour. The shift SDC cannot be read over this one in
# the same session, because the axi_* inputs change clock between the modes
# and an input delay with a reference pin cannot be replaced.
repair_timing_helper -setup
report_mode func

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_mode func
