name,figure,value
jerez_chn,bench_cycles_per_sample,20
jerez_chn,bench_stream_from_ns,2.0396e+06
jerez_chn,bench_stream_to_ns,2.23144e+06
jerez_chn,cell_area_um2,2.37487e+06
jerez_chn,core_area_um2,4.87236e+06
jerez_chn,die_area_um2,5.14676e+06
jerez_chn,excepted_endpoints,32472
jerez_chn,exceptions,12
jerez_chn,hold_slack_ns,0.091818
jerez_chn,max_delays_ns,58
jerez_chn,multicycles,3
jerez_chn,period_ns,8
jerez_chn,power_mw,157.148
jerez_chn,setup_slack_ns,1.21053
jerez_chn,synth_cells,109495
jerez_chn,timed_endpoints,100720
jerez_chn,wire_length_um,6.84986e+06
jerez_chn_filled,bench_cycles_per_sample,20
jerez_chn_filled,bench_stream_from_ns,2.0396e+06
jerez_chn_filled,bench_stream_to_ns,2.23144e+06
jerez_chn_filled,cell_area_um2,2.36791e+06
jerez_chn_filled,core_area_um2,4.87236e+06
jerez_chn_filled,die_area_um2,5.14676e+06
jerez_chn_filled,excepted_endpoints,32570
jerez_chn_filled,exceptions,12
jerez_chn_filled,hold_slack_ns,0.105553
jerez_chn_filled,max_delays_ns,58
jerez_chn_filled,multicycles,3
jerez_chn_filled,period_ns,8
jerez_chn_filled,power_mw,156.207
jerez_chn_filled,setup_slack_ns,1.00812
jerez_chn_filled,synth_cells,109409
jerez_chn_filled,timed_endpoints,100758
jerez_chn_filled,wire_length_um,6.81932e+06
jerez_chn_l6,bench_cycles_per_sample,20
jerez_chn_l6,bench_stream_from_ns,1.5872e+06
jerez_chn_l6,bench_stream_to_ns,1.77904e+06
jerez_chn_l6,cell_area_um2,2.05404e+06
jerez_chn_l6,core_area_um2,4.25329e+06
jerez_chn_l6,die_area_um2,4.50996e+06
jerez_chn_l6,excepted_endpoints,28264
jerez_chn_l6,exceptions,12
jerez_chn_l6,hold_slack_ns,0.104395
jerez_chn_l6,max_delays_ns,58
jerez_chn_l6,multicycles,3
jerez_chn_l6,period_ns,8
jerez_chn_l6,power_mw,128.883
jerez_chn_l6,setup_slack_ns,1.10501
jerez_chn_l6,synth_cells,94902
jerez_chn_l6,timed_endpoints,87338
jerez_chn_l6,wire_length_um,5.66429e+06
jerez_chn_l6_filled,bench_cycles_per_sample,20
jerez_chn_l6_filled,bench_stream_from_ns,1.5872e+06
jerez_chn_l6_filled,bench_stream_to_ns,1.77904e+06
jerez_chn_l6_filled,cell_area_um2,2.06136e+06
jerez_chn_l6_filled,core_area_um2,4.25329e+06
jerez_chn_l6_filled,die_area_um2,4.50996e+06
jerez_chn_l6_filled,excepted_endpoints,28358
jerez_chn_l6_filled,exceptions,12
jerez_chn_l6_filled,hold_slack_ns,0.088575
jerez_chn_l6_filled,max_delays_ns,58
jerez_chn_l6_filled,multicycles,3
jerez_chn_l6_filled,period_ns,8
jerez_chn_l6_filled,power_mw,129.674
jerez_chn_l6_filled,setup_slack_ns,1.13152
jerez_chn_l6_filled,synth_cells,94583
jerez_chn_l6_filled,timed_endpoints,87374
jerez_chn_l6_filled,wire_length_um,5.67692e+06
jerez_chn_l6_rev02,bench_cycles_per_sample,20
jerez_chn_l6_rev02,bench_stream_from_ns,1.5872e+06
jerez_chn_l6_rev02,bench_stream_to_ns,1.77904e+06
jerez_chn_l6_rev02,cell_area_um2,2.05404e+06
jerez_chn_l6_rev02,core_area_um2,4.25329e+06
jerez_chn_l6_rev02,die_area_um2,4.50996e+06
jerez_chn_l6_rev02,excepted_endpoints,28280
jerez_chn_l6_rev02,exceptions,12
jerez_chn_l6_rev02,hold_slack_ns,0.104395
jerez_chn_l6_rev02,max_delays_ns,58
jerez_chn_l6_rev02,multicycles,3
jerez_chn_l6_rev02,period_ns,8
jerez_chn_l6_rev02,power_mw,128.915
jerez_chn_l6_rev02,setup_slack_ns,1.10502
jerez_chn_l6_rev02,synth_cells,94777
jerez_chn_l6_rev02,timed_endpoints,87362
jerez_chn_l6_rev02,wire_length_um,5.67101e+06
jerez_chn_rev02,bench_cycles_per_sample,20
jerez_chn_rev02,bench_stream_from_ns,2.0396e+06
jerez_chn_rev02,bench_stream_to_ns,2.23144e+06
jerez_chn_rev02,cell_area_um2,2.37487e+06
jerez_chn_rev02,core_area_um2,4.87236e+06
jerez_chn_rev02,die_area_um2,5.14676e+06
jerez_chn_rev02,excepted_endpoints,32488
jerez_chn_rev02,exceptions,12
jerez_chn_rev02,hold_slack_ns,0.091794
jerez_chn_rev02,max_delays_ns,58
jerez_chn_rev02,multicycles,3
jerez_chn_rev02,period_ns,8
jerez_chn_rev02,power_mw,157.185
jerez_chn_rev02,setup_slack_ns,1.21054
jerez_chn_rev02,synth_cells,109556
jerez_chn_rev02,timed_endpoints,100744
jerez_chn_rev02,wire_length_um,6.85973e+06
