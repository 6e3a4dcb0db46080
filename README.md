# Adularia-DQ

Adularia-DQ is the dependent-quantization trellis quantizer of a VVC encoder
core, in ASAP7 at 850 MHz. Four trellis engines each quantize one transform
block at a time, one coefficient per cycle in reverse scan order, and return
the chosen levels after a fixed latency of 72 cycles. A shared part holds the
configuration registers, two context-state buffers and the converter that turns
CABAC context states into bin costs. The engine is hardened once (`dq_engine`)
and placed four times in the top (`dq_quant`), with ten SRAM macros in all.

The specification is in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, the floorplan in `doc/floorplan.rst`, the constraints in
`doc/constraints.rst`, the review table in `doc/design_review.rst`, the power
report in `doc/power.rst` and the chip integration notes in
`doc/integration.rst`. Runs are recorded in `runs/`.

## Status

Release 1.2 is commit `46ad641`, with the documents that follow it. It
carries one change of function from release 1.1: a lane asks for a context
pass as soon as a block's first word waits for its buffer, whatever its
engine still holds of its previous block, so one pass serves every lane that
waits for that buffer (Adularia-DQ interface specification, Where requests
meet, and the Engine boundary table; commit `9fa793d`). The main bench's
`test=context` checks it and failed before the change. Both levels were
built again on it in the working copy's build folder on 14 threads (R35),
with two new ECO steps on the routed database that the rebuilt engine needed
(commit `b47d2ee`): a clock gate whose enable misses setup gets its faster
twin, and a driver left over the slew limit with no faster twin gets a
repeater half way to its loads. The engine was built from synthesis and
then again from its timing ECO; the top was built on the engine's first
views through placement (the LEF did not change) and from its clock tree on
the committed views. No single build from nothing has been run at
`46ad641`. On R35's databases:

- `signoff run` gives SIGNOFF PASS on the engine (28 checks) and on the
  top (29 checks, `levels` among them). `runs/signoff.csv` holds the
  figures of both levels' `--record` runs of R35.
- `signoff run --release` gives SIGNOFF PASS on the engine (28 checks).
  On the top it fails on the mutants alone, 23 of 30 on the main bench
  against 26, with the same survivors as releases 1.0.1 and 1.1, a listed
  miss.
- The project's own checks pass: floorplan rules, SLVT share and gated
  flops (`make check-final`), flat timing in both modes (`make
  flat-timing`), scan shift through every chain (`make scan-sim`), the
  power ratios and the four-state run (`make xcheck-final`, after its cell
  models gained the clock gate's SLVT twin, commit `46ad641`).
- Standard-cell power at full load, from gate-level activity of the workload
  at TT (`make power-ratios`), is 38.82 mW, 11.1% under R21's 43.69 mW
  against the target of at least 10%. `doc/power.rst` gives it by level and
  group, against release 1.0.1.
- `make check-views` fails on R35's databases on one port, a listed miss:
  the top's SS model reads `cfg_rdata[11]` 8.13 ps later than its netlist
  (+3427.20 against +3435.33 ps of slack), over the 8 ps bar. Every other
  item passes: the view rules, plain `sta` on each delivered SDC (setup
  +17.30 ps, hold +12.90 ps at SS and +5.05 ps at FF) and the other three
  models (370 ports of the engine, 743 of the top). The chip integration
  notes still give release 1.1's figures (R34).

Release 1.0.1 is commit `15ce34c`, with the documents that follow it. It was
built from a clean clone (run R25), and both levels are signed off there.
Release 1.0 (commit `cd77056`, R21) stays buildable from its commit.

Release 1.1, standard-cell power recovery at the same clock, die and
function, is commit `6ec430b`, with the documents that follow it. Its RTL is
still that of release 1.0.1, whose lanes can miss a pass that another lane
started (fixed in release 1.2). It was built from a clean clone in two steps. A
clone of `7f11dfd` (the flow of R32) built both levels from nothing with
`make signoff RELEASE=1 THREADS=14 SIGNOFF_JOBS=4` in 2 hours 53 minutes
(R33). It repeated R32's figures exactly, but the top's runs failed on
`levels`, since `make signoff` started them beside the engine's and found no
engine run yet. Brought to `6ec430b`, which runs the engine's sign-off first
and adds each output net's resistance to the engine's models, the same
command in the same clone rebuilt the engine's views (equal to the committed
ones) and the top from its clock tree on, and ran every sign-off run and
project check (R34, 1 hour 42 minutes). On R34's databases:

- `signoff run` gives SIGNOFF PASS on the engine (28 checks) and on the
  top (30 checks, `levels` among them). The `--record` runs of R32's
  engine and R34's top, which the clean clone repeated exactly, were then
  the rows of `runs/signoff.csv` (R35's since).
- `signoff run --release` gives SIGNOFF PASS on the engine (28 checks).
  On the top it fails on the mutants alone, as release 1.0.1's did: a
  release counts the main bench without the clock-gate rules, which catches
  23 of 30 against 26, with the same survivors as R22's (29 other checks
  pass). That bar stays open, a listed miss.
- The project's own checks pass: floorplan rules, SLVT share and gated
  flops (`make check-final`), flat timing in both modes (`make
  flat-timing`), scan shift through every chain (`make scan-sim`), the
  power ratios and the four-state run (`make xcheck-final`).
- Standard-cell power at full load, from gate-level activity of the workload
  at TT (`make power-ratios`), is 38.96 mW. That is 10.8% under R21's
  43.69 mW, against the target of at least 10%, and 10.9% under release
  1.0.1's 43.74 mW. `doc/power.rst` gives it by level and group, before and
  after.
- `make views` and `make check-views` pass on R34's databases in the working
  build folder, whose top equals the clean clone's in every sign-off figure.

The changes from release 1.0.1 are in the flow only: the engine's
scan chains are stitched after its final global placement (R26), its tree
is built without dummy loads and with larger leaf clusters (R27), each
level's ECOs end with a timing ECO that gives hold swaps back where they
break the slew limit, a hold-buffer step and a power ECO that gives data
cells with setup slack to spare their slower threshold-voltage twins (R28,
R29, R31), the top's tree is balanced to the engine's clock mean as the
final engine's views measure it, the ECO routes leave the tree's rule
off the nets that they do not route again, so that each ECO route on the
engine takes minutes where it took 40 to 45, the top is built on the final
engine's views as committed in `views/dq_engine`, beside the engine (R32),
the engine's models add each output net's resistance, and `make signoff`
runs the engine's sign-off before the top's (R34). Release 1.2 adds the
clock-gate twin and the slew repeater to the ECOs (R35). The figures below
are R35's.

![Routed dq_quant: four engines west, the shared column east](doc/layout.png)

| target | limit | measured | from |
|---|---|---|---|
| core clock, setup | 850 MHz (1.176 ns) at SS | engine +4.27 ps; top +17.3 ps | R35 |
| hold | 0 at every corner | engine +5.18 ps at FF, +7.54 ps at SS; top +5.05 ps at FF, +12.9 ps at SS | R35 |
| throughput | at least 3.4 G coefficients/s | 3.4014 | R35, bench `test=workload` |
| sustained rate, two CTUs with a switch | at least 3.0 | 3.1673 | R35, bench `test=workload` |
| latency, every coefficient | at most 108 cycles, constant | 72 to 72 | every bench run |
| engine size | 32,000 cells planned (the first synthesis at 24 context classes, R01); sign-off's bound for one engine is 48,000 cells, which is not the requirement's figure | 32,421 logic cells (42,871 placed) | R35 |
| shared part size | 16,000 cells planned | 11,227 logic cells (14,004 placed) | R35 |
| block size | about 48,000 placed cells in all (the requirement: about 10,000 an engine and 8,000 shared) | about 185,000 placed cells (4 x 42,871 + 14,004 = 185,488), 140,911 logic cells: a listed miss | R35 |
| die area, top | at most 49,200 um2 | 49,123 um2 (277.344 x 177.12 um), as in release 1.0.1 | R35 |
| utilization | 53% planned for the block | engine 63.0% final (sign-off's figure); block 59.8% final | R35, `make check-final` and sign-off |
| SLVT share | at most 35% of cells | 6.5% (engine), 0.3% (top), final | R35, `make check-final` |
| gated flops | at least 90% | 99.5% (20,330 of 20,431) | R35, `make check-final` |
| engine clock | slew at most 60 ps at TT, port registers within 58.8 ps of the mean | latency 574.9 ps at SS, skew 123.8 ps, slew 55.4 ps, port skew 48.0 ps | R35 |
| top clock | the same bars | latency 662.5 ps at SS, skew 97.7 ps, slew 46.2 ps, port skew 44.9 ps | R35 |
| slew and capacitance | Liberty limits, 320 ps | worst 284.1 ps (engine) and 286.9 ps (top) at SS, none over; every switching port buffered | R35 |
| standard-cell power, full load, TT | at least 10% under R21's 43.69 mW, so at most 39.32 mW | 38.82 mW, 11.1% under (release 1.0.1: 43.74 mW) | R35, `make power-ratios` |
| power, workload, TT | | engine 14.67 mW (8.44 mW in the ring macros); block 68.60 mW in sign-off's estimate, which charges each engine 14.673 mW; 81.24 mW from the block's gate-level activity | R35 |
| static IR drop | 1.5% per level, 3% in all | engine 0.91%; top 1.01% with each engine loaded at 14.673 mW | R35 |
| DRC, LVS | clean | clean at both levels | R35 |
| routing | no router marker | 0 at both levels | R35 |
| flat timing, both modes | 0 at SS and FF | setup +4.77 ps at SS (the engine's own path, `coef_ctx` into the port gate); hold +12.90 ps at SS, +5.05 ps at FF; lane inputs +41.6 ps (`coef_ctx` into engine 2) | R35, `make flat-timing` |
| scan chains | shift through every chain | all 19 chains of the block pass | R35, `make scan-sim` |
| idle power | at most 15% of full load | 9.92% of standard-cell power, 11.96% of all power | R35, `make power-ratios` |
| one engine busy | at most 40% of full load | 30.21% of standard-cell power, 32.90% of all power | R35, `make power-ratios` |
| line and branch coverage | 90% | 100% and 100% at both levels | R35 |
| mutants, engine | 26 of 30 and 14 of 20 | passes (87% and 90%), also at the release | R35 |
| mutants, top | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20; the main bench alone, which binds at a release, 23 of 30 (a listed miss) | R35 |

## Closed and open

Closed: the specification and interface, the bit-exact Python model with its
unit tests and vectors, the RTL of every unit at full size, the self-checking
testbench (eleven runs, all passing on the RTL and on the synthesized and
final netlists of both levels), the clock-gate rules of the specification as
an extra bench of the top (R17), constraints for both modes at both levels,
the floorplan, power grid, scan insertion, placement, clock trees, routing
and ECOs of both levels, the sign-off of both levels from a clean clone (R21,
R25), the top's port buffers, slew, lane budget and clock tree (R13, R18,
R25), the top's IR drop with the engines' current (R14), flat timing with the
top's own port reference (R12), the engine abstract at its pin edges (R20),
gate-level scan and power checks, the four-state run on the final netlists
with the scan outputs judged after a flush of the chains (R25), the power
report (`doc/power.rst`), `make views` with its check (passing on R34), the chip integration
notes (Chip integration), timing models that carry the derate, the bounds of
the configuration ports and the engines' own netlists, held to the netlist's
timing at every port (R24, R25), stage manifests that read alike in any
checkout, CI, and release 1.1's power target on R31's signed-off build
(R26 to R31): the chains stitched after placement, the engine's new tree,
the timing ECO's slew give-back, the hold-buffer step and the power ECO,
ECO routes of minutes with the top built beside the engine on its
committed views (R32), release 1.1's build from a clean clone (R33, R34),
and in release 1.2 the lane's pass request with both levels rebuilt and
signed off on it, with the clock-gate twin and the slew repeater among the
routed ECOs (R35).

Open:

- The top's release bar on mutants: 23 of 30 on the main bench against 26,
  tried three ways (R17, R22, R23), and the same seven survivors in the
  release runs of R25, R31, R32, R33, R34 and R35. The survivors change no output
  at the ports (R22). Patience 3, 12 and 48 gave the same verdicts, since
  every survivor's proof runs under a fixed 20-second CPU limit whatever the
  setting, and assertions in the RTL never reach the mutant runs, whose read
  drops them (R23). The main bench is locked, so no test can be added to it.
- The block's size: about 185,000 placed cells (4 x 42,871 + 14,004, R35)
  against the requirement's about 48,000 placed cells in all, a listed miss.
  At 24 context classes, the smallest accepted, one engine is about 32,000
  logic cells (R01). Sign-off's bound of 48,000 cells is for one engine.
- The models give each output one arc, from its latest path, so the earliest
  output arrival is a stated hold margin (50 ps at SS, 25 ps at FF) and not a
  fix. Both levels' models add each output net's resistance as one RC into
  the external load (Chip integration, Views; the engine's since R34), which
  reads a little late on a long net: the engine's `pass_req_buf` is 7.65 ps
  later on its SS model than on its netlist, 0.35 ps inside the 8 ps bar of
  `make check-views` (R34). On R35 the top's `cfg_rdata[11]` reads 8.13
  ps late on the SS model, 0.13 ps over that bar, so `make check-views`
  fails (a listed miss); the cause is the same first-order estimate and was
  not examined further.
- The top's clock skew moves between builds with the same scripts (55.7 ps in
  R18, 89.7 ps in R21, 80.8 ps in R24, 79.9 ps in R25, 80.7 ps in R31, 82.7
  ps in R34, 97.7 ps in R35). The engine abstract moves the tree stage's own skew by about 10
  ps, and no single step was found (R24).
- The router's standalone checker reads 66 markers along the engines' east
  edges on R24's routed top. Looked up in the merged GDS, none is a fault:
  61 are among the top's own shapes that the kit's DRC deck passes, and 5 are
  against the engine's abstract alone (R24). Later tops were not checked so.
- `u_engine3/scan_in[1]` is driven by a BUFx2 that is already SLVT through a
  long net, and the timing ECO's extraction reads it at 323.5 ps. Sign-off
  reads every pin under 320 ps, with 44.5 ps to spare at the worst (R25).
- The traceback stays at the engine's west end. A region beside its ring
  macros shortened its scan hops but cost 35 ps at placement and overflowed
  global route (R16). With the chains stitched after the final global
  placement it moved further west (R26), so the chains were not what held it.
- The engine's clock latency comes from three gated trees in a row (R19;
  508.0 ps at SS in R31). Folding the root gate's enable into the unit gates
  would remove one tree, but it changes the gating levels of the
  specification and needs a design review first. Release 1.1 met its power
  target without it, and it is not started. Size recovery after routing
  (which moves cells) is not done either.
- Release 1.2 was built in steps in the working copy's build folder (R35),
  not from nothing in a clean clone; release 1.1's clean build also came in
  two steps (R33, R34). A build from nothing at one commit takes about three
  hours on 14 threads (R33).
- The engine's clock latency at SS rose from 509.3 ps (R32) to 574.9 ps and
  its skew from 105.3 to 123.8 ps in R35's rebuild, within every bar. The
  cause was not looked into.
- The chip integration notes give release 1.1's figures (R34), not R35's,
  and the capture tree that a plain setup arc on `cfg_addr` would count
  (about 645 ps at SS) is still R24's (Chip integration, Views).
  `make check-views-broken` was not run on R34's or R35's views.
- The engine's detailed route spent its last pass, 15.9 minutes, on 13
  violations in R32 and R33: a spot near (49.6, 29.2) um and three 3 nm
  shorts on M3. Their cause was not looked into. R35's route, on a new
  netlist, ended with passes of 3, 3 and 0 violations in 56 minutes.
- The clock ECO of the top read 61.5 ps of slew at TT at the input of one
  dummy load (`clkload20/A`) in R34, over the 60 ps bar; in R35 its worst
  clock pin reads 55.0 ps (`clkload4/A`). Sign-off's clock check reads the
  clock slew at the registers, 46.2 ps in R35.
- The slew repeater of the ECO goes half way between driver and loads on a
  straight line and is then legalized; it does not look at the routed path
  or at blockages. The top's repeater of R35 (`u_engine3/scan_in[0]`, 289.4
  ps in the flow's extraction) was then given its RVT twin by the power ECO.
- The ECO steps on the routed database run only in `make signoff` and the
  flow's final stages, not in CI.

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
`make ci`. Its fourteen steps are the model's unit tests (`test-model`), the
RTL checks of both levels (`bench-engine`, `bench-top`), the clock-gate rules
seen to fail on forced enables (`gate-rules-broken`), the four-state run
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
`SIGNOFF_JOBS` given to `make ci` replace them. On commit `c216d48` (release 1.2's documents) a clean clone passed 14 of 14 in 14 minutes 37 seconds beside `make check-views`; on `3a08013` (release 1.1's documents) a clean clone passed 14 of 14
in 13 minutes 25 seconds beside nothing else, on `39c345a` in 11 minutes 46
seconds, and on `4e68007` in 14 minutes 32 seconds beside R32's
integration views. On commit `1c7d396` a clean
clone passed 14 of 14 in 31 minutes 52 seconds with these counts, beside the
sign-off runs of R21, on `034adb9` in 29 minutes 40 seconds and on `ec82ceb` in 36 minutes 17 seconds with
`THREADS=3 SIGNOFF_JOBS=2` beside R29's engine tree and global route, on `c9ce512` in 32 minutes 55 seconds with
`THREADS=3 SIGNOFF_JOBS=2` beside R25's engine route, on `d5c5ed1` in 33 minutes 40 seconds with
`THREADS=3 SIGNOFF_JOBS=2` beside R24's top route, on `f8ab34b` in 29 minutes 29 seconds beside a sign-off
run on 4 jobs, and on `6c3e282` in 27 minutes 38 seconds with
`THREADS=3 SIGNOFF_JOBS=2`, beside a detailed route on 10 threads. The chain took 18
minutes for the engine, 1 for its views, 8 for the top and under 1 for the
checks. On commit `0e072f9`, before the clock-gate rules, 13 of 13 passed in
34 minutes on a shared machine, and the same steps one after another took 61
minutes on 8 threads (commit `3d7e20e`).

Other targets (`make help` lists them): `make model` regenerates the vectors,
`make test-model` runs the model's unit tests, `make bench` runs the RTL checks
of both levels, `make gate-rules` runs the bench with the clock-gate rules on
the RTL and `make gate-rules-broken` shows each rule failing on a forced
enable, `make place-engine` and `make place-top` run the flow through
placement, `make final-engine` and `make final-top` run it to GDS through
the clock tree, global route, detailed route and the clock and timing ECOs on
the routed database (`make cts-engine`, `grt-engine`, `route-engine`,
`eco-engine`, `eco-timing-engine`, `eco-power-engine` and the same for `-top`; each stage restarts only when its inputs' content
changes), `make check-floorplan` and
`make check-final` check the floorplan rules, `make early` runs the constraint
checks before routing, and `make signoff` rebuilds both levels to GDS from a
clean checkout and runs the whole sign-off of each, then the project's own
checks (`make check-final`, `make flat-timing`, `make scan-sim`,
`make power-ratios`, `make xcheck-final`, whose broken inputs are
`make xcheck-final-broken` and `make xcheck-final-short-flush`). It runs outside CI. Synthesis, floorplan and placement
run on 4 threads whatever `THREADS` says, as in CI, so that a full build
places exactly as CI does. With `THREADS=12 SIGNOFF_JOBS=4` (R21) the engine
took 2 hours 24 minutes to GDS and the top 1 hour 17 minutes after it, beside
the engine's sign-off run. The top's sign-off run then took 40 minutes on
`SIGNOFF_JOBS=8`, most of it in DRC and mutants, and the project's checks
37 minutes. Those times were before R32: the top is now built on the final
engine's views as committed in `views/dq_engine` (`make engine-views-commit`
writes them, with a manifest of their hashes), so `make signoff` builds the two
levels side by side and the top waits for the engine only for its GDS, at its
last stage. `make check-engine-views` then fails unless the views that the
engine's build wrote equal the committed ones byte for byte, and `make
check-engine-views-broken` must fail on a copy with one changed figure. The
engine's sign-off run then goes first, with its release run beside it when
`RELEASE=1` is given, since the top's check of its levels needs a passing
engine run on the same GDS. The top's runs (the release run in a folder of its
own, as `make release` does) and the power runs then go side by side, and
then the project's other checks. From a clean clone this took 2 hours 53
minutes on `THREADS=14 SIGNOFF_JOBS=4` (R33). Both ECO routes take the clock tree's
non-default rule off the nets that they do not route again, which brought
each ECO route on the engine from 40 to 45 minutes to under 6 (R32). The timing ECO (`make eco-timing-engine`, R15) swaps threshold-voltage
twins on the routed database after the clock ECO. The power ECO (`make
eco-power-engine`, R28) then gives data cells with setup slack to spare their
slower twins and prints the flavour mix and leakage before and after, and fill
and GDS start from its database. `make power-report` writes `doc/power.rst`
with a comparison against `doc/power_release_1.0.1.json`, the summary of
R25's power runs that `make power-summary` wrote.
`make views` writes the chip-integration views of the final top into `build/views`, `make check-views` checks them and times every model against its netlist, and `make check-views-broken` must fail (Chip integration). With `THREADS=12` (R24) the engine took 1 hour 50 minutes to GDS, and the top 1 hour 15 minutes from its floorplan. In R25, beside CI and other runs, the engine took 2 hours 10 minutes and the top 1 hour 14 minutes. The top's three model sessions of `make views` take 8 to 9 minutes each.
