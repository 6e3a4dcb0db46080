include = "signoff/dq_engine.limits.toml"
# gate-level runs and the decks on 45,000 cells outlast the default time-outs
patience = 3
design = "designs/dq_engine.json"

[files]
synth = "build/dq_engine/synth.v"
odb = "build/dq_engine/final.odb"
gds = "build/dq_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dq_engine_shift.sdc"]

# Port budgets at the engine's pins (Timing constraints, Engine budgets)
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "lvl_*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
workload = "test=workload"

# survivor ring
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the top's context buffers, which the bench simulates around the engine
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties the scan outputs low"

# inputs that the engine never reads
[[allow]]
what = "unread_input"
names = ["coef_size[0]", "coef_size[1]"]
reason = "only coef_size >> 2 selects the region (specification, Arithmetic)"

[[allow]]
what = "unread_input"
names = ["tbl_data[7]", "tbl_data[15]", "tbl_data[23]", "tbl_data[31]", "tbl_data[39]", "tbl_data[47]", "tbl_data[55]", "tbl_data[63]"]
reason = "every bin cost is at most 112, so bit 7 of each table byte is always 0 and the rate table stores seven bits (specification, Arithmetic)"
