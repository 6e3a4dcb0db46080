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

The design is **not signed off**. The engine (`dq_engine`) was rebuilt from a
clean clone by the engine part of `make signoff`, then by
`make signoff-engine` after a fix to the ECO stage, and its whole
`signoff run` ends SIGNOFF FAIL on two slack misses of a few ps, with its size
over the bar and no recorded run as the open items (run R07). The top (`dq_quant`) has not been rebuilt since
run R06, whose build and sign-off used engine views that turned out to carry
no wire delay. Every miss is listed in `signoff/pending`. The RTL is frozen at
commit `ae09ac7` (Adularia-DQ quantizer specification). Engine figures come
from run R07 (flow of commit `542ab12`), top figures from run R06 (flow of
commit `3dc04c0`), unless a row names another source.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup | 850 MHz (1.176 ns) at SS | engine -0.4 ps on one endpoint; top -26.6 ps on 12 lane inputs | R07, R06 |
| hold | 0 at every corner | engine -3.5 ps at FF on two scan paths, +16.4 ps at SS; top -197.4 ps at SS, -123.7 ps at FF | R07, R06 |
| throughput | at least 3.4 G coefficients/s | 3.4014 | bench `test=workload` |
| sustained rate, two CTUs with a switch | at least 3.0 | 3.1645 | bench `test=workload` |
| latency, every coefficient | at most 108 cycles, constant | 72 to 72 | every bench run |
| engine size | 20,000 cells planned, 30,000 allowed | 32,093 logic cells (41,689 placed) | R01, R07 |
| shared part size | 16,000 cells planned | 12,233 cells (commit `b51cdec`) | `make synth-top` |
| utilization | 53% planned for the block | engine 62% final; block 60.4% with the R05 engine | R07, `make check-final` on R05 and R06 |
| SLVT share | at most 35% of cells | 26.1% (engine), 10.9% (top), final | `make check-final` on R05 and R06 |
| gated flops | at least 90% | 99.5% (20,330 of 20,431) | CI `check-gating`, placed databases |
| engine clock | slew at most 60 ps at TT, port registers within 58.8 ps of the mean | latency 522.4 ps at SS, skew 124.0 ps, slew 41.2 ps, port skew 53.7 ps | R07 |
| engine power, workload | | 15.4 mW at TT (8.4 mW in the ring macros) | R07 |
| static IR drop | 1.5% per level, 3% in all | engine 0.91%, top passes | R07, R06 |
| DRC, LVS | clean | clean at both levels (engine all 258 rules; top 101 of 504 windows) | R07, R06 |
| flat timing, both modes | 0 at SS and FF | setup +14.1 ps at SS; hold -48.3 ps at SS, -51.7 ps at FF (`scan_in[16]`, `ctx_data`) | `make flat-timing` on R05 and R06 |
| scan chains | shift through every chain | engine: 4 chains of 1,179 to 1,180 flops pass (R07); top: 19 chains pass (R06) | `make scan-sim` |
| idle power | at most 15% of full load | 12.2% of all power, 10.5% of standard-cell power | `make power-ratios` on R05 and R06 |
| one engine busy | at most 40% of full load | 33.1% of all power, 30.8% of standard-cell power | `make power-ratios` on R05 and R06 |
| line and branch coverage | 90% | 100% and 100% at both levels | `make coverage`, R07 |
| mutants, engine | 26 of 30 and 14 of 20 | passes (87% and 90%) | R07 |
| mutants, top | 26 of 30 and 14 of 20 | 23 of 30 and 19 of 20 | R06, and a mutants run on commit `05b1b98` |

## Closed and open

Closed: the specification and interface, the bit-exact Python model with its
unit tests and vectors, the RTL of every unit at full size, the self-checking
testbench (eleven runs, all passing on the RTL and on the synthesized and
final netlists of both levels), constraints for both modes at both levels,
the floorplan, power grid, scan insertion and placement of both levels, the
clock trees with early SRAM clocks and split leaf nets, routing of both
levels, a clock ECO stage on the routed database, the engine's rebuild and
whole sign-off run from a clean clone (R07), a four-state run in
Icarus, flat timing and gate-level scripts, and CI.

Open, each listed with its figure in `signoff/pending`:

- The top is to be rebuilt on the engine of R07. The views that R06 was built
  and signed off on had no wire delay (the engine's clock-to-output on
  `lvl_first` read 447 ps at SS, against 693 ps with the wires), so the top's
  timing misses of R06 say little about the layout. `make signoff` has
  therefore not yet run to its end: its top part, the top's sign-off and the
  project's checks on both final databases come next.
- The engine misses setup by 0.4 ps on one endpoint and hold by 3.5 ps at FF
  on two scan paths (R07). A timing ECO of threshold-voltage swaps without new
  routing met setup and left -1.0 ps of hold, but opened five nets at the
  swapped cells' pins (LVS), so it was taken out again. The next ECO must
  route the nets it touches.
- The engine is 32,093 logic cells against 30,000 allowed (1.5 times the
  planned 20,000). Run R01 gives the count by unit.
- Seven mutants of the top's first draw survive, against a bar of four. None
  of them changes an output. Two force carry-save bits below the bits that a
  branch cost drops, one inverts a context-RAM bit that the converter never
  reads, and four let registers behind clock gates load, or miss a load, in
  cycles where nothing reads them. No test can catch them, and sign-off's
  prover reaches its time limit on the top before it decides them (reasons in
  `signoff/pending`).
- The top's ports have no buffers (`DONT_BUFFER_PORTS`), because a lane pin
  meets its engine across the 2.16 um margin where no row exists. Moving the
  engines east by a strip of rows would make room.
- Detailed routing of the engine still takes 2 hours 14 minutes. Spreading the
  cells and derating M2 cut the router's violations by a tenth but not its
  time (R07).
- No run is recorded with `--record`.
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
`make power-ratios`). It runs outside CI. On 8 threads the engine takes about
3 hours 20 minutes to GDS (detailed route 2 hours 14 minutes) and its sign-off
run 26 minutes (R07); the top's build from its clock tree runs beside that
sign-off run.
