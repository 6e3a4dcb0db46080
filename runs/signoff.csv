name,figure,value
dq_engine,bench_busy_end_ns,5316.11
dq_engine,bench_busy_start_ns,2672.46
dq_engine,bench_idle_end_ns,6475.72
dq_engine,bench_idle_start_ns,4006.12
dq_engine,bench_latency_max,72
dq_engine,bench_latency_min,72
dq_engine,bench_sustained_gcps,3.1645
dq_engine,bench_throughput_gcps,3.4014
dq_engine,cell_area_um2,5649.9
dq_engine,core_area_um2,9889.44
dq_engine,die_area_um2,10189.7
dq_engine,excepted_endpoints,0
dq_engine,exceptions,2
dq_engine,hold_slack_ns,0.005051
dq_engine,period_ns,1.176
dq_engine,power_mw,15.4269
dq_engine,setup_slack_ns,0.013078
dq_engine,synth_cells,33968
dq_engine,timed_endpoints,19406
dq_engine,wire_length_um,220986
