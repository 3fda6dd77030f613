set block [ord::get_db_block]
set root_net [$block findNet $::cts_root_net]

# divider gates on the root, ahead of the tree
foreach entry $::cts_gate_pins {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $root_net
  $inst setDoNotTouch $kept
}

# nets of a tree that drive registers, found through its buffers and inverters
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Each macro's clock pins get a leaf buffer of their own, fed from the
# parent of the nearest register leaf, so that they arrive with the leaves.
# Hung on a register leaf, a macro's two clock pins pushed the flops of that
# leaf to 72 ps of slew at TT.
set leaves [tree_leaves $root_net]
set macro_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set macro_pins [dict create]
foreach entry $::cts_macro_pins {
  lassign $entry inst_name pin
  dict lappend macro_pins $inst_name $pin
}
set added 0
dict for {inst_name pins} $macro_pins {
  set macro [$block findInst $inst_name]
  set box [[$macro findITerm [lindex $pins 0]] getBBox]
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
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_master clock_macro_$added]
  set output [odb::dbNet_create $block clock_macro_${added}_net]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    [$macro findITerm $pin] connect $output
  }
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 52 "$inst_name clock pins on clock_macro_$added, fed from [$parent getName], [format %.1f [ord::dbu_to_microns $best]] um from [$nearest getName]"
  incr added
}

# timing with the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean late arrival at the slow corner over the registers of a clock, from its source pin
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc port_arrival {port} {
  return [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
}

proc source_latency {clock} {
  return [port_arrival [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
}

# A divided register is reached through the divider's gate and the loop out
# of clk_*_o and back into clk_*_i, so its arrival is the gate's output
# arrival plus its own tree.
set families {clk_core {} clk_half clk_half_o clk_qtr clk_qtr_o}
proc family_arrival {clock loop_port} {
  if {$loop_port eq ""} {
    return [mean_arrival $clock]
  }
  set loop [port_arrival $loop_port]
  return [expr {$loop + [mean_arrival $clock] - [source_latency $clock]}]
}

proc insert_delay {net master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  # beside the port or the driver
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set box [[lindex $ports 0] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - [$master getHeight]}]
  } else {
    lassign [driver_location $net] x y
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc remove_delay {net} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Each clock port drives one buffer beside it, which drives the long wire to
# the tree. The flow's SDC leaves clock ports undriven and sign-off drives
# them by a BUFx4, so the port nets must be short for both to agree. Delay
# buffers then go between the port and that buffer.
set port_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set port [get_property [lindex [get_property [get_clocks $clock] sources] 0] full_name]
  set net [[$block findBTerm $port] getNet]
  insert_delay $net $port_master clock_port_$clock
}
estimate_parasitics -placement

# One target arrival for the clk_core family, the latest of the three. Each
# tree that comes in early gets a delay chain at its root.
set target 0.0
foreach {clock loop_port} $families {
  set arrival($clock) [family_arrival $clock $loop_port]
  set target [expr {max($target, $arrival($clock))}]
  utl::info FLW 56 "$clock arrival [format %.1f $arrival($clock)] ps from the tree"
}
utl::info FLW 53 "target arrival [format %.1f $target] ps at the slow corner"

set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set chain_limit 16
foreach {clock loop_port} $families {
  set port [get_property [lindex [get_property [get_clocks $clock] sources] 0] full_name]
  set net [[$block findBTerm $port] getNet]
  set added 0
  while {$added < $chain_limit} {
    set before [family_arrival $clock $loop_port]
    set output [insert_delay $net $delay_master clock_delay_${clock}_$added]
    estimate_parasitics -placement
    set after [family_arrival $clock $loop_port]

    # stop at the buffer that would carry the arrival past the target
    if {abs($target - $after) >= abs($target - $before)} {
      remove_delay $output
      estimate_parasitics -placement
      break
    }
    incr added
  }
  set arrival($clock) [family_arrival $clock $loop_port]
  utl::info FLW 54 "$clock arrival [format %.1f $arrival($clock)] ps after $added delay buffers"
}

# global_connect skips dont_touch cells, so tie the new buffers' supplies
# first. It leaves the parasitics stale (EST-0104 in repair), so estimate again.
global_connect
estimate_parasitics -placement

# keep the port and delay buffers through repair
foreach inst [$block getInsts] {
  if {[regexp {^clock_(port|delay|macro)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair against both modes, one SDC at a time. The shift SDC is read over
# the functional one, so the scan enable's case analysis must be taken off by
# hand. Every port keeps its clock in both modes, which the at_mean_arrival
# reference pins need.
proc use_mode {sdc} {
  source $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

proc report_mode {mode} {
  puts "$mode after repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

repair_timing_helper
report_mode func

use_mode $::env(SCAN_SDC_FILE)
unset_case_analysis [get_ports scan_en]
repair_timing_helper
report_mode shift

use_mode $::env(FUNC_SDC_FILE)
repair_timing_helper
report_mode func

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_mode func

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
utl::info FLW 55 "SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
