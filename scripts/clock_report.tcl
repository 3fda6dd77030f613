proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_MODE CLOCK_CORNER CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set libraries_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_key)]} {
  fail "no $libraries_key for corner $corner"
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) {*}$::env($libraries_key) {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# limits in ps, from the specification's clock tree targets
set limits [dict create insertion_core 600 insertion_divided 700 skew 80 crossing 80 loop_error 2]
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}

# one corner a session, parasitics from the routed layout
foreach library $::env($libraries_key) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
# the SDC's loop latency of this corner, as sign-off reads it
if {![info exists ::env(SIGNOFF_ROLE)]} {
  set ::env(SIGNOFF_ROLE) [dict get {slow slow fast fast typ typical} $corner]
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

proc port_arrival {port} {
  return [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

# The divided trees start at clk_half_i and clk_qtr_i, which the top joins to
# the divider's gate outputs on clk_half_o and clk_qtr_o. Their registers are
# timed here from the clk_core pin through the gate, so the SDC's estimate of
# the loop on the _i pins is replaced by the gate's own arrival.
set loop_ports {clk_core {} clk_half clk_half_o clk_qtr clk_qtr_o cfg_clk {}}
set families {clk_core clk_half clk_qtr}

# late arrival at every register clock pin, macros included
foreach {clock loop_port} $loop_ports {
  set offset 0.0
  if {$loop_port ne ""} {
    set loop($clock) [port_arrival $loop_port]
    set offset [expr {$loop($clock) - [port_arrival [clock_port $clock]]}]
  }
  set pins($clock) {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time < -1e20} continue
    dict set pins($clock) [get_full_name $pin] [expr {$time + $offset}]
  }
  if {![dict size $pins($clock)]} {
    fail "no register clock pin of $clock is timed"
  }
}

set failures 0
set lines {}
proc figure {name value limit unit} {
  upvar failures failures lines lines
  if {$limit eq ""} {
    set verdict INFO
    set bound ""
  } else {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    set bound "limit $limit $unit"
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  lappend lines [format "%-4s %-28s %8.1f %-3s %s" $verdict $name $value $unit $bound]
}

proc extremes {times} {
  set values [dict values $times]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# insertion and skew per domain
foreach {clock loop_port} $loop_ports {
  lassign [extremes $pins($clock)] earliest latest mean
  if {$clock eq "clk_core"} {
    figure insertion_$clock $latest [dict get $limits insertion_core] ps
  } elseif {$clock in $families} {
    figure insertion_$clock $latest [dict get $limits insertion_divided] ps
  } else {
    figure insertion_$clock $latest "" ps
  }
  figure mean_arrival_$clock $mean "" ps
  figure skew_$clock [expr {$latest - $earliest}] [dict get $limits skew] ps
}
# The SDC's source latency on the _i pins must be the extracted loop. The
# top's part of the loop, the wire between the _o and _i pins, is under 0.1 ps.
foreach clock {clk_half clk_qtr} {
  figure loop_$clock $loop($clock) "" ps
  figure sdc_source_latency_$clock [port_arrival [clock_port $clock]] "" ps
  figure loop_error_$clock [expr {abs($loop($clock) - [port_arrival [clock_port $clock]])}] \
    [dict get $limits loop_error] ps
}

# Crossing skew: every pair of registers with a timed path between clk_core
# and a divided clock, in either direction. The endpoints come from the
# timer and their start registers from the fan-in.
set worst_crossing 0.0
set worst_pair ""
set pairs 0
foreach divided {clk_half clk_qtr} {
  foreach {launch capture} [list clk_core $divided $divided clk_core] {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
    foreach end $ends {
      set data_pin [[$end path] pin]
      set capture_pin [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "direction==input" -quiet]
      set capture_clock ""
      foreach pin $capture_pin {
        if {[dict exists $pins($capture) [get_full_name $pin]]} {
          set capture_clock [get_full_name $pin]
        }
      }
      if {$capture_clock eq ""} continue
      set capture_time [dict get $pins($capture) $capture_clock]
      foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
        set name [get_full_name $start]
        if {![dict exists $pins($launch) $name]} continue
        set difference [expr {abs([dict get $pins($launch) $name] - $capture_time)}]
        incr pairs
        if {$difference > $worst_crossing} {
          set worst_crossing $difference
          set worst_pair "$name -> $capture_clock"
        }
      }
    }
  }
}
if {!$pairs} {
  fail "no register pair between clk_core and a divided clock"
}
figure crossing_skew $worst_crossing [dict get $limits crossing] ps

# Clock slew at every pin of the trees, from each clock's source through
# buffers, inverters and gates to the register pins. It is judged only where
# the SDC limits clock paths (set_max_transition -clock_path).
set limit ""
set stream [open $::env(CLOCK_SDC)]
if {[regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} [read $stream] -> limit]} {
  set slew_note "limit from the SDC"
} else {
  set slew_note "the SDC sets no clock-path slew limit"
}
close $stream
if {[dict exists $limits clock_slew]} {
  set limit [dict get $limits clock_slew]
  set slew_note "limit given to this run"
}

set block [ord::get_db_block]
set pending [lmap clock [all_clocks] {[$block findBTerm [clock_port $clock]] getNet}]
foreach gate_port {clk_half_o clk_qtr_o} {
  lappend pending [[$block findBTerm $gate_port] getNet]
}
set tree_pins {}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    lappend tree_pins [string map {\\[ [ \\] ]} [$iterm getName]]
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set worst_slew 0.0
set worst_slew_pin ""
foreach name $tree_pins {
  set slew [get_property [sta::find_pin $name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}
figure clock_slew $worst_slew $limit ps

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock tree of [$block getName], mode $::env(CLOCK_MODE), corner $corner"
puts $report "database [file tail $::env(CLOCK_ODB)], constraints [file tail $::env(CLOCK_SDC)],\
 parasitics [expr {$spef eq "" ? "estimated from placement" : [file tail $spef]}]"
puts $report "late arrivals with derates, in ps from the clock pins; divided registers through the divider's gate"
puts $report ""
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report "crossing pairs $pairs, worst $worst_pair"
puts $report "worst clock slew at $worst_slew_pin of [llength $tree_pins] tree pins, $slew_note"
close $report

set stream [open $::env(CLOCK_REPORT)]
puts [read $stream]
close $stream
if {$failures} {
  puts "FAIL clock report: $failures figures over their limits, $::env(CLOCK_REPORT)"
  exit 1
}
puts "PASS clock report of [$block getName], $::env(CLOCK_MODE) $corner: $::env(CLOCK_REPORT)"
