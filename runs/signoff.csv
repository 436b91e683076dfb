name,figure,value
bi_flow_checker,bench_cycles,7063
bi_flow_checker,bench_headers_per_cycle,4
bi_flow_checker,bench_traffic_end_ns,3254
bi_flow_checker,bench_traffic_start_ns,254
bi_flow_checker,bench_verdict_latency_cycles,7
bi_flow_checker,cell_area_um2,10840
bi_flow_checker,core_area_um2,23667.9
bi_flow_checker,die_area_um2,24351
bi_flow_checker,excepted_endpoints,28934
bi_flow_checker,exceptions,11
bi_flow_checker,hold_slack_ns,0.002043
bi_flow_checker,max_delays_ns,11
bi_flow_checker,period_ns,1
bi_flow_checker,power_mw,104.636
bi_flow_checker,setup_slack_ns,0.075696
bi_flow_checker,synth_cells,60798
bi_flow_checker,timed_endpoints,71571
bi_flow_checker,wire_length_um,535596
bi_flow_checker_compact,bench_cycles,7063
bi_flow_checker_compact,bench_headers_per_cycle,4
bi_flow_checker_compact,bench_traffic_end_ns,3254
bi_flow_checker_compact,bench_traffic_start_ns,254
bi_flow_checker_compact,bench_verdict_latency_cycles,7
bi_flow_checker_compact,cell_area_um2,10971.3
bi_flow_checker_compact,core_area_um2,19222
bi_flow_checker_compact,die_area_um2,19837.7
bi_flow_checker_compact,excepted_endpoints,28990
bi_flow_checker_compact,exceptions,11
bi_flow_checker_compact,hold_slack_ns,0.007852
bi_flow_checker_compact,max_delays_ns,11
bi_flow_checker_compact,period_ns,1
bi_flow_checker_compact,power_mw,104.337
bi_flow_checker_compact,setup_slack_ns,0.043615
bi_flow_checker_compact,synth_cells,60798
bi_flow_checker_compact,timed_endpoints,71655
bi_flow_checker_compact,wire_length_um,486580
bi_flow_checker_compact_eco,bench_cycles,7063
bi_flow_checker_compact_eco,bench_headers_per_cycle,4
bi_flow_checker_compact_eco,bench_traffic_end_ns,3254
bi_flow_checker_compact_eco,bench_traffic_start_ns,254
bi_flow_checker_compact_eco,bench_verdict_latency_cycles,7
bi_flow_checker_compact_eco,cell_area_um2,10985.2
bi_flow_checker_compact_eco,core_area_um2,19222
bi_flow_checker_compact_eco,die_area_um2,19837.7
bi_flow_checker_compact_eco,excepted_endpoints,29004
bi_flow_checker_compact_eco,exceptions,11
bi_flow_checker_compact_eco,hold_slack_ns,0.007848
bi_flow_checker_compact_eco,max_delays_ns,11
bi_flow_checker_compact_eco,period_ns,1
bi_flow_checker_compact_eco,power_mw,104.358
bi_flow_checker_compact_eco,setup_slack_ns,0.043526
bi_flow_checker_compact_eco,synth_cells,60730
bi_flow_checker_compact_eco,timed_endpoints,71670
bi_flow_checker_compact_eco,wire_length_um,490117
bi_flow_checker_compact_metal_eco,bench_cycles,7063
bi_flow_checker_compact_metal_eco,bench_headers_per_cycle,4
bi_flow_checker_compact_metal_eco,bench_traffic_end_ns,3254
bi_flow_checker_compact_metal_eco,bench_traffic_start_ns,254
bi_flow_checker_compact_metal_eco,bench_verdict_latency_cycles,7
bi_flow_checker_compact_metal_eco,cell_area_um2,10971.3
bi_flow_checker_compact_metal_eco,core_area_um2,19222
bi_flow_checker_compact_metal_eco,die_area_um2,19837.7
bi_flow_checker_compact_metal_eco,excepted_endpoints,28998
bi_flow_checker_compact_metal_eco,exceptions,11
bi_flow_checker_compact_metal_eco,hold_slack_ns,0.007592
bi_flow_checker_compact_metal_eco,max_delays_ns,11
bi_flow_checker_compact_metal_eco,period_ns,1
bi_flow_checker_compact_metal_eco,power_mw,104.355
bi_flow_checker_compact_metal_eco,setup_slack_ns,0.043464
bi_flow_checker_compact_metal_eco,synth_cells,60730
bi_flow_checker_compact_metal_eco,timed_endpoints,71661
bi_flow_checker_compact_metal_eco,wire_length_um,492363
bi_flow_checker_deep,bench_cycles,7063
bi_flow_checker_deep,bench_headers_per_cycle,4
bi_flow_checker_deep,bench_traffic_end_ns,3254
bi_flow_checker_deep,bench_traffic_start_ns,254
bi_flow_checker_deep,bench_verdict_latency_cycles,7
bi_flow_checker_deep,cell_area_um2,13027.3
bi_flow_checker_deep,core_area_um2,23667.9
bi_flow_checker_deep,die_area_um2,24351
bi_flow_checker_deep,excepted_endpoints,33454
bi_flow_checker_deep,exceptions,11
bi_flow_checker_deep,hold_slack_ns,0.008935
bi_flow_checker_deep,max_delays_ns,11
bi_flow_checker_deep,period_ns,1
bi_flow_checker_deep,power_mw,71.7468
bi_flow_checker_deep,setup_slack_ns,0.050124
bi_flow_checker_deep,synth_cells,71333
bi_flow_checker_deep,timed_endpoints,83711
bi_flow_checker_deep,wire_length_um,633356
bi_flow_checker_deep_eco,bench_cycles,7063
bi_flow_checker_deep_eco,bench_headers_per_cycle,4
bi_flow_checker_deep_eco,bench_traffic_end_ns,3254
bi_flow_checker_deep_eco,bench_traffic_start_ns,254
bi_flow_checker_deep_eco,bench_verdict_latency_cycles,7
bi_flow_checker_deep_eco,cell_area_um2,13041.3
bi_flow_checker_deep_eco,core_area_um2,23667.9
bi_flow_checker_deep_eco,die_area_um2,24351
bi_flow_checker_deep_eco,excepted_endpoints,33468
bi_flow_checker_deep_eco,exceptions,11
bi_flow_checker_deep_eco,hold_slack_ns,0.008894
bi_flow_checker_deep_eco,max_delays_ns,11
bi_flow_checker_deep_eco,period_ns,1
bi_flow_checker_deep_eco,power_mw,71.7812
bi_flow_checker_deep_eco,setup_slack_ns,0.049756
bi_flow_checker_deep_eco,synth_cells,71180
bi_flow_checker_deep_eco,timed_endpoints,83726
bi_flow_checker_deep_eco,wire_length_um,642061
bi_flow_checker_deep_metal_eco,bench_cycles,7063
bi_flow_checker_deep_metal_eco,bench_headers_per_cycle,4
bi_flow_checker_deep_metal_eco,bench_traffic_end_ns,3254
bi_flow_checker_deep_metal_eco,bench_traffic_start_ns,254
bi_flow_checker_deep_metal_eco,bench_verdict_latency_cycles,7
bi_flow_checker_deep_metal_eco,cell_area_um2,13027.3
bi_flow_checker_deep_metal_eco,core_area_um2,23667.9
bi_flow_checker_deep_metal_eco,die_area_um2,24351
bi_flow_checker_deep_metal_eco,excepted_endpoints,33462
bi_flow_checker_deep_metal_eco,exceptions,11
bi_flow_checker_deep_metal_eco,hold_slack_ns,0.009075
bi_flow_checker_deep_metal_eco,max_delays_ns,11
bi_flow_checker_deep_metal_eco,period_ns,1
bi_flow_checker_deep_metal_eco,power_mw,71.7681
bi_flow_checker_deep_metal_eco,setup_slack_ns,0.050095
bi_flow_checker_deep_metal_eco,synth_cells,71180
bi_flow_checker_deep_metal_eco,timed_endpoints,83717
bi_flow_checker_deep_metal_eco,wire_length_um,640881
bi_flow_checker_eco,bench_cycles,7063
bi_flow_checker_eco,bench_headers_per_cycle,4
bi_flow_checker_eco,bench_traffic_end_ns,3254
bi_flow_checker_eco,bench_traffic_start_ns,254
bi_flow_checker_eco,bench_verdict_latency_cycles,7
bi_flow_checker_eco,cell_area_um2,10854.1
bi_flow_checker_eco,core_area_um2,23667.9
bi_flow_checker_eco,die_area_um2,24351
bi_flow_checker_eco,excepted_endpoints,28948
bi_flow_checker_eco,exceptions,11
bi_flow_checker_eco,hold_slack_ns,0.002269
bi_flow_checker_eco,max_delays_ns,11
bi_flow_checker_eco,period_ns,1
bi_flow_checker_eco,power_mw,104.655
bi_flow_checker_eco,setup_slack_ns,0.075857
bi_flow_checker_eco,synth_cells,60730
bi_flow_checker_eco,timed_endpoints,71586
bi_flow_checker_eco,wire_length_um,539842
bi_flow_checker_fast,bench_cycles,7444
bi_flow_checker_fast,bench_headers_per_cycle,4
bi_flow_checker_fast,bench_traffic_end_ns,2984
bi_flow_checker_fast,bench_traffic_start_ns,254
bi_flow_checker_fast,bench_verdict_latency_cycles,7
bi_flow_checker_fast,cell_area_um2,10925.8
bi_flow_checker_fast,core_area_um2,19222
bi_flow_checker_fast,die_area_um2,19837.7
bi_flow_checker_fast,excepted_endpoints,29038
bi_flow_checker_fast,exceptions,11
bi_flow_checker_fast,hold_slack_ns,0.010377
bi_flow_checker_fast,max_delays_ns,10.909
bi_flow_checker_fast,period_ns,0.909
bi_flow_checker_fast,power_mw,52.8056
bi_flow_checker_fast,setup_slack_ns,0.039881
bi_flow_checker_fast,synth_cells,60714
bi_flow_checker_fast,timed_endpoints,71727
bi_flow_checker_fast,wire_length_um,475320
bi_flow_checker_fast_eco,bench_cycles,7444
bi_flow_checker_fast_eco,bench_headers_per_cycle,4
bi_flow_checker_fast_eco,bench_traffic_end_ns,2984
bi_flow_checker_fast_eco,bench_traffic_start_ns,254
bi_flow_checker_fast_eco,bench_verdict_latency_cycles,7
bi_flow_checker_fast_eco,cell_area_um2,10937
bi_flow_checker_fast_eco,core_area_um2,19222
bi_flow_checker_fast_eco,die_area_um2,19837.7
bi_flow_checker_fast_eco,excepted_endpoints,29052
bi_flow_checker_fast_eco,exceptions,11
bi_flow_checker_fast_eco,hold_slack_ns,0.010377
bi_flow_checker_fast_eco,max_delays_ns,10.909
bi_flow_checker_fast_eco,period_ns,0.909
bi_flow_checker_fast_eco,power_mw,52.8225
bi_flow_checker_fast_eco,setup_slack_ns,0.041609
bi_flow_checker_fast_eco,synth_cells,60828
bi_flow_checker_fast_eco,timed_endpoints,71742
bi_flow_checker_fast_eco,wire_length_um,478352
bi_flow_checker_fast_metal_eco,bench_cycles,7444
bi_flow_checker_fast_metal_eco,bench_headers_per_cycle,4
bi_flow_checker_fast_metal_eco,bench_traffic_end_ns,2984
bi_flow_checker_fast_metal_eco,bench_traffic_start_ns,254
bi_flow_checker_fast_metal_eco,bench_verdict_latency_cycles,7
bi_flow_checker_fast_metal_eco,cell_area_um2,10925.8
bi_flow_checker_fast_metal_eco,core_area_um2,19222
bi_flow_checker_fast_metal_eco,die_area_um2,19837.7
bi_flow_checker_fast_metal_eco,excepted_endpoints,29046
bi_flow_checker_fast_metal_eco,exceptions,11
bi_flow_checker_fast_metal_eco,hold_slack_ns,0.010377
bi_flow_checker_fast_metal_eco,max_delays_ns,10.909
bi_flow_checker_fast_metal_eco,period_ns,0.909
bi_flow_checker_fast_metal_eco,power_mw,52.8212
bi_flow_checker_fast_metal_eco,setup_slack_ns,0.039992
bi_flow_checker_fast_metal_eco,synth_cells,60828
bi_flow_checker_fast_metal_eco,timed_endpoints,71733
bi_flow_checker_fast_metal_eco,wire_length_um,479808
bi_flow_checker_lowpower,bench_cycles,7063
bi_flow_checker_lowpower,bench_headers_per_cycle,4
bi_flow_checker_lowpower,bench_traffic_end_ns,3254
bi_flow_checker_lowpower,bench_traffic_start_ns,254
bi_flow_checker_lowpower,bench_verdict_latency_cycles,7
bi_flow_checker_lowpower,cell_area_um2,11113.1
bi_flow_checker_lowpower,core_area_um2,19222
bi_flow_checker_lowpower,die_area_um2,19837.7
bi_flow_checker_lowpower,excepted_endpoints,29038
bi_flow_checker_lowpower,exceptions,11
bi_flow_checker_lowpower,hold_slack_ns,0.008125
bi_flow_checker_lowpower,max_delays_ns,11
bi_flow_checker_lowpower,period_ns,1
bi_flow_checker_lowpower,power_mw,51.4066
bi_flow_checker_lowpower,setup_slack_ns,0.064525
bi_flow_checker_lowpower,synth_cells,61505
bi_flow_checker_lowpower,timed_endpoints,71727
bi_flow_checker_lowpower,wire_length_um,479866
bi_flow_checker_lowpower_eco,bench_cycles,7063
bi_flow_checker_lowpower_eco,bench_headers_per_cycle,4
bi_flow_checker_lowpower_eco,bench_traffic_end_ns,3254
bi_flow_checker_lowpower_eco,bench_traffic_start_ns,254
bi_flow_checker_lowpower_eco,bench_verdict_latency_cycles,7
bi_flow_checker_lowpower_eco,cell_area_um2,11125.4
bi_flow_checker_lowpower_eco,core_area_um2,19222
bi_flow_checker_lowpower_eco,die_area_um2,19837.7
bi_flow_checker_lowpower_eco,excepted_endpoints,29052
bi_flow_checker_lowpower_eco,exceptions,11
bi_flow_checker_lowpower_eco,hold_slack_ns,0.008132
bi_flow_checker_lowpower_eco,max_delays_ns,11
bi_flow_checker_lowpower_eco,period_ns,1
bi_flow_checker_lowpower_eco,power_mw,51.4225
bi_flow_checker_lowpower_eco,setup_slack_ns,0.064311
bi_flow_checker_lowpower_eco,synth_cells,61005
bi_flow_checker_lowpower_eco,timed_endpoints,71742
bi_flow_checker_lowpower_eco,wire_length_um,483104
bi_flow_checker_lowpower_metal_eco,bench_cycles,7063
bi_flow_checker_lowpower_metal_eco,bench_headers_per_cycle,4
bi_flow_checker_lowpower_metal_eco,bench_traffic_end_ns,3254
bi_flow_checker_lowpower_metal_eco,bench_traffic_start_ns,254
bi_flow_checker_lowpower_metal_eco,bench_verdict_latency_cycles,7
bi_flow_checker_lowpower_metal_eco,cell_area_um2,11113.1
bi_flow_checker_lowpower_metal_eco,core_area_um2,19222
bi_flow_checker_lowpower_metal_eco,die_area_um2,19837.7
bi_flow_checker_lowpower_metal_eco,excepted_endpoints,29046
bi_flow_checker_lowpower_metal_eco,exceptions,11
bi_flow_checker_lowpower_metal_eco,hold_slack_ns,0.008199
bi_flow_checker_lowpower_metal_eco,max_delays_ns,11
bi_flow_checker_lowpower_metal_eco,period_ns,1
bi_flow_checker_lowpower_metal_eco,power_mw,51.424
bi_flow_checker_lowpower_metal_eco,setup_slack_ns,0.064606
bi_flow_checker_lowpower_metal_eco,synth_cells,61005
bi_flow_checker_lowpower_metal_eco,timed_endpoints,71733
bi_flow_checker_lowpower_metal_eco,wire_length_um,485703
