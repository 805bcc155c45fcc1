name,figure,value
pa_lane,bench_cycles_per_word,1.9297
pa_lane,cell_area_um2,2145.84
pa_lane,core_area_um2,3602.78
pa_lane,die_area_um2,3875.01
pa_lane,excepted_endpoints,710
pa_lane,exceptions,22
pa_lane,hold_slack_ns,0.009545
pa_lane,max_delays_ns,2.60404
pa_lane,period_ns,0.88889
pa_lane,power_mw,5.28082
pa_lane,setup_slack_ns,0.206201
pa_lane,synth_cells,12627
pa_lane,timed_endpoints,12876
pa_lane,wire_length_um,57994.6
pa_lane_3_0,bench_cycles_per_word,1.9297
pa_lane_3_0,cell_area_um2,2134.6
pa_lane_3_0,core_area_um2,3569.42
pa_lane_3_0,die_area_um2,3875.01
pa_lane_3_0,excepted_endpoints,710
pa_lane_3_0,exceptions,22
pa_lane_3_0,hold_slack_ns,0.008615
pa_lane_3_0,max_delays_ns,2.60404
pa_lane_3_0,period_ns,0.88889
pa_lane_3_0,power_mw,5.28254
pa_lane_3_0,setup_slack_ns,0.20328
pa_lane_3_0,synth_cells,12404
pa_lane_3_0,timed_endpoints,12888
pa_lane_3_0,wire_length_um,59431.8
pa_lane_3_1,bench_cycles_per_word,1.9297
pa_lane_3_1,cell_area_um2,2146.51
pa_lane_3_1,core_area_um2,3569.42
pa_lane_3_1,die_area_um2,3875.01
pa_lane_3_1,excepted_endpoints,710
pa_lane_3_1,exceptions,22
pa_lane_3_1,hold_slack_ns,0.00846
pa_lane_3_1,max_delays_ns,2.60404
pa_lane_3_1,period_ns,0.88889
pa_lane_3_1,power_mw,5.27111
pa_lane_3_1,setup_slack_ns,0.196881
pa_lane_3_1,synth_cells,12384
pa_lane_3_1,timed_endpoints,12900
pa_lane_3_1,wire_length_um,60630.6
pa_lane_3_2,bench_cycles_per_word,1.9297
pa_lane_3_2,cell_area_um2,2146.51
pa_lane_3_2,core_area_um2,3569.42
pa_lane_3_2,die_area_um2,3875.01
pa_lane_3_2,excepted_endpoints,710
pa_lane_3_2,exceptions,22
pa_lane_3_2,hold_slack_ns,0.00846
pa_lane_3_2,max_delays_ns,2.60404
pa_lane_3_2,period_ns,0.88889
pa_lane_3_2,power_mw,5.27111
pa_lane_3_2,setup_slack_ns,0.196881
pa_lane_3_2,synth_cells,12384
pa_lane_3_2,timed_endpoints,12900
pa_lane_3_2,wire_length_um,60630.6
pa_lane_3_3,bench_cycles_per_word,1.9297
pa_lane_3_3,cell_area_um2,2146.51
pa_lane_3_3,core_area_um2,3569.42
pa_lane_3_3,die_area_um2,3875.01
pa_lane_3_3,excepted_endpoints,710
pa_lane_3_3,exceptions,22
pa_lane_3_3,hold_slack_ns,0.00846
pa_lane_3_3,max_delays_ns,2.60404
pa_lane_3_3,period_ns,0.88889
pa_lane_3_3,power_mw,5.27111
pa_lane_3_3,setup_slack_ns,0.196881
pa_lane_3_3,synth_cells,12384
pa_lane_3_3,timed_endpoints,12900
pa_lane_3_3,wire_length_um,60630.6
totana_pa,bench_cycles_per_word,1.9297
totana_pa,cell_area_um2,4509.2
totana_pa,core_area_um2,56797.6
totana_pa,die_area_um2,58153.9
totana_pa,excepted_endpoints,856
totana_pa,exceptions,12
totana_pa,hold_slack_ns,0.006903
totana_pa,max_delays_ns,2.60404
totana_pa,period_ns,0.88889
totana_pa,power_mw,97.0708
totana_pa,setup_slack_ns,0.029657
totana_pa,synth_cells,21301
totana_pa,timed_endpoints,23567
totana_pa,wire_length_um,242835
totana_pa_1_2,bench_cycles_per_word,1.9297
totana_pa_1_2,cell_area_um2,4617.95
totana_pa_1_2,core_area_um2,56797.6
totana_pa_1_2,die_area_um2,58153.9
totana_pa_1_2,excepted_endpoints,856
totana_pa_1_2,exceptions,12
totana_pa_1_2,hold_slack_ns,0.006901
totana_pa_1_2,max_delays_ns,2.60404
totana_pa_1_2,period_ns,0.88889
totana_pa_1_2,power_mw,97.483
totana_pa_1_2,setup_slack_ns,0.025546
totana_pa_1_2,synth_cells,21824
totana_pa_1_2,timed_endpoints,23919
totana_pa_1_2,wire_length_um,269456
totana_pa_2_0,bench_cycles_per_word,1.9297
totana_pa_2_0,cell_area_um2,4050.64
totana_pa_2_0,core_area_um2,56797.6
totana_pa_2_0,die_area_um2,58153.9
totana_pa_2_0,excepted_endpoints,856
totana_pa_2_0,exceptions,12
totana_pa_2_0,hold_slack_ns,0.009253
totana_pa_2_0,max_delays_ns,2.60404
totana_pa_2_0,own_power_mw,15.594
totana_pa_2_0,period_ns,0.88889
totana_pa_2_0,power_mw,95.606
totana_pa_2_0,setup_slack_ns,0.041112
totana_pa_2_0,synth_cells,21824
totana_pa_2_0,timed_endpoints,23919
totana_pa_2_0,wire_length_um,237943
totana_pa_3_0,bench_cycles_per_word,1.9297
totana_pa_3_0,cell_area_um2,4751.87
totana_pa_3_0,core_area_um2,56797.6
totana_pa_3_0,die_area_um2,58153.9
totana_pa_3_0,excepted_endpoints,856
totana_pa_3_0,exceptions,10
totana_pa_3_0,hold_slack_ns,0.008792
totana_pa_3_0,max_delays_ns,2.60404
totana_pa_3_0,period_ns,0.88889
totana_pa_3_0,power_mw,98.2154
totana_pa_3_0,setup_slack_ns,0.021145
totana_pa_3_0,synth_cells,25902
totana_pa_3_0,timed_endpoints,27423
totana_pa_3_0,wire_length_um,262000
totana_pa_3_1,bench_cycles_per_word,1.9297
totana_pa_3_1,cell_area_um2,4860.35
totana_pa_3_1,core_area_um2,56797.6
totana_pa_3_1,die_area_um2,58153.9
totana_pa_3_1,excepted_endpoints,856
totana_pa_3_1,exceptions,10
totana_pa_3_1,hold_slack_ns,0.009334
totana_pa_3_1,max_delays_ns,2.60404
totana_pa_3_1,period_ns,0.88889
totana_pa_3_1,power_mw,97.9672
totana_pa_3_1,setup_slack_ns,0.034743
totana_pa_3_1,synth_cells,27162
totana_pa_3_1,timed_endpoints,27855
totana_pa_3_1,wire_length_um,258768
totana_pa_3_2,bench_cycles_per_word,1.9297
totana_pa_3_2,cell_area_um2,4806.92
totana_pa_3_2,core_area_um2,56797.6
totana_pa_3_2,die_area_um2,58153.9
totana_pa_3_2,excepted_endpoints,856
totana_pa_3_2,exceptions,10
totana_pa_3_2,hold_slack_ns,0.008139
totana_pa_3_2,max_delays_ns,2.60404
totana_pa_3_2,period_ns,0.88889
totana_pa_3_2,power_mw,97.9339
totana_pa_3_2,setup_slack_ns,0.028409
totana_pa_3_2,synth_cells,27044
totana_pa_3_2,timed_endpoints,27423
totana_pa_3_2,wire_length_um,265525
totana_pa_3_3,bench_cycles_per_word,1.9297
totana_pa_3_3,cell_area_um2,5083.52
totana_pa_3_3,core_area_um2,56797.6
totana_pa_3_3,die_area_um2,58153.9
totana_pa_3_3,excepted_endpoints,856
totana_pa_3_3,exceptions,10
totana_pa_3_3,hold_slack_ns,0.009668
totana_pa_3_3,max_delays_ns,2.60404
totana_pa_3_3,period_ns,0.88889
totana_pa_3_3,power_mw,98.7357
totana_pa_3_3,setup_slack_ns,0.020634
totana_pa_3_3,synth_cells,28774
totana_pa_3_3,timed_endpoints,28367
totana_pa_3_3,wire_length_um,275704
totana_pa_eco,bench_cycles_per_word,1.9297
totana_pa_eco,cell_area_um2,4599.87
totana_pa_eco,core_area_um2,56797.6
totana_pa_eco,die_area_um2,58153.9
totana_pa_eco,excepted_endpoints,856
totana_pa_eco,exceptions,12
totana_pa_eco,hold_slack_ns,0.006906
totana_pa_eco,max_delays_ns,2.60404
totana_pa_eco,period_ns,0.88889
totana_pa_eco,power_mw,97.4093
totana_pa_eco,setup_slack_ns,0.029833
totana_pa_eco,synth_cells,21714
totana_pa_eco,timed_endpoints,23615
totana_pa_eco,wire_length_um,265371
