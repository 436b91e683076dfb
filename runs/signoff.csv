name,figure,value
bi_flow_checker,bench_cycles,7063
bi_flow_checker,bench_headers_per_cycle,4
bi_flow_checker,bench_traffic_end_ns,3254
bi_flow_checker,bench_traffic_start_ns,254
bi_flow_checker,bench_verdict_latency_cycles,7
bi_flow_checker,cell_area_um2,10886.8
bi_flow_checker,core_area_um2,23667.9
bi_flow_checker,die_area_um2,24351
bi_flow_checker,excepted_endpoints,28510
bi_flow_checker,exceptions,11
bi_flow_checker,hold_slack_ns,0.006977
bi_flow_checker,max_delays_ns,11
bi_flow_checker,period_ns,1
bi_flow_checker,power_mw,108.806
bi_flow_checker,setup_slack_ns,0.070925
bi_flow_checker,synth_cells,63182
bi_flow_checker,timed_endpoints,71058
bi_flow_checker,wire_length_um,517715
