# Post-route repair of the last slew and hold misses on the routed database,
# timed from its own extracted parasitics, in one mode a session. Cells that
# the repair neither adds nor resizes stay locked, and the nets on changed or
# moved cells lose their wires. The session with ECO_ROUTE = 1 routes the
# whole level again, globally and in detail.
foreach name {ECO_INPUT ECO_MODE ECO_KINDS ECO_OUTPUT ECO_ROUTE ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

# The level's own SDC as sign-off reads it, clock port drivers included: the
# flow's SDC leaves them out for the timing views, which hid 5.5 ps of hold on
# the lane's bf_data inputs (lane-route-7).
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
read_sdc [dict get [list func $::env(FUNC_SDC_FILE) shift $::env(SCAN_SDC_FILE)] $::env(ECO_MODE)]
# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift the top's clk_half would start at its gate with no latency and hold
# repair would chase false misses. test_mode drives only those SE pins.
if {$::env(ECO_MODE) eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {stage} {
  puts "eco $::env(ECO_MODE) $::env(CORNERS) $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The resizer refused raw edits of the netlist made after the parasitics were
# read (EST-0104 in top-route-12), so the clock leaves are split first, and
# their nets lose their wires.
if {"clock_macros" in $::env(ECO_KINDS)} {
  # The tree builder gave each read-buffer macro's clock pins (25 fF
  # each) to a leaf buffer with eight flops, and on the leaf with the
  # longest wire the flops furthest away took 77.2 ps of clock slew at TT
  # against 60 (top-route-10). Each such macro gets a leaf buffer of its
  # own beside the leaf buffer, on the same parent net, so that its
  # clock keeps one buffer stage.
  source $flow_dir/ct_top/clock_families.tcl
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set split 0
  foreach net [$block getNets] {
    set driver NULL
    set macro_pins {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ct_lane"} {
        lappend macro_pins $iterm
      } else {
        incr others
      }
    }
    if {$driver eq "NULL" || ![llength $macro_pins] || !$others} continue
    if {![string match clkbuf_leaf_* [$driver getName]] || ![is_buffer $driver]} continue
    set parent [[$driver findITerm A] getNet]
    set name [$driver getName]_macro
    foreach net_changed [list $parent $net] {
      if {[$net_changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$net_changed getWire]
      }
    }
    set buffer [insert_delay $parent $macro_pins $master $name]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    incr split
  }
  utl::info FLW 98 "$split read-buffer macros given a leaf buffer of their own"
}

# parasitics of the routed wires, and placement's estimate for the nets
# that the repair changes
estimate_parasitics -placement
set stem [file rootname $::env(ECO_OUTPUT)]
# Extraction drops the router's patches from the database, which a session
# that routes nothing writes back: its 6_final.def came out 20 MB short in
# top-route-16's first attempt. A session of threshold voltage swaps alone
# (hold_vt, lane_clock) therefore reads the SPEF of the session that routed
# it (ECO_SPEF), which its swaps leave true.
set vt_only 1
foreach kind $::env(ECO_KINDS) {
  if {$kind ni {hold_vt lane_clock}} {
    set vt_only 0
  }
}
if {$vt_only} {
  if {![info exists ::env(ECO_SPEF)] || ![file readable $::env(RESULTS_DIR)/$::env(ECO_SPEF)]} {
    error "a session of threshold voltage swaps alone reads the routed SPEF that ECO_SPEF names"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
  }
} else {
  define_process_corner -ext_model_index 0 X
  read_extraction $::env(RESULTS_DIR)/${stem}_before.spef
}
report_state before

# A session of threshold voltage swaps alone keeps every footprint, so its
# fillers and wires stay.
if {$vt_only && $::env(ECO_ROUTE) ne "0"} {
  error "threshold voltage swaps alone route nothing: run them with ECO_ROUTE = 0"
}
if {!$vt_only} {
  remove_fillers
}
foreach kind $::env(ECO_KINDS) {
  switch $kind {
    clock_macros {
    }
    design {
      # Held by case analysis in func, test_mode and scan_en were left out of
      # the repair, and the test enables of the top's divider gates kept 0.78 ns
      # of slew (top-route-9), which sign-off judges in every mode.
      # The gates themselves are dont_touch, which also bars a buffer ahead
      # of their pins, so that is lifted for the repair.
      set gates [lmap inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![$inst isDoNotTouch]} continue
        set inst
      }]
      foreach inst $gates {
        $inst setDoNotTouch 0
      }
      if {$::env(ECO_MODE) eq "func"} {
        unset_case_analysis [get_ports {test_mode scan_en}]
      }
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
      if {$::env(ECO_MODE) eq "func"} {
        set_case_analysis 0 [get_ports {test_mode scan_en}]
      }
      foreach inst $gates {
        $inst setDoNotTouch 1
      }
    }
    hold {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose
    }
    setup {
      repair_timing -setup -setup_margin 0 -verbose
    }
    drivers {
      # The session that routes the level again packs the read links to the
      # lanes side by side on M7: in top-route-12 thirteen inverters of size
      # 1, whose nets had met the limit less the margin here, rose from 188
      # to 255 ps at SS to 325 to 424 ps once routed again, up to 1.9 times
      # as much, out of reach of a repair. So each inverter or buffer of size
      # 1 or 2 whose net reaches ECO_DRIVER_SLEW at this corner, on any pin,
      # is sized to 3 in its own threshold voltage. It runs last, since the
      # resizer refuses raw edits made after the parasitics were read
      # (EST-0104); faster drivers only add setup slack, and the hold
      # sessions after it see them. The same holds for lane_clock.
      set sized 0
      foreach inst [$block getInsts] {
        if {![regexp {^(INV|BUF)x([12])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> kind size vt]} continue
        if {[$inst isDoNotTouch] || [regexp {^(clk|clock_)} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set worst 0
        foreach iterm [$net getITerms] {
          set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
        if {$worst <= $::env(ECO_DRIVER_SLEW)} continue
        set bigger [[ord::get_db] findMaster ${kind}x3_ASAP7_75t_$vt]
        if {$bigger eq "NULL"} {
          error "no ${kind}x3_ASAP7_75t_$vt for [$inst getName]"
        }
        $inst swapMaster $bigger
        incr sized
      }
      utl::info FLW 97 "$sized inverters and buffers of size 1 or 2 sized to 3, at over $::env(ECO_DRIVER_SLEW) ps of slew"
    }
    lane_clock {
      # The tree is balanced on a global route (flow/ct_top/clock_balance.tcl),
      # and routed it came out with the lanes' clk_core pins about 35 ps later
      # and the top's clk_core registers 10 ps earlier than there: in
      # top-route-12 u_lane1's latest register, a stage-1 macro, came 101.0 ps
      # after the top's earliest, against 100 across the hierarchy. Here,
      # routed, each lane whose pin arrival plus the lane's own insertion
      # (ECO_LANE_INSERTION, its latest clk_core register in its own clock
      # report) lies more than ECO_CORE_SKEW after the top's earliest clk_core
      # register has its delay buffers made faster, one threshold voltage
      # step at a time (RVT to LVT to SLVT), on the same footprint and wires.
      # It runs in the first session, so that the hold sessions see the
      # lanes' new arrivals, and again on the routed database of the last
      # route, which moved the top's earliest clk_core register 10 ps earlier
      # and left the skew 97.3 ps flat against 88.1 estimated (top-route-16).
      source $flow_dir/ct_top/clock_families.tcl
      set earliest [earliest_core_register]
      set faster {R L L SL}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ct_lane"} continue
        set lane [$inst getName]
        set buffers [lmap buffer [$block getInsts] {
          if {![string match clock_delay_*_${lane}_* [$buffer getName]]} continue
          set buffer
        }]
        set pin [get_pins $lane/clk_core]
        set start [get_property $pin arrival_max_rise]
        set swaps 0
        foreach buffer $buffers {
          while {[get_property $pin arrival_max_rise] + $::env(ECO_LANE_INSERTION) - $earliest > $::env(ECO_CORE_SKEW)} {
            if {![regexp {^(.*_)([A-Z]+)$} [[$buffer getMaster] getName] -> stem vt] || ![dict exists $faster $vt]} break
            set master [[ord::get_db] findMaster $stem[dict get $faster $vt]]
            if {$master eq "NULL"} {
              error "no $stem[dict get $faster $vt] for [$buffer getName]"
            }
            set kept [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            $buffer swapMaster $master
            $buffer setDoNotTouch $kept
            incr swaps
          }
        }
        set end [get_property $pin arrival_max_rise]
        utl::info FLW 95 "$lane: clk_core pin [format %.1f $start] to [format %.1f $end] ps by $swaps threshold voltage steps\
          on [llength $buffers] delay buffers; latest register [format %.1f [expr {$end + $::env(ECO_LANE_INSERTION)}]] ps,\
          [format %.1f [expr {$end + $::env(ECO_LANE_INSERTION) - $earliest}]] ps after the top's earliest clk_core register"
      }
    }
    hold_vt {
      # The full route of the last routing session moves hold by more than
      # the margin that the hold sessions leave: in top-route-15 twelve
      # bf_data inputs into u_lane2 and u_lane3 that had met 12 ps ahead of
      # it ended 1.1 to 1.5 ps short at FF. Here, on the routed database,
      # the worst hold path is taken again and again, and the first cell of
      # its data path that has a slower threshold voltage on its footprint
      # (SLVT to LVT to RVT) is swapped, until every path has
      # ECO_HOLD_VT_MARGIN; an endpoint whose path has none left is
      # reported and passed over. Wires and placement stay as they are.
      set slower {SL L L R}
      set swaps 0
      set exhausted [dict create]
      for {set round 0} {$round < $::env(ECO_HOLD_VT_ROUNDS)} {incr round} {
        set swapped 0
        set below 0
        foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
          if {[get_property $path slack] >= $::env(ECO_HOLD_VT_MARGIN)} break
          set endpoint [get_full_name [get_property $path endpoint]]
          if {[dict exists $exhausted $endpoint]} continue
          incr below
          # the data path's gates first, then the launching register, whose
          # slower clock-to-output costs only setup, of which the top has
          # over 160 ps at SS
          foreach sequential {0 1} {
            foreach point [get_property $path points] {
              set pin [get_property $point pin]
              if {[get_property $pin direction] ne "output"} continue
              if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || [$inst isDoNotTouch]} continue
              set master [$inst getMaster]
              if {[$master isBlock] || [regexp {^(ICG|DHL|DLL)} [$master getName]]} continue
              if {[regexp {^(DFF|SDF)} [$master getName]] != $sequential} continue
              if {![regexp {^(.*_)([A-Z]+)$} [$master getName] -> stem vt] || ![dict exists $slower $vt]} continue
              set other [[ord::get_db] findMaster $stem[dict get $slower $vt]]
              if {$other eq "NULL"} continue
              $inst swapMaster $other
              incr swaps
              set swapped 1
              break
            }
            if {$swapped} break
          }
          if {$swapped} break
          utl::warn FLW 94 "hold [format %.1f [get_property $path slack]] ps to $endpoint: no slower threshold voltage left on its path"
          dict set exhausted $endpoint 1
        }
        if {!$swapped && !$below} break
      }
      set left [dict size $exhausted]
      utl::info FLW 93 "$swaps threshold voltage swaps for hold, $left paths left below the margin"
    }
    default {
      error "unknown repair $kind"
    }
  }
}

# legalize new and resized cells around the rest
if {!$vt_only} {
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
}

# wires of every net on a changed or moved cell; a cell that kept its place
# and changed only its threshold voltage keeps its footprint and its wires
set changed 0
set swapped_vt 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [$inst getLocation]
      && [regsub {_[A-Z]+$} [lindex [dict get $before $name] 0] ""] eq [regsub {_[A-Z]+$} [[$inst getMaster] getName] ""]} {
    incr swapped_vt
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 96 "$changed cells added, resized or moved; [dict size $nets] nets to route again; $swapped_vt cells changed only their threshold voltage"

# The detailed router routes every net that has a guide again, over the wires
# already there (478,649 violations in lane-eco-1's first pass), so every
# signal wire goes. CUGR's incremental mode took over half an hour on the
# top's repairs, so the global route is made anew too.
if {$::env(ECO_ROUTE)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  if {[info exists ::env(ECO_LINK_GUIDES)] && $::env(ECO_LINK_GUIDES) eq "1"} {
    source $flow_dir/ct_top/link_guides.tcl
    link_guides_straighten
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
    -verbose 1
  if {![design_is_routed]} {
    error "nets left unrouted after the repair"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  source $flow_dir/supply_connect.tcl
}

# Extraction drops the router's patches (8,242 Min_Area markers on M2 in
# lane-eco-1's first sign-off), so the database is written before it.
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
if {$::env(ECO_ROUTE)} {
  read_extraction $::env(RESULTS_DIR)/${stem}_after.spef
  report_state after
} elseif {$vt_only} {
  report_state after
}
