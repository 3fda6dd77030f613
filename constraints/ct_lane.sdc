set core_period 1000
set half_period 2000
set qtr_period 4000
set cfg_period 10000

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# The divider's clock gates pass one high phase of clk_core per period, so
# clk_half is high for 25% and clk_qtr for 12.5% of the time. The waveforms
# carry that high time into the pulse-width checks.
set high_time [expr {$core_period / 2}]
create_clock -name clk_half -period $half_period -waveform [list 0 $high_time] [get_ports clk_half_i]
create_clock -name clk_qtr -period $qtr_period -waveform [list 0 $high_time] [get_ports clk_qtr_i]

# The divided clocks leave through clk_half_o and clk_qtr_o and return on the
# _i pins, so they trail clk_core by the divider's clock gate and the loop wire.
# The loop is the extracted one of lane-eco-2 (60 ps SS, 41 ps TT, 30 ps FF),
# the top's wire adding under 0.1 ps. The flow bounds both corners with the
# pair, and sign-off, one corner a session, takes its own corner's figure.
# Model it once the tree is built; before it every clock is ideal and aligned.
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
  set_clock_uncertainty -setup [expr {0.03 * [get_property [get_clocks $clock] period]}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeregfile_128x64 has only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# mode
# functional mode: dividers in use, scan enable low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# beamformer input, through the top's west channel
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 600 [get_ports {bf_valid bf_first bf_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {bf_valid bf_first bf_data[*]}]

# reset and alignment from the top's distribution flops
set_input_delay {*}$core -max 450 [get_ports {rst_n div_align}]
set_input_delay {*}$core -min 0 [get_ports {rst_n div_align}]

# write and read links, register to register between the lane and the top
set half [at_mean_arrival clk_half]
set link_budget 1500
set link_inputs [get_ports {wr_link_credit rd_link_valid rd_link_first rd_link_last rd_link_data[*]}]
set link_outputs [get_ports {wr_link_valid wr_link_skip wr_link_beamlet[*] wr_link_burst[*] wr_link_data[*] rd_link_credit}]
set_input_delay {*}$half -max $link_budget $link_inputs
set_input_delay {*}$half -min 0 $link_inputs
set_output_delay {*}$half -max $link_budget $link_outputs
set_output_delay {*}$half -min 0 $link_outputs

# mac stream, through the top's east channel
set qtr [at_mean_arrival clk_qtr]
set_input_delay {*}$qtr -max 1800 [get_ports mac_tready]
set_input_delay {*}$qtr -min 0 [get_ports mac_tready]
set_output_delay {*}$qtr -max 1800 [get_ports {mac_tvalid mac_tdata[*] mac_tkeep[*] mac_tlast}]
set_output_delay {*}$qtr -min 0 [get_ports {mac_tvalid mac_tdata[*] mac_tkeep[*] mac_tlast}]

# register ring and its reset
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -max 5500 [get_ports {ring_in_data[*] ring_in_valid cfg_rst_n}]
set_input_delay {*}$cfg -min 0 [get_ports {ring_in_data[*] ring_in_valid cfg_rst_n}]
set_output_delay {*}$cfg -max 5500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$cfg -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains, one per clock group
foreach {bit clock} {0 clk_core 1 clk_half 2 clk_qtr 3 cfg_clk} {
  set reference [at_mean_arrival $clock]
  set budget [expr {0.3 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$reference -max $budget [get_ports scan_in[$bit]]
  set_input_delay {*}$reference -min 0 [get_ports scan_in[$bit]]
  set_output_delay {*}$reference -max $budget [get_ports scan_out[$bit]]
  set_output_delay {*}$reference -min 0 [get_ports scan_out[$bit]]
}

# divided clock outputs
# The divider gates clk_core onto clk_half_o and clk_qtr_o. An output delay on
# clk_core keeps them ordinary clk_core ports, so the lane's views carry the
# clk_core arcs that the top's generated clocks are traced through. The gates
# are tapped ahead of the register tree by design, so these two ports are timed
# at the pin, not against the registers' mean arrival.
set_output_delay -clock clk_core -max 300 [get_ports {clk_half_o clk_qtr_o}]
set_output_delay -clock clk_core -min 0 [get_ports {clk_half_o clk_qtr_o}]

# cfg_clk crossings
# The ring node meets the core copies and counters of clk_core only, always
# through a ct_sync or a handshake built from one. Bound each bus to one
# clk_core period so that the Gray counts and held settings stay coherent, and
# leave hold to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks cfg_clk]
