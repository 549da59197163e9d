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
pic_lane_blocks,bench_cycles,21324
pic_lane_blocks,bench_passthrough_cycles,3
pic_lane_blocks,bench_pixels_per_cycle,32
pic_lane_blocks,cell_area_um2,162547
pic_lane_blocks,core_area_um2,231792
pic_lane_blocks,die_area_um2,238654
pic_lane_blocks,excepted_endpoints,0
pic_lane_blocks,exceptions,2
pic_lane_blocks,hold_slack_ns,0.03865
pic_lane_blocks,period_ns,9.0909
pic_lane_blocks,power_mw,27.9926
pic_lane_blocks,setup_slack_ns,0.09435
pic_lane_blocks,synth_cells,13751
pic_lane_blocks,timed_endpoints,9932
pic_lane_blocks,wire_length_um,816053
pic_lane_eco,bench_cycles,21324
pic_lane_eco,bench_passthrough_cycles,3
pic_lane_eco,bench_pixels_per_cycle,32
pic_lane_eco,cell_area_um2,160199
pic_lane_eco,core_area_um2,231792
pic_lane_eco,die_area_um2,238654
pic_lane_eco,eco_changed_instances,255
pic_lane_eco,eco_changed_pct,1.52012
pic_lane_eco,excepted_endpoints,0
pic_lane_eco,exceptions,2
pic_lane_eco,hold_slack_ns,0.042973
pic_lane_eco,period_ns,9.0909
pic_lane_eco,power_mw,28.7559
pic_lane_eco,setup_slack_ns,0.048249
pic_lane_eco,synth_cells,13683
pic_lane_eco,timed_endpoints,9868
pic_lane_eco,wire_length_um,826911
pic_lane_mark,bench_cycles,21324
pic_lane_mark,bench_passthrough_cycles,3
pic_lane_mark,bench_pixels_per_cycle,32
pic_lane_mark,cell_area_um2,161756
pic_lane_mark,core_area_um2,231792
pic_lane_mark,die_area_um2,238654
pic_lane_mark,excepted_endpoints,0
pic_lane_mark,exceptions,2
pic_lane_mark,hold_slack_ns,0.038743
pic_lane_mark,period_ns,9.0909
pic_lane_mark,power_mw,27.9222
pic_lane_mark,setup_slack_ns,0.097574
pic_lane_mark,synth_cells,13605
pic_lane_mark,timed_endpoints,9896
pic_lane_mark,wire_length_um,799429
pic_lane_step,bench_cycles,21324
pic_lane_step,bench_passthrough_cycles,3
pic_lane_step,bench_pixels_per_cycle,32
pic_lane_step,cell_area_um2,164411
pic_lane_step,core_area_um2,231792
pic_lane_step,die_area_um2,238654
pic_lane_step,excepted_endpoints,0
pic_lane_step,exceptions,2
pic_lane_step,hold_slack_ns,0.008375
pic_lane_step,period_ns,9.0909
pic_lane_step,power_mw,27.4864
pic_lane_step,setup_slack_ns,0.172001
pic_lane_step,synth_cells,14016
pic_lane_step,timed_endpoints,9984
pic_lane_step,wire_length_um,797405
pic_lane_v2,bench_cycles,21324
pic_lane_v2,bench_passthrough_cycles,3
pic_lane_v2,bench_pixels_per_cycle,32
pic_lane_v2,cell_area_um2,161394
pic_lane_v2,core_area_um2,231792
pic_lane_v2,die_area_um2,238654
pic_lane_v2,excepted_endpoints,0
pic_lane_v2,exceptions,2
pic_lane_v2,hold_slack_ns,0.03641
pic_lane_v2,period_ns,9.0909
pic_lane_v2,power_mw,27.8266
pic_lane_v2,setup_slack_ns,0.105632
pic_lane_v2,synth_cells,13683
pic_lane_v2,timed_endpoints,9868
pic_lane_v2,wire_length_um,793361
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
pic_top_blocks,bench_cycles,21324
pic_top_blocks,bench_passthrough_cycles,3
pic_top_blocks,bench_pixels_per_cycle,32
pic_top_blocks,cell_area_um2,287457
pic_top_blocks,core_area_um2,5.25294e+06
pic_top_blocks,die_area_um2,5.581e+06
pic_top_blocks,die_aspect,3.50002
pic_top_blocks,excepted_endpoints,0
pic_top_blocks,exceptions,2
pic_top_blocks,hold_slack_ns,0.160505
pic_top_blocks,period_ns,9.0909
pic_top_blocks,power_mw,319.731
pic_top_blocks,setup_slack_ns,0.559444
pic_top_blocks,synth_cells,15029
pic_top_blocks,timed_endpoints,26070
pic_top_blocks,wire_length_um,1.74152e+06
pic_top_dump,bench_cycles,21324
pic_top_dump,bench_passthrough_cycles,3
pic_top_dump,bench_pixels_per_cycle,32
pic_top_dump,cell_area_um2,287457
pic_top_dump,core_area_um2,5.25294e+06
pic_top_dump,die_area_um2,5.581e+06
pic_top_dump,die_aspect,3.50002
pic_top_dump,excepted_endpoints,0
pic_top_dump,exceptions,2
pic_top_dump,hold_slack_ns,0.160505
pic_top_dump,period_ns,9.0909
pic_top_dump,power_mw,319.067
pic_top_dump,setup_slack_ns,0.559444
pic_top_dump,synth_cells,14983
pic_top_dump,timed_endpoints,26070
pic_top_dump,wire_length_um,1.74152e+06
pic_top_eco,bench_cycles,21324
pic_top_eco,bench_passthrough_cycles,3
pic_top_eco,bench_pixels_per_cycle,32
pic_top_eco,cell_area_um2,265273
pic_top_eco,core_area_um2,5.25294e+06
pic_top_eco,die_area_um2,5.581e+06
pic_top_eco,die_aspect,3.50002
pic_top_eco,excepted_endpoints,0
pic_top_eco,exceptions,2
pic_top_eco,hold_slack_ns,0.156978
pic_top_eco,period_ns,9.0909
pic_top_eco,power_mw,318.695
pic_top_eco,setup_slack_ns,0.309673
pic_top_eco,synth_cells,14619
pic_top_eco,timed_endpoints,25802
pic_top_eco,wire_length_um,1.69471e+06
pic_top_fix,bench_cycles,21324
pic_top_fix,bench_passthrough_cycles,3
pic_top_fix,bench_pixels_per_cycle,32
pic_top_fix,cell_area_um2,270626
pic_top_fix,core_area_um2,5.25294e+06
pic_top_fix,die_area_um2,5.581e+06
pic_top_fix,die_aspect,3.50002
pic_top_fix,eco_changed_instances,951
pic_top_fix,eco_changed_pct,4.27377
pic_top_fix,excepted_endpoints,0
pic_top_fix,exceptions,2
pic_top_fix,hold_slack_ns,0.133412
pic_top_fix,period_ns,9.0909
pic_top_fix,power_mw,319.199
pic_top_fix,setup_slack_ns,0.094555
pic_top_fix,synth_cells,15059
pic_top_fix,timed_endpoints,25866
pic_top_fix,wire_length_um,1.74603e+06
pic_top_mark,bench_cycles,21324
pic_top_mark,bench_passthrough_cycles,3
pic_top_mark,bench_pixels_per_cycle,32
pic_top_mark,cell_area_um2,287457
pic_top_mark,core_area_um2,5.25294e+06
pic_top_mark,die_area_um2,5.581e+06
pic_top_mark,die_aspect,3.50002
pic_top_mark,excepted_endpoints,0
pic_top_mark,exceptions,2
pic_top_mark,hold_slack_ns,0.160505
pic_top_mark,period_ns,9.0909
pic_top_mark,power_mw,319.45
pic_top_mark,setup_slack_ns,0.559444
pic_top_mark,synth_cells,14969
pic_top_mark,timed_endpoints,26070
pic_top_mark,wire_length_um,1.74152e+06
pic_top_step,bench_cycles,21324
pic_top_step,bench_passthrough_cycles,3
pic_top_step,bench_pixels_per_cycle,32
pic_top_step,cell_area_um2,287457
pic_top_step,core_area_um2,5.25294e+06
pic_top_step,die_area_um2,5.581e+06
pic_top_step,die_aspect,3.50002
pic_top_step,excepted_endpoints,0
pic_top_step,exceptions,2
pic_top_step,hold_slack_ns,0.135983
pic_top_step,period_ns,9.0909
pic_top_step,power_mw,317.707
pic_top_step,setup_slack_ns,0.559444
pic_top_step,synth_cells,15055
pic_top_step,timed_endpoints,26070
pic_top_step,wire_length_um,1.74152e+06
pic_top_v2,bench_cycles,21324
pic_top_v2,bench_passthrough_cycles,3
pic_top_v2,bench_pixels_per_cycle,32
pic_top_v2,cell_area_um2,287457
pic_top_v2,core_area_um2,5.25294e+06
pic_top_v2,die_area_um2,5.581e+06
pic_top_v2,die_aspect,3.50002
pic_top_v2,excepted_endpoints,0
pic_top_v2,exceptions,2
pic_top_v2,hold_slack_ns,0.160752
pic_top_v2,period_ns,9.0909
pic_top_v2,power_mw,319.06
pic_top_v2,setup_slack_ns,0.558057
pic_top_v2,synth_cells,15033
pic_top_v2,timed_endpoints,26054
pic_top_v2,wire_length_um,1.73844e+06
