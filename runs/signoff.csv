name,figure,value
engine,bench_idle_end_ns,2191.12
engine,bench_idle_start_ns,779.619
engine,bench_load_end_ns,6426.09
engine,bench_load_start_ns,2662.09
engine,bench_unicast_packets_per_cycle,1.387
engine,bench_worst_latency_cycles,15
engine,cell_area_um2,8380.12
engine,core_area_um2,89966.3
engine,die_area_um2,89966.3
engine,excepted_endpoints,1606
engine,exceptions,9
engine,hold_slack_ns,0.009432
engine,max_delays_ns,12.823
engine,period_ns,0.941
engine,power_mw,138.067
engine,setup_slack_ns,0.030132
engine,synth_cells,42914
engine,timed_endpoints,56056
engine,wire_length_um,689497
partition,bench_idle_end_ns,2191.12
partition,bench_idle_start_ns,779.619
partition,bench_load_end_ns,6426.09
partition,bench_load_start_ns,2662.09
partition,bench_unicast_packets_per_cycle,1.387
partition,bench_worst_latency_cycles,15
partition,cell_area_um2,5426.17
partition,core_area_um2,15844.6
partition,die_area_um2,15844.6
partition,excepted_endpoints,0
partition,exceptions,4
partition,hold_slack_ns,0.002424
partition,period_ns,0.941
partition,power_mw,25.0149
partition,setup_slack_ns,0.043726
partition,synth_cells,30320
partition,timed_endpoints,31176
partition,wire_length_um,304989
