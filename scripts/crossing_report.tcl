proc fail {message} {
  puts "FAIL crossing report: $message"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file] || ![file size $file]} {
      fail "cannot read $file"
    }
  }
}

require {CROSSING_MODE CROSSING_CORNER CROSSING_SDC CROSSING_REPORT}
set mode $::env(CROSSING_MODE)
set corner $::env(CROSSING_CORNER)
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
readable [list $::env(CROSSING_SDC)]

# bounds in ps, from the specification's clock tree targets
set bounds [dict create core_divided 80 dividers 100]
if {[info exists ::env(CROSSING_BOUNDS)]} {
  if {[catch {dict size $::env(CROSSING_BOUNDS)}]} {
    fail "CROSSING_BOUNDS is not a dict"
  }
  dict for {key value} $::env(CROSSING_BOUNDS) {
    if {![dict exists $bounds $key] || ![string is double -strict $value]} {
      fail "CROSSING_BOUNDS gives $key $value, expected one of [dict keys $bounds] with a number"
    }
    dict set bounds $key $value
  }
}

# Under openroad the lane is read alone from its database. Under sta the top
# is linked flat with its four lanes, as in flat timing.
if {[info commands read_db] ne ""} {
  require {CROSSING_ODB CROSSING_SPEF}
  set libraries_key "[string toupper $corner]_LIB_FILES"
  require [list $libraries_key]
  readable [list $::env(CROSSING_ODB) $::env(CROSSING_SPEF) {*}$::env($libraries_key)]
  foreach library $::env($libraries_key) {
    read_liberty $library
  }
  read_db $::env(CROSSING_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(CROSSING_SPEF)
  set level [[ord::get_db_block] getName]
  set lane_cells {}
  set sources "database [file tail $::env(CROSSING_ODB)] with [file tail $::env(CROSSING_SPEF)]"
} else {
  require {CROSSING_LIBRARIES CROSSING_TOP_NETLIST CROSSING_LANE_NETLIST CROSSING_TOP_SPEF CROSSING_LANE_SPEF}
  readable [list $::env(CROSSING_LIBRARIES) $::env(CROSSING_TOP_NETLIST) $::env(CROSSING_LANE_NETLIST) \
    $::env(CROSSING_TOP_SPEF) $::env(CROSSING_LANE_SPEF)]
  set stream [open $::env(CROSSING_LIBRARIES)]
  set libraries [read $stream]
  close $stream
  if {![llength $libraries]} {
    fail "no library in $::env(CROSSING_LIBRARIES)"
  }
  readable $libraries
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $::env(CROSSING_LANE_NETLIST)
  read_verilog $::env(CROSSING_TOP_NETLIST)
  link_design ct_top
  set level ct_top
  set lane_cells [lsort [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne "ct_lane"} continue
    get_full_name $cell
  }]]
  if {[llength $lane_cells] != 4} {
    fail "expected 4 lanes linked flat, found [llength $lane_cells]"
  }
  read_spef $::env(CROSSING_TOP_SPEF)
  foreach lane $lane_cells {
    read_spef -path $lane $::env(CROSSING_LANE_SPEF)
  }
  set sources "top [file tail $::env(CROSSING_TOP_NETLIST)] with [file tail $::env(CROSSING_TOP_SPEF)],\
    lanes [file tail $::env(CROSSING_LANE_NETLIST)] with [file tail $::env(CROSSING_LANE_SPEF)]"
}

set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
# OpenSTA passes no edge through a clock gate whose SE is held at 1, and
# test_mode holds the dividers' gates so in shift. It drives nothing else, so
# the case analysis is taken off to keep the divided trees behind their gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
proc family {clock} {
  foreach name {clk_core clk_half clk_qtr} {
    if {[string match *$name $clock]} {
      return [string range $name 4 end]
    }
  }
  return ""
}

# The lane's divided trees start at clk_half_i and clk_qtr_i, which the top
# joins to the gate outputs on clk_half_o and clk_qtr_o. The SDC's estimate of
# that loop is replaced by the gate's own arrival, so that every time below
# counts from the clk_core pin.
set offsets {}
set loops {}
if {$level eq "ct_lane"} {
  foreach {clock output} {clk_half clk_half_o clk_qtr clk_qtr_o} {
    if {$clock ni $clocks} {
      fail "$clock is not a clock of [file tail $::env(CROSSING_SDC)]"
    }
    set loop [get_property [sta::get_port_pin [get_ports $output]] arrival_max_rise]
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set entry [get_property [sta::get_port_pin [get_ports $source]] arrival_max_rise]
    if {![string is double -strict $loop] || abs($loop) > 1e20} {
      fail "no clock arrival at $output in mode $mode"
    }
    dict set offsets $clock [expr {$loop - $entry}]
    dict set loops $clock [format "%s %.1f ps (the SDC's %.1f ps)" $output $loop $entry]
  }
}

# late arrival at every register clock pin, macros included
foreach clock $clocks {
  set arrivals($clock) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} continue
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    set offset [expr {[dict exists $offsets $clock] ? [dict get $offsets $clock] : 0.0}]
    dict set arrivals($clock) [get_full_name $pin] [expr {$time + $offset}]
  }
}

# launch and capture clocks of each class
set classes {core_to_half half_to_core core_to_qtr qtr_to_core}
if {$level eq "ct_top"} {
  lappend classes lane_to_top top_to_lane
}
set groups {}
foreach clock $clocks {
  set kind [family $clock]
  if {$kind ni {half qtr}} continue
  lappend groups [list core_to_$kind clk_core $clock] [list ${kind}_to_core $clock clk_core]
}
if {$level eq "ct_top"} {
  foreach lane_clock [lsearch -all -inline $clocks lane*] {
    foreach top_clock [lsearch -all -inline -not $clocks lane*] {
      if {[family $top_clock] ni {half qtr}} continue
      lappend groups [list lane_to_top $lane_clock $top_clock] [list top_to_lane $top_clock $lane_clock]
    }
  }
}

# Pairs come from every path between the two clocks. An endpoint that fills
# its whole path count may hide a launch register, so that fails.
set endpoint_limit 1000
set group_lines {}
set skipped 0
foreach class $classes {
  set count($class) 0
  set worst($class) ""
}
foreach group $groups {
  lassign $group class launch capture
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 10000000 -endpoint_path_count $endpoint_limit -unique_paths_to_endpoint -slack_max 1e9]
  set pairs {}
  set per_endpoint {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    dict incr per_endpoint $endpoint
    if {[dict get $per_endpoint $endpoint] >= $endpoint_limit} {
      fail "$endpoint has $endpoint_limit paths from $launch, raise the endpoint path count"
    }
    set capture_pin [get_property $end endpoint_clock_pin]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    if {![info exists launch_pin($start_name)]} {
      set launch_pin($start_name) ""
      foreach pin [get_fanin -to $start -pin_levels 1 -flat] {
        if {[dict exists $arrivals($launch) [get_full_name $pin]]} {
          set launch_pin($start_name) [get_full_name $pin]
        }
      }
    }
    if {$capture_pin eq "" || $launch_pin($start_name) eq ""} {
      incr skipped
      continue
    }
    set capture_pin [get_full_name $capture_pin]
    if {![dict exists $arrivals($capture) $capture_pin]} {
      incr skipped
      continue
    }
    dict set pairs [list $launch_pin($start_name) $capture_pin] \
      [expr {[dict get $arrivals($capture) $capture_pin] - [dict get $arrivals($launch) $launch_pin($start_name)]}]
  }
  if {![dict size $pairs]} {
    lappend group_lines [format "%-14s %-16s %-16s %7d" $class $launch $capture 0]
    continue
  }
  set high ""
  dict for {pair difference} $pairs {
    if {$high eq "" || abs($difference) > abs([dict get $pairs $high])} {
      set high $pair
    }
  }
  set difference [dict get $pairs $high]
  lappend group_lines [format "%-14s %-16s %-16s %7d %8.1f  %s -> %s" $class $launch $capture \
    [dict size $pairs] $difference {*}$high]
  incr count($class) [dict size $pairs]
  if {$worst($class) eq "" || abs($difference) > abs([lindex $worst($class) 0])} {
    set worst($class) [list $difference {*}$high]
  }
}

# verdict per class
set failures 0
set verdicts {}
foreach class $classes {
  set bound [dict get $bounds [expr {$class in {lane_to_top top_to_lane} ? "dividers" : "core_divided"}]]
  if {!$count($class)} {
    incr failures
    lappend verdicts [format "FAIL %-14s %7d %8s %6d  no register pair" $class 0 none $bound]
    continue
  }
  lassign $worst($class) difference from to
  set verdict [expr {abs($difference) <= $bound ? "PASS" : "FAIL"}]
  # The crossing targets are judged in mode func. In shift every tree runs at
  # the scan rate through the open gates, so its figures are for information.
  if {$mode eq "shift"} {
    set verdict INFO
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend verdicts [format "%-4s %-14s %7d %8.1f %6d  %s -> %s" $verdict $class $count($class) $difference $bound $from $to]
}

set report [open $::env(CROSSING_REPORT) w]
puts $report "crossing skew of $level, mode $mode, corner $corner"
puts $report "$sources, constraints [file tail $::env(CROSSING_SDC)]"
if {$level eq "ct_lane"} {
  puts $report "late clock arrivals in ps from the clk_core pin, the divided clocks through the divider's gate"
  puts $report "gate outputs [join [dict values $loops] {, }]"
} else {
  puts $report "late clock arrivals in ps from the clk_core pin, each divided clock through its own divider"
}
puts $report "difference is capture less launch, judged by its size"
puts $report ""
puts $report [format "%-14s %-16s %-16s %7s %8s  %s" class launch capture pairs worst "worst pair"]
foreach line $group_lines {
  puts $report $line
}
puts $report "$skipped path ends without a register at both ends left out"
puts $report ""
puts $report [format "%-4s %-14s %7s %8s %6s  %s" "" class pairs worst bound "worst pair"]
foreach line $verdicts {
  puts $report $line
}
close $report

set stream [open $::env(CROSSING_REPORT)]
puts [read $stream]
close $stream
if {$failures} {
  puts "FAIL crossing report of $level, $mode $corner: $failures classes over their bounds or without a pair"
  exit 1
}
puts "PASS crossing report of $level, $mode $corner: $::env(CROSSING_REPORT)"
