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

The design is **not signed off**. Run R08 is `make signoff` on a clean clone of
commit `05b1b98`, both levels from RTL to GDS, their whole sign-off runs and
the project's own checks. The engine (`dq_engine`) came out exactly as in R07
and ends SIGNOFF OPEN on its size and on two slack misses of a few ps. Its
figures are recorded in `runs/signoff.csv`. The top (`dq_quant`), built for
the first time on engine views with wire delay, meets setup and hold in both
modes at every corner. It ends SIGNOFF FAIL only on four pending rows that
R08 itself cleared, and with those rows gone its open items are port buffers,
the slew of one bus, the engine below it and its record. Its mutant draw
passes since R12, but only with the bench of clock-gate rules, which a release
leaves out. Every miss is listed in `signoff/pending`. The RTL is frozen at commit
`ae09ac7` (Adularia-DQ quantizer specification). The figures below come from
R08 (flow of `05b1b98`) unless a row names another source. The top's port
buffers and the timing ECO stage landed after R08 and have not been through a
whole run.

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup | 850 MHz (1.176 ns) at SS | engine -0.4 ps on one endpoint; top +7.7 ps (`coef_ctx[1]` to `u_engine1`) | R08 |
| hold | 0 at every corner | engine -3.5 ps at FF on two scan paths, +16.4 ps at SS; top +6.2 ps at FF, +18.4 ps at SS | R08 |
| throughput | at least 3.4 G coefficients/s | 3.4014 | bench `test=workload` |
| sustained rate, two CTUs with a switch | at least 3.0 | 3.1645 | bench `test=workload` |
| latency, every coefficient | at most 108 cycles, constant | 72 to 72 | every bench run |
| engine size | 20,000 cells planned, 30,000 allowed | 32,093 logic cells (41,689 placed); flat synthesis gives 28,959 but loses 107 ps | R08, R09 |
| shared part size | 16,000 cells planned | 11,227 logic cells (12,481 in all) | R08 |
| utilization | 53% planned for the block | engine 62.3% final; block 60.1% final | R08, `make check-final` |
| SLVT share | at most 35% of cells | 26.4% (engine), 11.1% (top), final | R08, `make check-final` |
| gated flops | at least 90% | 99.5% (20,330 of 20,431) | R08, `make check-final` |
| engine clock | slew at most 60 ps at TT, port registers within 58.8 ps of the mean | latency 522.4 ps at SS, skew 124.0 ps, slew 41.2 ps, port skew 53.7 ps | R08 |
| top clock | the same bars | latency 800.9 ps at SS, skew 108.4 ps, slew 52.2 ps, port skew 40.7 ps | R08 |
| power, workload, TT | | engine 15.4 mW (8.4 mW in the ring macros); block 72.0 mW | R08 |
| static IR drop | 1.5% per level, 3% in all | engine 0.91%, top 1.18% | R08 |
| DRC, LVS | clean | clean at both levels | R08 |
| flat timing, both modes | 0 at SS and FF | setup -32.7 ps at SS (lane inputs `coef_last` and `coef_ctx` into each engine), hold +16.4 ps at SS and -3.5 ps at FF (the engine's own two endpoints) | R12 on R08's databases, `make flat-timing` |
| scan chains | shift through every chain | all 19 chains of the block pass (16 of 1,179 to 1,180 flops in the engines, 3 in the top) | R08, `make scan-sim` |
| idle power | at most 15% of full load | 10.2% of standard-cell power, 12.0% of all power (4.49 mW of 43.96 mW in cells) | R08, `make power-ratios` |
| one engine busy | at most 40% of full load | 30.6% of standard-cell power, 33.0% of all power | R08, `make power-ratios` |
| line and branch coverage | 90% | 100% and 100% at both levels | R08 |
| mutants, engine | 26 of 30 and 14 of 20 | passes (87% and 90%) | R08 |
| mutants, top | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20; the main bench alone, which binds at a release, 23 of 30 and 19 of 20 | R12 |

## Closed and open

Closed: the specification and interface, the bit-exact Python model with its
unit tests and vectors, the RTL of every unit at full size, the self-checking
testbench (eleven runs, all passing on the RTL and on the synthesized and
final netlists of both levels), constraints for both modes at both levels,
the floorplan, power grid, scan insertion and placement of both levels, the
clock trees with early SRAM clocks and split leaf nets, routing of both
levels, a clock ECO stage on the routed database, `make signoff` from a clean
clone through both levels, their sign-off runs and the project's checks (R08),
the engine's recorded run, the top's timing on real engine views, the
clock-gate rules of the specification as an extra bench of the top (R12), a
four-state run in Icarus, flat timing and gate-level scripts, and CI.

Open, each listed with its figure in `signoff/pending`:

- The engine misses setup by 0.4 ps on one endpoint and hold by 3.5 ps at FF
  on two scan paths (R07, R08). The timing ECO stage (`make eco-timing-engine`)
  fixes them with four hold buffers and three threshold-voltage swaps, but its
  detailed route of the 14 touched nets visited the whole block and still had
  542 spacing violations after two passes of about an hour each on 3 threads,
  so it was stopped and is not in the chain to GDS (R10).
- The engine is 32,093 logic cells against 30,000 allowed (1.5 times the
  planned 20,000). Flat synthesis gives 28,959 cells, under the bar, but
  places 107 ps worse, because the final adders lose their parallel-prefix
  form. The hierarchy stays for now (R09).
- The top's ports had no buffers in R08 (243 ports, `DONT_BUFFER_PORTS`). A
  strip of rows 4.32 um wide west of the engines now takes the lane buffers,
  and every signal port that switches is buffered at placement (commits
  `70aa900` to `7c8d0ab`). It has been checked at placement, with
  `make check-floorplan` and an early sign-off run, and taken to global
  route (R11), where the lane
  inputs pay for the buffer: the flow's estimate of setup went from -10.5 ps
  to -25.3 ps on `coef_ctx` into the engines. The top's tree now gives the
  engines a branch of their own and puts the top's registers on the engines'
  register mean (R13): at global route the lane inputs keep +103 ps, and the
  flow reads no setup miss. Detailed route and sign-off have not been run on it.
- Eleven pins of the top exceed 320 ps of slew at SS, worst 388.2 ps. The worst
  of them drive the `tbl_data` bus, which runs from the shared part to all four
  engines (R08).
- Flat timing misses setup by 32.7 ps at SS on the lane inputs into the
  engines (R12). The top's sign-off reads +7.7 ps and more on the same paths,
  because the setup checks of the engine's views carry no on-chip variation.
  The hold misses of R08 on the top's input ports came from a port reference
  taken over the engines' flops as well, and are gone. What remains of hold
  is the engine's own 3.5 ps at FF.
- The top's mutant draw passes only with the clock-gate rules (27 of 30 and
  20 of 20, R17). They bind into the gate cells, which sign-off refuses in the
  main bench because it also runs on the netlists, so they are an extra bench
  (`tb/README.md`). A release counts the main bench alone, and there the top
  has 23 of 30 against 26. This has no row in `signoff/pending`, because a
  run that is not a release passes the check. The three survivors left force
  carry-save bits below the bits that a branch cost drops, or invert a
  context-RAM bit that the converter never reads (R17 traces each).
- The top's figures are not recorded, since its port buffers come next.
- Detailed routing is the longest stage: 1 hour 19 minutes for the engine and
  1 hour 3 minutes for the top on 12 threads (R08), against 2 hours 14 minutes
  for the engine on 8 (R07).
- Idle power has a margin of a few points (12.0% of all power against 15%):
  the two context buffers run on the ungated core clock, and their Liberty
  charges every edge. `make power-ratios` judges both standard-cell and total
  power.

## Tools

The project needs the `signoff` command on the machine's PATH: it is the
sign-off of both levels, and only its SIGNOFF PASS counts as signed off. The
flow uses OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`) on
the ASAP7 platform, Verilator for the testbench, and Python 3 for the model and
the floorplan scripts.

## Commands

The test command, which `.ci/run` calls:

    make ci

CI runs `.ci/run` on a clean clone, which installs what is missing and calls
`make ci`. Its thirteen steps are the model's unit tests (`test-model`), the
RTL checks of both levels (`bench-engine`, `bench-top`), the four-state run
and the copy that must fail it (`xcheck`, `xcheck-broken`), the engine through
placement with its early sign-off run (`place-engine`, `early-engine`), the
top's synthesis with its early run on the placed engine's views (`synth-top`,
`early-top`), and the floorplan and gating checks on both placed levels, each
with a broken copy that must fail (`check-floorplan`, `check-floorplan-broken`,
`check-gating`, `check-gating-bypassed`). A step starts as soon as its inputs
are built. The engine's views and the top's placement are built once, ahead of
the steps that read them, and a step whose inputs failed fails at once. Every
step writes its own log to `build/ci/`, and at the end the logs of the failed
steps are printed with every step's result and time.

The longest chain is the engine's synthesis and placement, its views, the
top's floorplan and placement and then the checks. The RTL checks finish
beside it. The flow runs on 4 threads, the top's bench on `signoff -j 6`, the
engine's on `-j 4` and the early runs on `-j 3`, which fills the 15 cores of
the CI machine. These counts are fixed in `mk/ci.mk`, and `THREADS` or
`SIGNOFF_JOBS` given to `make ci` replace them. On commit `0e072f9` a clean
clone passed 13 of 13 in 34 minutes on a machine shared with other jobs, with
the benches held to `-j 2` and `-j 1` and the early runs to `-j 1`. The chain
took 24 minutes for the engine, 1 for its views, 9 for the top and under 1
for the checks. The same steps one after another took 61 minutes on 8 threads
(commit `3d7e20e`).

Other targets (`make help` lists them): `make model` regenerates the vectors,
`make test-model` runs the model's unit tests, `make bench` runs the RTL checks
of both levels, `make gate-rules` runs the bench with the clock-gate rules on
the RTL and `make gate-rules-broken` shows each rule failing on a forced
enable, `make place-engine` and `make place-top` run the flow through
placement, `make final-engine` and `make final-top` run it to GDS through
the clock tree, global route, detailed route and a clock ECO on the routed
database (`make cts-engine`, `grt-engine`, `route-engine`, `eco-engine` and
the same for `-top`; each stage restarts only when its inputs' content
changes), `make check-floorplan` and
`make check-final` check the floorplan rules, `make early` runs the constraint
checks before routing, and `make signoff` rebuilds both levels to GDS from a
clean checkout and runs the whole sign-off of each, then the project's own
checks (`make check-final`, `make flat-timing`, `make scan-sim`,
`make power-ratios`). It runs outside CI. With `THREADS=12 SIGNOFF_JOBS=6`
the whole of it took 4 hours 33 minutes (R08): the engine 2 hours 12
minutes to GDS, the top's clock tree, routes and GDS 1 hour 15 minutes after
that, beside the engine's sign-off run, then the top's sign-off run about 35
minutes and the project's checks. `make eco-timing-engine` runs the timing ECO
on the engine's clock-ECO database, outside the chain to GDS (R10).
`make views` writes the chip-integration views of the final top into `build/views`, `make check-views` checks them, and `make check-views-broken` must fail (Chip integration).
