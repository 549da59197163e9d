name,figure,value
pic_lane,bench_cycles,21324
pic_lane,bench_passthrough_cycles,3
pic_lane,bench_pixels_per_cycle,32
pic_lane,cell_area_um2,158421
pic_lane,core_area_um2,231792
pic_lane,die_area_um2,238654
pic_lane,excepted_endpoints,0
pic_lane,exceptions,2
pic_lane,hold_slack_ns,0.042026
pic_lane,period_ns,9.0909
pic_lane,power_mw,28.1852
pic_lane,setup_slack_ns,0.050872
pic_lane,synth_cells,13589
pic_lane,timed_endpoints,9784
pic_lane,wire_length_um,799346
pic_top,bench_cycles,21324
pic_top,bench_passthrough_cycles,3
pic_top,bench_pixels_per_cycle,32
pic_top,cell_area_um2,265273
pic_top,core_area_um2,5.25294e+06
pic_top,die_area_um2,5.581e+06
pic_top,die_aspect,3.50002
pic_top,excepted_endpoints,0
pic_top,exceptions,2
pic_top,hold_slack_ns,0.156978
pic_top,period_ns,9.0909
pic_top,power_mw,316.409
pic_top,setup_slack_ns,0.309673
pic_top,synth_cells,14619
pic_top,timed_endpoints,25802
pic_top,wire_length_um,1.69471e+06
