name,figure,value
partition,bench_idle_end_ns,2191.12
partition,bench_idle_start_ns,779.619
partition,bench_load_end_ns,6426.09
partition,bench_load_start_ns,2662.09
partition,bench_unicast_packets_per_cycle,1.387
partition,bench_worst_latency_cycles,15
partition,cell_area_um2,5575.99
partition,core_area_um2,15844.6
partition,die_area_um2,15844.6
partition,excepted_endpoints,0
partition,exceptions,4
partition,hold_slack_ns,0.005177
partition,period_ns,0.941
partition,power_mw,24.5846
partition,setup_slack_ns,0.058945
partition,synth_cells,30333
partition,timed_endpoints,31176
partition,wire_length_um,310567
