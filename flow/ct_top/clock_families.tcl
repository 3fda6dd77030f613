proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A buffer on net, driving the given loads, beside the first of them (above
# the pin of a block) or at the port. Its output net must not take the buffer's name, since a SPEF
# reader then takes the net's nodes for the buffer's pins.
proc insert_delay {net loads master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  set ports [$net getBTerms]
  if {[llength $ports]} {
    set box [[lindex $ports 0] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - [$master getHeight]}]
  } elseif {[[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    set box [[lindex $loads 0] getBBox]
    set x [$box xMin]
    set y [$box yMax]
  } else {
    lassign [[[lindex $loads 0] getInst] getLocation] x y
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $kept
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
  return $buffer
}

proc remove_delay {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set output [buffer_output $buffer]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $inst setDoNotTouch $kept
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# family of a clk_core tree load: lanes, gates or the top's own registers
proc load_families {iterm} {
  set inst [$iterm getInst]
  if {[is_buffer $inst]} {
    set families {}
    set output [buffer_output $inst]
    if {$output eq "NULL"} {
      return {}
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        lappend families {*}[load_families $load]
      }
    }
    return [lsort -unique $families]
  }
  if {[is_gate $inst]} {
    return gates
  }
  if {[[$inst getMaster] isBlock]} {
    return lanes
  }
  return core
}

# The highest loads of a tree whose fanout holds one family only, as pairs of
# net and load.
proc branch_heads {net family} {
  set heads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set families [load_families $iterm]
    if {$families eq [list $family]} {
      lappend heads [list $net $iterm]
    } elseif {$family in $families} {
      lappend heads {*}[branch_heads [buffer_output [$iterm getInst]] $family]
    }
  }
  return $heads
}

# Pin-to-register latency of a lane pin at the slow corner, taken as the
# middle of the earliest and latest register of the lane's view.
proc view_latency {pin} {
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */ct_lane_slow.lib]
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    if {$start < 0 || $at < 0 ||
        ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $text -> latency]} {
      utl::error FLW 74 "no $type on $pin in $view"
    }
    set total [expr {$total + $latency}]
  }
  return [expr {$total / 2}]
}

# Registers of a generated clock also count as registers of its master, so
# the registers of every other generated clock are left out.
proc mean_arrival {clock} {
  set others [dict create]
  foreach other [all_clocks] {
    if {[get_name $other] ne $clock && [get_property $other is_generated]} {
      foreach pin [all_registers -clock $other -edge_triggered -clock_pins] {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $others [get_full_name $pin]]} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc family_arrival {family} {
  switch $family {
    core {
      return [mean_arrival clk_core]
    }
    gates {
      return [mean_arrival clk_half]
    }
    lanes {
      set total 0.0
      foreach lane $::lanes {
        set total [expr {$total + [get_property [get_pins $lane/clk_core] arrival_max_rise]}]
      }
      return [expr {$total / [llength $::lanes] + $::lane_core_latency}]
    }
  }
}

proc gate_arrival {} {
  set total 0.0
  foreach entry $::cts_gate_pins {
    set total [expr {$total + [get_property [get_pins [join $entry /]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $::cts_gate_pins]}]
}

proc lane_pin_arrival {lane} {
  return [get_property [get_pins $lane/clk_core] arrival_max_rise]
}

# Each lane's clk_core pin delayed to the latest of the four, by delay buffers
# beside the pin, one at a time while a buffer brings it nearer.
proc equalize_lanes {master prefix} {
  set block [ord::get_db_block]
  set latest [tcl::mathfunc::max {*}[lmap lane $::lanes {lane_pin_arrival $lane}]]
  set total 0
  foreach lane $::lanes {
    set iterm [[$block findInst $lane] findITerm clk_core]
    for {set added 0} {$added < 8} {incr added} {
      set before [lane_pin_arrival $lane]
      set buffer [insert_delay [$iterm getNet] [list $iterm] $master ${prefix}_${lane}_$added]
      estimate_parasitics -placement
      if {abs($latest - [lane_pin_arrival $lane]) >= abs($latest - $before)} {
        remove_delay $buffer
        estimate_parasitics -placement
        break
      }
      incr total
    }
    utl::info FLW 82 "$lane clk_core pin at [format %.1f [lane_pin_arrival $lane]] ps after $added delay buffers"
  }
  return $total
}

# arrival of the top's earliest clk_core register, at the top itself: no
# lane, no clock gate, and no register of a clock generated from clk_core
proc earliest_core_register {} {
  set others [dict create]
  foreach other [all_clocks] {
    if {[get_name $other] ne "clk_core" && [get_property $other is_generated]} {
      foreach pin [all_registers -clock $other -edge_triggered -clock_pins] {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  set earliest ""
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    if {[dict exists $others [get_full_name $pin]]} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "no clk_core register at the top"
  }
  return $earliest
}
