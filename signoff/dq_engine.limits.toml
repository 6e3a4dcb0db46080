# dq_engine: one trellis engine, hardened once and placed four times
kind = "block"
kit = "asap7"
# planned size from the first synthesis at 24 context classes, the smallest accepted
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]
