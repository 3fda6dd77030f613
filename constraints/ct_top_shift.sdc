set shift_period 10000
set lanes {0 1 2 3}

# clocks
# test_mode holds the divider's clock gates open in shift, so each lane
# returns clk_core on its _o pins.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, as
# test_mode holds the divider's gates here. Name the top's divided tree at its
# gate output, so that its registers stay timed at the scan rate.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 1 \
  [get_pins u_clk_div/u_half_gate/u_gate/GCLK]

# The lanes' views carry their divided outputs as clk_core arcs, so the
# returned trees need clocks of their own at the lane pins. The views also
# hold a falling-edge arc to each output, written against the functional
# clock's 500 ps fall (-474 ps at FF). A -divide_by 1 clock took its early
# latency from that arc and missed hold by 277 ps, so the edges are named.
foreach lane $lanes {
  create_generated_clock -name lane${lane}_clk_half -source [get_ports clk_core] -edges {1 2 3} \
    [get_pins u_lane$lane/clk_half_o]
  create_generated_clock -name lane${lane}_clk_qtr -source [get_ports clk_core] -edges {1 2 3} \
    [get_pins u_lane$lane/clk_qtr_o]
}

foreach clock [get_clocks *] {
  set_clock_uncertainty -setup 300 $clock
  set_clock_uncertainty -hold 8 $clock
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
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core cfg_clk}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# every port at 30% of the scan period, against the clock of its logic
set budget [expr {0.3 * $shift_period}]
# The AXI ports' logic is the top's clk_half, as in func. Against clk_core,
# whose registers lie almost all in the lanes, their reference came 20 ps
# later at FF in the hierarchy timed flat than at the top alone, and the
# axi_wdata outputs missed hold by 5.8 ps flat (top-route-12).
set core [at_mean_arrival clk_core]
set half [at_mean_arrival clk_half]
set cfg [at_mean_arrival cfg_clk]
set core_inputs [get_ports -filter "direction == input" {bf_* clk_align rst_n scan_en}]
set half_inputs [get_ports -filter "direction == input" axi_*]
set half_outputs [get_ports -filter "direction == output" axi_*]
set cfg_inputs [get_ports {ring_in_* cfg_rst_n}]
set cfg_outputs [get_ports ring_out_*]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$half -max $budget $half_inputs
set_input_delay {*}$half -min 0 $half_inputs
set_output_delay {*}$half -max $budget $half_outputs
set_output_delay {*}$half -min 0 $half_outputs
set_input_delay {*}$cfg -max $budget $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max $budget $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

foreach lane $lanes {
  set qtr [at_mean_arrival lane${lane}_clk_qtr]
  set outputs [get_ports [list mac_tvalid[$lane] mac_tlast[$lane]]]
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend outputs [get_ports mac_tdata[$bit]]
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend outputs [get_ports mac_tkeep[$bit]]
  }
  set_input_delay {*}$qtr -max $budget [get_ports mac_tready[$lane]]
  set_input_delay {*}$qtr -min 0 [get_ports mac_tready[$lane]]
  set_output_delay {*}$qtr -max $budget $outputs
  set_output_delay {*}$qtr -min 0 $outputs
}

# scan chains: the top's own four, then four for each lane
set chain_clocks {clk_core clk_half clk_half cfg_clk}
foreach lane $lanes {
  lappend chain_clocks clk_core lane${lane}_clk_half lane${lane}_clk_qtr cfg_clk
}
set bit 0
foreach clock $chain_clocks {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max $budget [get_ports scan_in[$bit]]
  set_input_delay {*}$reference -min 0 [get_ports scan_in[$bit]]
  set_output_delay {*}$reference -max $budget [get_ports scan_out[$bit]]
  set_output_delay {*}$reference -min 0 [get_ports scan_out[$bit]]
  incr bit
}

# resets, asynchronous at the pins
# Both resets enter through a ct_sync. Bound the pin to its first stage and
# leave hold to the synchronizer.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# cfg_clk crossings
# The tester drives cfg_clk apart from clk_core, and the functional crossings
# keep their synchronizers. Bound them and leave hold to the synchronizer.
foreach clock {clk_core clk_half} {
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks $clock]
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks cfg_clk]
}
