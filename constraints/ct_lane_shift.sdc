set shift_period 10000

# clocks
# test_mode holds the divider's clock gates open in shift, so every tree runs
# at the scan rate. The divided trees still enter on clk_half_i and clk_qtr_i.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_half -period $shift_period [get_ports clk_half_i]
create_clock -name clk_qtr -period $shift_period [get_ports clk_qtr_i]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

# In shift the divider's clock gates are held open by test_mode, so the
# returning trees trail clk_core by the same gate and loop as in functional mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set loop_early 30
  set loop_late 60
  if {[info exists ::env(SIGNOFF_ROLE)]} {
    switch $::env(SIGNOFF_ROLE) {
      slow {set loop_early $loop_late}
      fast {set loop_late $loop_early}
      typical {set loop_early 41; set loop_late 41}
    }
  }
  set_clock_latency -source -early $loop_early [get_clocks {clk_half clk_qtr}]
  set_clock_latency -source -late $loop_late [get_clocks {clk_half clk_qtr}]
}

foreach clock {clk_core clk_half clk_qtr cfg_clk} {
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeregfile_128x64 has only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# mode
# scan shift: divider gates open, scan_en timed
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The clock pins get their driver only at sign-off. The lane's timing views are
# written from the flow's SDC, and write_timing_model would count a clock
# driver into every arc of the view.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_half_i clk_qtr_i cfg_clk}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# functional ports at 30% of the scan period, against the clock of their logic
set budget [expr {0.3 * $shift_period}]
set ports_by_clock {
  clk_core {bf_valid bf_first bf_data[*] rst_n div_align}
  clk_half {wr_link_* rd_link_*}
  clk_qtr {mac_*}
  cfg_clk {ring_* cfg_rst_n}
}
foreach {clock names} $ports_by_clock {
  set reference [at_mean_arrival $clock]
  set inputs [get_ports -filter "direction == input" $names]
  set_input_delay {*}$reference -max $budget $inputs
  set_input_delay {*}$reference -min 0 $inputs
  # the clk_core ports are all inputs; its outputs are the divided clocks below
  if {$clock ne "clk_core"} {
    set outputs [get_ports -filter "direction == output" $names]
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# divided clock outputs, at the pin: their gates are tapped ahead of the tree
set_output_delay -clock clk_core -max $budget [get_ports {clk_half_o clk_qtr_o}]
set_output_delay -clock clk_core -min 0 [get_ports {clk_half_o clk_qtr_o}]

# scan ports, each chain against its own clock
set scan_budget 3500
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
foreach {bit clock} {0 clk_core 1 clk_half 2 clk_qtr 3 cfg_clk} {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max $scan_budget [get_ports scan_in[$bit]]
  set_input_delay {*}$reference -min 0 [get_ports scan_in[$bit]]
  set_output_delay {*}$reference -max $scan_budget [get_ports scan_out[$bit]]
  set_output_delay {*}$reference -min 0 [get_ports scan_out[$bit]]
}

# cfg_clk crossings
# The tester drives cfg_clk apart from clk_core, and the functional crossings
# keep their synchronizers. Bound them and leave hold to the synchronizer.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
