# With TIMING_SPEF the routed database is timed instead: propagated clocks
# and the extracted parasitics, one corner a session.
set extracted [expr {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""}]
set kind [expr {$extracted ? "final" : "placed"}]

proc fail {message} {
  puts "FAIL $::kind timing: $message"
  exit 1
}

foreach name {TIMING_ODB TIMING_SDC TIMING_MODE TIMING_CORNER TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(TIMING_CORNER)
set libraries_key "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libraries_key)]} {
  fail "no $libraries_key for corner $corner"
}
foreach file [list $::env(TIMING_ODB) $::env(TIMING_SDC) {*}$::env($libraries_key) \
    {*}[expr {$extracted ? $::env(TIMING_SPEF) : {}}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# libraries, database and constraints
foreach library $::env($libraries_key) {
  read_liberty $library
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built $extracted
read_sdc $::env(TIMING_SDC)

if {$extracted} {
  read_spef $::env(TIMING_SPEF)
  set_propagated_clock [all_clocks]
  # A net that the SPEF names but the database cannot find keeps no wire, so
  # every unannotated driver fails the report rather than flatter it.
  # Drivers that reach no load (the tree's dummy loads, an unread input)
  # have no wire to annotate and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "no parasitic annotation summary: $annotation"
  }
  # fully and partially unannotated drivers
  set listed 0
  foreach {-> count} [regexp -all -inline {Found (\d+) [a-z ]*drivers} $annotation] {
    incr listed $count
  }
  set block [ord::get_db_block]
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set slash [string last / $name]
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unannotated $name
    }
  }
  set unannotated [lsort -unique $unannotated]
  if {[llength $unannotated]} {
    fail "[llength $unannotated] pins on nets with loads have no parasitics from [file tail $::env(TIMING_SPEF)] ($listed drivers counted unannotated): [lrange $unannotated 0 4]"
  }
} else {
  # wire parasitics from the placement
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Clocks are grouped as in the limits, so that the top's lane clocks
# (lane0_clk_half and so on) count with its own clk_half.
proc clock_group {path_group} {
  foreach pattern {clk_half clk_qtr} {
    if {[string match *$pattern* $path_group]} {
      return $pattern
    }
  }
  return $path_group
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set clock_names [lmap clock [all_clocks] {get_property $clock name}]
set groups {}
foreach path_group [concat $clock_names {{path delay}}] {
  set group [clock_group $path_group]
  if {$group ni $groups} {
    lappend groups $group
  }
}

foreach group $groups {
  foreach role {max min} {
    set worst($group,$role) ""
    set total($group,$role) 0.0
    set failing($group,$role) 0
    set endpoints($group,$role) 0
  }
}
foreach path_group [concat $clock_names {{path delay}}] {
  set group [clock_group $path_group]
  foreach role {max min} {
    set ends [find_timing_paths -path_delay $role -path_group [list $path_group] \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
    foreach end $ends {
      set slack [$end slack]
      incr endpoints($group,$role)
      if {$worst($group,$role) eq "" || $slack < $worst($group,$role)} {
        set worst($group,$role) $slack
      }
      if {$slack < 0} {
        set total($group,$role) [expr {$total($group,$role) + $slack}]
        incr failing($group,$role)
      }
    }
  }
}

# cells and utilization, with macros and lanes in the used area
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set report [open $::env(TIMING_REPORT) w]
set design [$block getName]
puts $report "$kind timing of $design, mode $::env(TIMING_MODE), corner $corner"
puts $report "database [file tail $::env(TIMING_ODB)], constraints [file tail $::env(TIMING_SDC)]"
if {$extracted} {
  puts $report "propagated clocks, parasitics [file tail $::env(TIMING_SPEF)], times in ps"
} else {
  puts $report "ideal clocks, parasitics estimated from placement, times in ps"
}
puts $report ""
puts $report "design"
puts $report [format "standard cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report ""
puts $report "summary"
puts $report [format "%-12s %10s %12s %8s %10s %8s %10s" group "setup WNS" "setup TNS" failing \
  "hold WNS" failing endpoints]
foreach group $groups {
  if {$worst($group,max) eq "" && $worst($group,min) eq ""} {
    if {$group eq "path delay"} {
      continue
    }
    close $report
    fail "no timed endpoint in group $group"
  }
  set setup [expr {$worst($group,max) eq "" ? "n/a" : [picoseconds $worst($group,max)]}]
  set hold [expr {$worst($group,min) eq "" ? "n/a" : [picoseconds $worst($group,min)]}]
  puts $report [format "%-12s %10s %12s %8d %10s %8d %10d" [string map {" " _} $group] $setup \
    [picoseconds $total($group,max)] $failing($group,max) $hold $failing($group,min) \
    $endpoints($group,max)]
}
puts $report ""

# worst clk_core paths, with one line a stage in the full reports
set ends [find_timing_paths -path_delay max -path_group clk_core -group_path_count 5 \
  -endpoint_path_count 1]
if {[llength $ends] < 5} {
  close $report
  fail "fewer than five setup paths of clk_core"
}
puts $report "setup paths of clk_core"
puts $report [format "%-4s %8s %7s  %s" rank slack stages "startpoint -> endpoint"]
set rank 0
foreach end $ends {
  set pins [[$end path] pins]
  set stages 0
  foreach pin $pins {
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      incr stages
    }
  }
  puts $report [format "%-4d %8s %7d  %s -> %s" [incr rank] [picoseconds [$end slack]] $stages \
    [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
}
puts $report ""
close $report

set stream [open $::env(TIMING_REPORT) a]
puts $stream "path reports"
close $stream
report_checks -path_delay max -path_group clk_core -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)

# worst setup path of every other clock
foreach path_group $clock_names {
  if {$path_group eq "clk_core"} continue
  report_checks -path_delay max -path_group $path_group -group_path_count 1 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
}

# worst hold path of every clock
foreach path_group $clock_names {
  report_checks -path_delay min -path_group $path_group -group_path_count 1 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
}

puts "PASS $kind timing of $design, $::env(TIMING_MODE) $corner: $::env(TIMING_REPORT)"
