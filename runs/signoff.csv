name,figure,value
ct_lane,bench_dropped_samples,0
ct_lane,bench_frame_qtr_cycles,128
ct_lane,cell_area_um2,4155.04
ct_lane,core_area_um2,9483.42
ct_lane,die_area_um2,9661.68
ct_lane,excepted_endpoints,2462
ct_lane,exceptions,11
ct_lane,hold_slack_ns,4.8e-05
ct_lane,max_delays_ns,11
ct_lane,period_ns,1
ct_lane,power_mw,37.7776
ct_lane,setup_slack_ns,0.058177
ct_lane,synth_cells,25548
ct_lane,timed_endpoints,29094
ct_lane,wire_length_um,161911
