proc fail {message} {
  puts "FAIL hier clock report: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_SDC FLAT_LIBRARIES FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF
  FLAT_LANE_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(FLAT_SDC) $::env(FLAT_LIBRARIES) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
  if {![file readable $file] || ![file size $file]} {
    fail "cannot read $file"
  }
}
set stream [open $::env(FLAT_LIBRARIES)]
set libraries [read $stream]
close $stream
if {![llength $libraries]} {
  fail "no library in $::env(FLAT_LIBRARIES)"
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}

# targets in ps
set limits [dict create insertion_core 600 insertion_cfg 600 insertion_divided 700 \
  skew_hierarchy 100 skew 80 crossing 80 crossing_dividers 100]
if {[info exists ::env(CLOCK_LIMITS)]} {
  if {[catch {dict size $::env(CLOCK_LIMITS)}]} {
    fail "CLOCK_LIMITS is not a dict"
  }
  dict for {key value} $::env(CLOCK_LIMITS) {
    if {![dict exists $limits $key] || ![string is double -strict $value]} {
      fail "CLOCK_LIMITS gives $key $value, expected one of [dict keys $limits] with a number"
    }
    dict set limits $key $value
  }
}

# one corner a session, the lanes linked flat
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ct_top

set lane_cells [lsort [lmap cell [get_cells u_lane*] {
  if {[get_property $cell ref_name] ne "ct_lane"} continue
  get_full_name $cell
}]]
if {[llength $lane_cells] != 4} {
  fail "expected 4 lanes linked flat, found [llength $lane_cells]"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lane_cells {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# expected clocks
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set expected {clk_core cfg_clk clk_half}
foreach lane $lane_cells {
  regexp {u_lane([0-9]+)} $lane -> index
  lappend expected lane${index}_clk_half lane${index}_clk_qtr
}
set missing {}
foreach clock $expected {
  if {$clock ni $clocks} {
    lappend missing $clock
  }
}
set divided {}
foreach clock $clocks {
  if {[get_property [get_clocks $clock] is_generated]} {
    lappend divided $clock
  }
}

# source port of each clock, through the divider for a generated one
set clock_ports {}
foreach clock $clocks {
  if {$clock ni $divided} {
    set root($clock) [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
    lappend clock_ports {*}$root($clock)
  }
}
foreach clock $divided {
  set root($clock) {}
  foreach start [get_fanin -to [get_property [get_clocks $clock] sources] -flat -startpoints_only] {
    if {[get_full_name $start] in $clock_ports} {
      lappend root($clock) [get_full_name $start]
    }
  }
}

# late arrival at every register clock pin
foreach clock [concat $clocks $missing] {
  set arrivals($clock) {}
  set unmeasured($clock) {}
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set time [get_property $pin arrival_max_rise]
  if {[get_property $pin clocks] eq ""} {
    lappend unclocked $name
  }
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    if {![string is double -strict $time] || abs($time) > 1e20} {
      lappend unmeasured($clock) $name
    } else {
      dict set arrivals($clock) $name $time
    }
  }
}

set lines {}
set failures 0
set judged [expr {$corner eq "slow"}]
proc figure {name value target judge {from -} {to -}} {
  upvar lines lines failures failures
  if {$value eq "none"} {
    set status FAIL
  } elseif {!$judge} {
    set status INFO
  } elseif {$value <= $target} {
    set status PASS
  } else {
    set status FAIL
  }
  if {$status eq "FAIL"} {
    incr failures
  }
  if {![string is integer -strict $value] && $value ne "none"} {
    set value [format %.1f $value]
  }
  lappend lines [format "FIGURE %-34s %8s %6s %-4s %s %s" $name $value $target $status $from $to]
}

proc note {name reason} {
  upvar lines lines
  lappend lines "NOTE   $name $reason"
}

proc spread {times} {
  set low ""
  set high ""
  dict for {pin time} $times {
    if {$low eq "" || $time < [dict get $times $low]} {
      set low $pin
    }
    if {$high eq "" || $time > [dict get $times $high]} {
      set high $pin
    }
  }
  return [list $low [dict get $times $low] $high [dict get $times $high]]
}

# every register must be reached by a clock, or the figures below miss it
figure registers_without_clock [llength $unclocked] 0 1 [expr {[llength $unclocked] ? [lindex $unclocked 0] : "-"}]

# insertion delay
foreach clock [concat $clocks $missing] {
  switch $clock {
    clk_core {set key insertion_core}
    cfg_clk {set key insertion_cfg}
    default {set key insertion_divided}
  }
  if {$clock in $missing} {
    figure insertion_$clock none [dict get $limits $key] 1
    note insertion_$clock "is not a clock of [file tail $::env(FLAT_SDC)]"
    continue
  }
  if {[llength $unmeasured($clock)]} {
    figure insertion_$clock none [dict get $limits $key] 1
    note insertion_$clock "has [llength $unmeasured($clock)] untimed register pins, [lindex $unmeasured($clock) 0] first"
    continue
  }
  if {![dict size $arrivals($clock)] || [llength $root($clock)] != 1} {
    figure insertion_$clock none [dict get $limits $key] 1
    note insertion_$clock "has no register or no single source port ($root($clock))"
    continue
  }
  lassign [spread $arrivals($clock)] low early high late
  figure insertion_$clock $late [dict get $limits $key] 1 $root($clock) $high
}

# skew across the hierarchy
foreach clock {clk_core cfg_clk} {
  if {[llength $unmeasured($clock)] || ![dict size $arrivals($clock)]} {
    figure skew_$clock none [dict get $limits skew_hierarchy] $judged
    continue
  }
  lassign [spread $arrivals($clock)] low early high late
  figure skew_$clock [expr {$late - $early}] [dict get $limits skew_hierarchy] $judged $low $high
}

# skew inside each lane
foreach lane $lane_cells {
  set times [dict filter $arrivals(clk_core) key $lane/*]
  if {![dict size $times]} {
    figure skew_clk_core_$lane none [dict get $limits skew] $judged
    continue
  }
  lassign [spread $times] low early high late
  figure skew_clk_core_$lane [expr {$late - $early}] [dict get $limits skew] $judged $low $high
}

# Crossing pairs come from every path between the two clocks. An endpoint
# that fills its whole path count may hide a launch register, so that fails.
set endpoint_limit 1000
set top_divided [lsearch -all -inline -not $divided lane*]
set lane_divided [lsearch -all -inline $divided lane*]
set groups {}
foreach clock $divided {
  lappend groups [list core_divided clk_core $clock] [list core_divided $clock clk_core]
}
foreach lane_clock $lane_divided {
  foreach top_clock $top_divided {
    lappend groups [list dividers $lane_clock $top_clock] [list dividers $top_clock $lane_clock]
  }
}

set group_lines {}
set skipped 0
foreach kind {core_divided dividers} {
  set count($kind) 0
  set worst($kind) ""
}
foreach group $groups {
  lassign $group kind launch capture
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 10000000 -endpoint_path_count $endpoint_limit -unique_paths_to_endpoint]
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
      [expr {abs([dict get $arrivals($launch) $launch_pin($start_name)] - [dict get $arrivals($capture) $capture_pin])}]
  }
  if {![dict size $pairs]} continue

  set high ""
  dict for {pair difference} $pairs {
    if {$high eq "" || $difference > [dict get $pairs $high]} {
      set high $pair
    }
  }
  set difference [dict get $pairs $high]
  lappend group_lines [format "%-16s %-16s %8d %8.1f  %s -> %s" $launch $capture [dict size $pairs] $difference {*}$high]
  incr count($kind) [dict size $pairs]
  if {$worst($kind) eq "" || $difference > [lindex $worst($kind) 0]} {
    set worst($kind) [list $difference {*}$high]
  }
}

foreach {kind key} {core_divided crossing dividers crossing_dividers} {
  if {!$count($kind)} {
    figure crossing_$kind none [dict get $limits $key] $judged
    note crossing_$kind "has no register pair"
    continue
  }
  figure crossing_$kind {*}[lrange $worst($kind) 0 0] [dict get $limits $key] $judged {*}[lrange $worst($kind) 1 2]
  figure crossing_${kind}_pairs $count($kind) - 0
}

set report [open $::env(FLAT_REPORT) w]
puts $report "clock arrivals of ct_top with [join $lane_cells {, }], mode func, late arrivals at $corner"
puts $report "top [file tail $::env(FLAT_TOP_NETLIST)] with [file tail $::env(FLAT_TOP_SPEF)],\
  lanes [file tail $::env(FLAT_LANE_NETLIST)] with [file tail $::env(FLAT_LANE_SPEF)],\
  constraints [file tail $::env(FLAT_SDC)], times in ps from the clock's source port"
puts $report "skew and crossing figures are judged at the slow corner only"
puts $report ""
puts $report [format "%-16s %8s" clock registers]
foreach clock $clocks {
  puts $report [format "%-16s %8d" $clock [dict size $arrivals($clock)]]
}
puts $report ""
puts $report [format "%-16s %-16s %8s %8s  %s" launch capture pairs worst "worst pair"]
foreach line $group_lines {
  puts $report $line
}
puts $report "$skipped path ends without a register at both ends left out"
puts $report ""
foreach line $lines {
  puts $report $line
}
close $report

set stream [open $::env(FLAT_REPORT)]
puts [read $stream]
close $stream
if {$failures} {
  puts "FAIL hier clock report at $corner: $failures figures over their targets or not measured, $::env(FLAT_REPORT)"
  exit 1
}
puts "PASS hier clock report at $corner: $::env(FLAT_REPORT)"
