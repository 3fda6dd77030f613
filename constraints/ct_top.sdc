set core_period 1000
set half_period 2000
set qtr_period 4000
set cfg_period 10000
set lanes {0 1 2 3}

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Every divider is a pair of clock gates that pass one high phase of clk_core
# per period, so clk_half is high for 25% and clk_qtr for 12.5% of the time.
# The edges below carry that high time into the pulse-width checks.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clk_div/u_half_gate/u_gate/GCLK]

# Each lane returns its own divided clocks on clk_half_o and clk_qtr_o, which
# the top joins to the lane's clk_half_i and clk_qtr_i.
foreach lane $lanes {
  create_generated_clock -name lane${lane}_clk_half -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_lane$lane/clk_half_o]
  create_generated_clock -name lane${lane}_clk_qtr -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_lane$lane/clk_qtr_o]
}

# A generated clock has no period until the timer has run, so every period
# below is taken from this table, never from the clock.
set periods [dict create clk_core $core_period cfg_clk $cfg_period clk_half $half_period]
foreach lane $lanes {
  dict set periods lane${lane}_clk_half $half_period
  dict set periods lane${lane}_clk_qtr $qtr_period
}

dict for {clock period} $periods {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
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
# The clock pins get their driver only at sign-off, as in the lane, so that a
# timing view written from the flow's SDC counts no clock driver.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core cfg_clk}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# beamformer and alignment pulse, clk_core
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 450 [get_ports {bf_valid[*] bf_first[*] bf_data[*] clk_align}]
set_input_delay {*}$core -min 0 [get_ports {bf_valid[*] bf_first[*] bf_data[*] clk_align}]

# memory controller, AXI4 on the top's clk_half
set half [at_mean_arrival clk_half]
set_input_delay {*}$half -max 1000 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$half -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$half -max 1000 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$half -min 0 [get_ports -filter "direction == output" axi_*]

# MAC streams, each on its lane's clk_qtr
foreach lane $lanes {
  set qtr [at_mean_arrival lane${lane}_clk_qtr]
  set outputs [get_ports [list mac_tvalid[$lane] mac_tlast[$lane]]]
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend outputs [get_ports mac_tdata[$bit]]
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend outputs [get_ports mac_tkeep[$bit]]
  }
  set_input_delay {*}$qtr -max 1600 [get_ports mac_tready[$lane]]
  set_input_delay {*}$qtr -min 0 [get_ports mac_tready[$lane]]
  set_output_delay {*}$qtr -max 1600 $outputs
  set_output_delay {*}$qtr -min 0 $outputs
}

# register ring, cfg_clk
set cfg [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$cfg -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$cfg -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$cfg -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# resets, asynchronous at the pins
set_input_delay {*}$core -max [expr {0.3 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$cfg -max [expr {0.3 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]
# Both resets enter through a ct_sync. Bound the pin to its first stage to one
# period of that stage's clock and leave hold to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# scan chains: the top's own four, then four for each lane
set chain_clocks {clk_core clk_half clk_half cfg_clk}
foreach lane $lanes {
  lappend chain_clocks clk_core lane${lane}_clk_half lane${lane}_clk_qtr cfg_clk
}
set bit 0
foreach clock $chain_clocks {
  set reference [at_mean_arrival $clock]
  set budget [expr {0.3 * [dict get $periods $clock]}]
  set_input_delay {*}$reference -max $budget [get_ports scan_in[$bit]]
  set_input_delay {*}$reference -min 0 [get_ports scan_in[$bit]]
  set_output_delay {*}$reference -max $budget [get_ports scan_out[$bit]]
  set_output_delay {*}$reference -min 0 [get_ports scan_out[$bit]]
  incr bit
}

# cfg_clk crossings
# The top's ring node meets the reset controller on clk_core and the core
# copies on clk_half, always through a ct_sync or a handshake built from one.
# Bound each bus to one period of the faster clock and leave hold to the
# synchronizer.
foreach clock {clk_core clk_half} {
  set bound [dict get $periods $clock]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks $clock]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks cfg_clk]
}
