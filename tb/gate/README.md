# Gate-level simulation

Two checks run on the netlists written from the final databases of both
levels: a scan shift through every chain, and the idle and one-engine power
ratios from gate-level activity. Both take the databases as make variables, so
they also run on the placed databases before the final ones exist:

    make scan-sim LEVEL=dq_engine
    make scan-sim LEVEL=dq_quant
    make power-ratios ENGINE_DB=build/dq_engine/placed.odb TOP_DB=build/dq_quant/placed.odb

The netlists are written by `write_netlist.tcl` without the tap, filler and
decap cells, which have no signal pin. The cell models are generated from the
typical-corner Liberty by Yosys (`cell_models.py`), and the clock gates use the
project's own model in `tb/cells`.

## Scan shift

`scan_chains.py` walks each chain from its `scan_in` port through the SI and
QN pins, buffers and inverters, into the engine netlists at the top level, and
out to `scan_out`. It reports each chain's length, inversion parity and clock,
and fails on a break, a fork, a loop, a chain that ends on another port or
holds flops of two clocks, and a scan flop that no chain reaches.

`dq_scan_tb.sv` then holds `scan_en` high and shifts a pseudo-random pattern
into every chain, one clock at a time with the other clock stopped. Each bit
must leave `scan_out` exactly the chain's length of edges later, inverted when
the parity is odd, and at least 256 bits are compared per chain. A chain that
holds a flop of the stopped clock cannot pass. The run is two-state, so unknown
values are stood in for by random initial flop values: a chain whose output
depends on a flop that the pattern never reached shows wrong bits.

At the top, chain `4k + n` runs through chain `n` of engine `k`, so its length
is the engine chain's length. The walk and the shift both print every chain's
length, in `build/gatesim/scan/<level>/`.

`make scan-sim-broken` ties one SI pin of the engine low in a copy of its
netlist. Both the walk of the copy and the shift of the copy, checked against
the chains of the intact netlist, must fail.

## Power ratios

The project bench runs `+test=workload`, `+test=idle` and `+test=one_engine`
on the whole gate-level block, the top netlist with the four engine netlists
inside it. The bench cannot be compiled with tracing, since Verilator then
stops with an internal error in the bench's fork, so the netlist is compiled on
its own with tracing (`dq_gate_link.cpp`) and stands in for `dq_quant` under
the bench (`dq_quant_link.sv`). Each run must print `BENCH PASS` at gate level.

The window of each run is taken from what the bench prints
(`bench_window.py`), so every run goes twice, once to find the window and once
to dump it:

| run | window | activity |
|---|---|---|
| `workload` | last lane's first CTU 0 block to first lane's last CTU 0 word | all four lanes take a word every cycle |
| `idle` | `idle_start_ns` to `idle_end_ns` | 2,100 cycles with no coefficient and no level |
| `one_engine` | `busy_start_ns` to `busy_end_ns` | lane 0 busy, lanes 1 to 3 idle |

The dump holds the nets of the netlists. OpenSTA takes activity only from
variables that name pins, so `vcd_pins.py` declares every cell pin on the code
of its net. `power.tcl` then reads the typical-corner Liberty, the netlists, the
parasitics of both levels and the dump, and reports the power of standard cells
and macros (the macros as their Liberty gives). The parasitics are extracted
with the platform's RCX rules once the databases are routed, and estimated from
placement before that. The clocks are propagated once the clock tree is built,
and ideal before.

`power_ratios.py` prints the three powers, split into standard cells and
macros, and both ratios against 15% and 40%. Each ratio must meet its limit on
standard-cell power and on total power alike. The script writes
`build/power/ratios.json`, and it fails as well when more than 1% of the pins
got no activity from the dump (the clock tree's dummy loads, whose outputs
drive nothing, are the only pins left without one).
`make power-ratios-broken` takes the workload run as the idle one, so the idle
ratio is 100% and the check must fail.

The simulation has no delays, so glitches carry no power here. They add mostly
to the full-load run, so against a timed simulation the ratios read somewhat
high.

## Power report

Each power run also writes an instance listing from its own OpenSTA session
(`power_instances.tcl`): every leaf instance of the top and of the four
engines with its power, the flags that place it in `report_power`'s groups,
and the annotation of its pins. `power_report.py` splits the listing into
clock tree, registers, combinational logic and clock gates, per level and for
the whole block, with the macros beside them, and writes the page on power in
the documentation. The run and commit of the databases are named on the
command line, since the build folder does not record them:

    make power-report POWER_RUN=R08 POWER_COMMIT=60c8441

The report fails, and writes nothing, when a run, a listing or a log is
missing or cannot be read, when a level lacks a kind of cell, when a listing
does not add up to its session's groups within 0.01% or disagrees with its
count of annotated pins, and when fewer than 95% of the pins, clock pins
included, have an activity from the dump. `make power-report-broken` drops
`u_engine3` from the one-engine listing, then takes the engines' activity out
of the workload listing and its log, and both must be refused.
