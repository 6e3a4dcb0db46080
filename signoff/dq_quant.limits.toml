# dq_quant: the quantizer top, with four dq_engine partitions
kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "lvl_*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_throughput_gcps"
min = 3.4

[[goal]]
figure = "bench_sustained_gcps"
min = 3.0

[[goal]]
figure = "bench_max_latency_max"
max = 108

[[goal]]
figure = "latency_spread"
value = "bench_max_latency_max - bench_min_latency_min"
max = 0

# outline at RTL freeze: 53% starting utilization of the whole block in a 1.6:1 core,
# with the west strip of port-buffer rows and the 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 49200
