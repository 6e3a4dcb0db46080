name,figure,value
dq_engine,bench_busy_end_ns,5316.11
dq_engine,bench_busy_start_ns,2672.46
dq_engine,bench_idle_end_ns,6475.72
dq_engine,bench_idle_start_ns,4006.12
dq_engine,bench_latency_max,72
dq_engine,bench_latency_min,72
dq_engine,bench_sustained_gcps,3.1673
dq_engine,bench_throughput_gcps,3.4014
dq_engine,cell_area_um2,5725.64
dq_engine,core_area_um2,9889.44
dq_engine,die_area_um2,10189.7
dq_engine,excepted_endpoints,0
dq_engine,exceptions,2
dq_engine,hold_slack_ns,0.005183
dq_engine,period_ns,1.176
dq_engine,power_mw,14.6731
dq_engine,setup_slack_ns,0.004274
dq_engine,synth_cells,34342
dq_engine,timed_endpoints,19410
dq_engine,wire_length_um,214787
dq_quant,bench_busy_end_ns,5316.11
dq_quant,bench_busy_start_ns,2672.46
dq_quant,bench_idle_end_ns,6475.72
dq_quant,bench_idle_start_ns,4006.12
dq_quant,bench_latency_max,72
dq_quant,bench_latency_min,72
dq_quant,bench_sustained_gcps,3.1673
dq_quant,bench_throughput_gcps,3.4014
dq_quant,cell_area_um2,1750.24
dq_quant,core_area_um2,47178.5
dq_quant,die_area_um2,49123.2
dq_quant,excepted_endpoints,240
dq_quant,exceptions,12
dq_quant,hold_slack_ns,0.00505
dq_quant,latency_spread,0
dq_quant,max_delays_ns,4.852
dq_quant,period_ns,1.176
dq_quant,power_mw,68.5994
dq_quant,setup_slack_ns,0.017304
dq_quant,synth_cells,12481
dq_quant,timed_endpoints,8156
dq_quant,wire_length_um,141988
