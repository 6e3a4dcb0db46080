include = "signoff/dq_quant.limits.toml"
# gate-level runs and the decks on 45,000 cells outlast the default time-outs
patience = 3
design = "design.json"

# the final engine's views; early runs in CI pass those of the placed engine
[vars]
engine_views = "build/dq_engine/views"

[files]
synth = "build/dq_quant/synth.v"
odb = "build/dq_quant/final.odb"
gds = "build/dq_quant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dq_quant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dq_quant_shift.sdc"]

# Scan pins and shift mode are the implementation's (Timing constraints, Scan pins).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# The clock-gate rules bind into the gate cells, which the main bench may not do
# because it also runs on the netlists, so they run as a bench of their own on
# the RTL, with the main bench's runs.
[[extra_bench]]
top = "dq_quant_tb"
files = ["tb/dq_quant_tb.sv", "tb/dq_gate_checks.sv"]
plusargs = ["+test=workload", "+test=idle", "+test=one_engine", "+test=reset_core", "+test=reset_cfg", "+test=config",
            "+test=context", "+test=corners", "+test=groups +seed=3", "+test=protocol", "+test=ties"]

[power]
workload = "test=workload"
# Each engine draws its own full-load power, ring macros included, from its
# sign-off run R35 (power_mw 14.673).
macro_mw.dq_engine = 14.673

# memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# hardened engine, from its own build
[[macro]]
name = "dq_engine"
lef = "$engine_views/dq_engine.lef"
gds = "build/dq_engine/final.gds"
lib = { slow = "$engine_views/dq_engine_slow.lib", typical = "$engine_views/dq_engine_typical.lib", fast = "$engine_views/dq_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties the scan outputs low"

# unused configuration bits
[[allow]]
what = "constant_output"
names = ["cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[24]",
         "cfg_rdata[25]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "only ID has read bits above 15, and these are the zeros of its fixed 0x4451 in bits 31:16, so they read 0 at every address (Adularia-DQ interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
         "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register has a bit above 15, and bits not listed ignore writes (Adularia-DQ interface specification, Registers)"

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "four-phase request from the clk_cfg host into u_config.u_request_sync on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ack"]
reason = "core acknowledge back through u_config.u_ack_sync on clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["cfg_we", "cfg_addr", "cfg_wdata"]
reason = "the host holds write enable, address and data until cfg_ack, and the capture gate opens only after the synchronized request"

# The host, outside the netlist, qualifies the read data by cfg_ack, so no structure here can show it.
# Synthesis names the read_data flops after the port they drive, and merges the
# bits that only ID sets into u_config.cfg_rdata[26].
[[crossing]]
scheme = "other"
from = ["u_config.cfg_rdata"]
to = ["cfg_rdata"]
reason = "read data is loaded four core cycles before the acknowledge rises and held until cfg_req falls, and the host samples it only with cfg_ack high"

# No mode is named: once the scan flops are in, every scan enable is held at 1 in shift
# mode, which is then not searched, so an entry of that mode alone would match nothing.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous assertion into two flops, released through two plain flops on the same clock"
