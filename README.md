# Adularia-DQ

Adularia-DQ is the dependent-quantization trellis quantizer of a VVC encoder
core, in ASAP7 at 850 MHz. Four trellis engines each quantize one transform
block at a time, one coefficient per cycle in reverse scan order, and return
the chosen levels after a fixed latency of 72 cycles. A shared part holds the
configuration registers, two context-state buffers and the converter that turns
CABAC context states into bin costs. The engine is hardened once (`dq_engine`)
and placed four times in the top (`dq_quant`), with ten SRAM macros in all.

![Placed dq_quant: four engine stripes west, shared column east](doc/floorplan.png)

The specification is in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst`, and the review table in `doc/design_review.rst`. Runs are
recorded in `runs/`.

## Status

The design is **not signed off**. Both levels run from RTL to GDS, and each
has had a whole `signoff run` (SIGNOFF FAIL at both). Every miss is listed in
`signoff/pending`. The RTL is frozen at commit `ae09ac7` (Adularia-DQ
quantizer specification). Figures come from the RTL of `ae09ac7`, the engine
layout of run R05 (flow of commit `624d248`) and the top layout of run R06
(flow of commit `3dc04c0`) unless a row names another source.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup | 850 MHz (1.176 ns) at SS | engine +14.1 ps, top -26.6 ps (12 lane inputs) | R05, R06 |
| hold | 0 at every corner | engine +4.2 ps at FF; top -197.4 ps at SS, -123.7 ps at FF | R05, R06 |
| throughput | at least 3.4 G coefficients/s | 3.4014 | bench `test=workload` |
| sustained rate, two CTUs with a switch | at least 3.0 | 3.1645 | bench `test=workload` |
| latency, every coefficient | at most 108 cycles, constant | 72 to 72 | every bench run |
| engine size | 20,000 cells planned, 30,000 allowed | 32,093 logic cells (33,968 in all) | R01, R05 |
| shared part size | 16,000 cells planned | 12,233 cells (commit `b51cdec`) | `make synth-top` |
| utilization | 53% planned for the block | 60.4% of the block, 62.6% of the engine, final (54.2% placed) | R05, R06, `make check-final` |
| SLVT share | at most 35% of cells | 26.1% (engine), 10.9% (top), final | `make check-final` |
| gated flops | at least 90% | 99.5% (20,330 of 20,431), final | `make check-final` |
| engine clock | | latency 511.5 ps at SS, skew 132.9 ps, slew 71.2 ps at TT (bar 60) | R05 |
| engine power, workload | | 15.4 mW (8.4 mW in the ring macros) | R05 |
| static IR drop | 1.5% per level, 3% in all | engine 0.91%, top passes | R05, R06 |
| DRC, LVS | clean | clean at both levels (DRC on 36 of 120 windows of the engine, 101 of 504 of the top) | R05, R06 |
| flat timing, func | 0 at SS and FF | setup +14.1 ps at SS; hold -48.3 ps at SS, -51.7 ps at FF | `make flat-timing`, final databases and sign-off's parasitics |
| scan chains | shift through every chain | engine: 4 chains of 1,179 to 1,180 flops pass; top: 19 chains pass | `make scan-sim`, final databases |
| idle power | at most 15% of full load | 12.2% of all power, 10.5% of standard-cell power (full load 86.3 mW at TT, 43.8 mW of it in standard cells) | `make power-ratios`, final databases of R05 and R06 |
| one engine busy | at most 40% of full load | 33.1% of all power, 30.8% of standard-cell power | `make power-ratios`, final databases |
| line and branch coverage | 90% | 100% and 100% at both levels | `make coverage` |
| mutants, engine | 26 of 30 and 14 of 20 | passes (87% and 90%) | R05 |
| mutants, top | 26 of 30 and 14 of 20 | 23 of 30 and 19 of 20 | R06 |

## Closed and open

Closed: the specification and interface, the bit-exact Python model with its
unit tests and vectors, the RTL of every unit at full size, the self-checking
testbench (eleven runs, all passing on the RTL and on the synthesized and
final netlists of both levels), constraints for both modes at both levels, the floorplan, power grid,
scan insertion and placement of both levels, the clock trees with early SRAM
clocks, routing of both levels, the engine's GDS and whole sign-off run, a
four-state run in Icarus, flat timing and gate-level scripts, and CI.

Open, each listed with its figure in `signoff/pending`:

- The engine is 32,093 logic cells against 30,000 allowed (1.5 times the
  planned 20,000). Run R01 gives the count by unit.
- The engine's clock tree misses two bars (R05): the core reset's local
  register sits 71 ps from the mean arrival at SS (bar 58.8 ps), and 9 clock
  pins see 71 ps of slew at TT (bar 60 ps). An ECO has not run.
- Seven mutants of the top's first draw survive, against a bar of four. Each
  changes no output (reasons in `signoff/pending`), so no test can catch them.
- The top misses setup on 12 lane inputs (-26.6 ps), hold on engine outputs
  (-197.4 ps at SS, -123.7 ps at FF) and at the lane output ports, slew on 31
  pins, and has unlisted constant and unread register bits and a read-data
  crossing entry that names the wrong register (R06). It was built on views of
  the globally routed engine to save time, and is to be rebuilt on the final
  views before these are diagnosed.
- Flat timing of both levels together (func mode) meets setup but misses
  hold by 48 ps at SS inside the engines and by 52 ps at FF on the
  `ctx_data` ports. Flat timing reads the mean clock arrival over every
  register of the flat netlist, so its port budgets count from a different
  point than each level's own sign-off.
- The top's levels check stays open while the engine's run ends SIGNOFF
  FAIL. The shift-mode sessions of flat timing were stopped by a 15-minute
  limit on the run before they finished, so shift mode has no flat figure.
- `make signoff` has not run from a clean checkout. This pass drove the stage
  targets by hand, with the top's tree built on views of the globally routed
  engine (`TOP_VIEWS=build/dq_engine/views-grt`). A target that depends on the
  top's final database rebuilds the top from its tree unless it is given the
  same `TOP_VIEWS`.
- Detailed routing took 2 hours 14 minutes on the engine and about 1 hour 45
  minutes on the top. On the engine the placer left a fifth of the core empty
  and packed the rest (R05).
- Idle power has little margin (12.2% of all power against 15%): the two
  context buffers run on the ungated core clock, and their Liberty charges
  every edge (4.6 mW of the 10.5 mW idle). `make power-ratios` judges both
  standard-cell and total power.

## Tools

The project needs the `signoff` command on the machine's PATH: it is the
sign-off of both levels, and only its SIGNOFF PASS counts as signed off. The
flow uses OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`) on
the ASAP7 platform, Verilator for the testbench, and Python 3 for the model and
the floorplan scripts.

## Commands

The test command, which `.ci/run` calls:

    make ci

Other targets (`make help` lists them): `make model` regenerates the vectors,
`make test-model` runs the model's unit tests, `make bench` runs the RTL checks
of both levels, `make place-engine` and `make place-top` run the flow through
placement, `make final-engine` and `make final-top` run it to GDS through
the clock tree, global route, detailed route and a clock ECO on the routed
database (`make cts-engine`, `grt-engine`, `route-engine`, `eco-engine` and
the same for `-top`; each stage restarts only when its inputs' content
changes), `make check-floorplan` and
`make check-final` check the floorplan rules, `make early` runs the constraint
checks before routing, and `make signoff` rebuilds both levels to GDS from a
clean checkout and runs the whole sign-off of each, then the project's own
checks (`make check-final`, `make flat-timing`, `make scan-sim`,
`make power-ratios`). It takes about six hours on 8 threads and runs outside
CI. The engine's sign-off run and the top's build from its clock tree run side
by side.
