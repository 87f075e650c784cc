name,figure,value
umbrine_rce,bench_cycles,10911
umbrine_rce,bench_latency_cycles,10911
umbrine_rce,bench_overlap_end_ns,7421
umbrine_rce,bench_overlap_start_ns,6510
umbrine_rce,cell_area_um2,16462.8
umbrine_rce,core_area_um2,50681.3
umbrine_rce,die_area_um2,51312.9
umbrine_rce,excepted_endpoints,0
umbrine_rce,exceptions,5
umbrine_rce,hold_slack_ns,0.008051
umbrine_rce,period_ns,0.8889
umbrine_rce,power_mw,83.0201
umbrine_rce,setup_slack_ns,0.002828
umbrine_rce,synth_cells,114361
umbrine_rce,timed_endpoints,78469
umbrine_rce,wire_length_um,878618
umbrine_rce_eco1,bench_cycles,10911
umbrine_rce_eco1,bench_latency_cycles,10911
umbrine_rce_eco1,bench_overlap_end_ns,7421
umbrine_rce_eco1,bench_overlap_start_ns,6510
umbrine_rce_eco1,cell_area_um2,16493.7
umbrine_rce_eco1,core_area_um2,50681.3
umbrine_rce_eco1,die_area_um2,51312.9
umbrine_rce_eco1,excepted_endpoints,0
umbrine_rce_eco1,exceptions,5
umbrine_rce_eco1,hold_slack_ns,0.012041
umbrine_rce_eco1,period_ns,0.8889
umbrine_rce_eco1,power_mw,83.4303
umbrine_rce_eco1,setup_slack_ns,0.008794
umbrine_rce_eco1,synth_cells,114769
umbrine_rce_eco1,timed_endpoints,78452
umbrine_rce_eco1,wire_length_um,853237
umbrine_rce_eco2,bench_cycles,10911
umbrine_rce_eco2,bench_latency_cycles,10911
umbrine_rce_eco2,bench_overlap_end_ns,7421
umbrine_rce_eco2,bench_overlap_start_ns,6510
umbrine_rce_eco2,cell_area_um2,16462.8
umbrine_rce_eco2,core_area_um2,50681.3
umbrine_rce_eco2,die_area_um2,51312.9
umbrine_rce_eco2,excepted_endpoints,0
umbrine_rce_eco2,exceptions,5
umbrine_rce_eco2,hold_slack_ns,0.008051
umbrine_rce_eco2,period_ns,0.8889
umbrine_rce_eco2,power_mw,83.0204
umbrine_rce_eco2,setup_slack_ns,0.002855
umbrine_rce_eco2,synth_cells,114307
umbrine_rce_eco2,timed_endpoints,78469
umbrine_rce_eco2,wire_length_um,878662
