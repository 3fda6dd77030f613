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
ct_top,bench_dropped_samples,0
ct_top,bench_frame_qtr_cycles,128
ct_top,cell_area_um2,4931.69
ct_top,core_area_um2,66025.2
ct_top,die_area_um2,66033.8
ct_top,die_aspect,1.1697
ct_top,excepted_endpoints,1244
ct_top,exceptions,19
ct_top,hold_slack_ns,0.001495
ct_top,max_delays_ns,13
ct_top,period_ns,1
ct_top,power_mw,191.245
ct_top,setup_slack_ns,0.133154
ct_top,synth_cells,25294
ct_top,timed_endpoints,36602
ct_top,wire_length_um,382950
