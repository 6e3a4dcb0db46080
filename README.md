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

The design is **not signed off**. The RTL, the reference model, the testbench,
the constraints and the flow through placement of both levels are in place.
Clock trees, routing, GDS, the whole `signoff run`, power and IR drop have not
run yet. Figures below come from commit `b51cdec` (RTL, vectors and flow at `CLASSES = 24`)
unless a row names another commit.

| target | limit | measured | from |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS | worst setup slack +49.6 ps (engine), +185.4 ps (top), ideal clocks, after detailed placement | runs R02, R03 |
| throughput | at least 3.4 G coefficients/s | 3.4014 | bench `test=workload` |
| sustained rate, two CTUs with a switch | at least 3.0 | 3.1645 | bench `test=workload` |
| latency, every coefficient | at most 108 cycles, constant | 72 to 72 | every bench run |
| engine size | 20,000 cells planned, 30,000 allowed | 32,094 logic cells (33,970 in all) at `CLASSES = 24` | run R01, `make synth-engine` |
| shared part size | 16,000 cells planned | 12,233 cells | `make synth-top` |
| utilization | 53% of the whole block | 54.2% | `make check-floorplan` |
| SLVT share | at most 35% of cells | 30.3% (engine), 29.2% (top), placed | `make check-floorplan` |
| gated flops | at least 90% | 99.5% (20,330 of 20,427, four engines and the top) | `make check-gating` |
| idle power | at most 15% of full load | not measured yet | |
| one engine busy | at most 40% of full load | not measured yet | |
| static IR drop | 1.5% per level, 3% in all | not run yet | |
| mutants, engine | 26 of 30 and 14 of 20 | passes | `make bench-engine` |
| mutants, top | 26 of 30 and 14 of 20 | 23 of 30 and 19 of 20 | `make bench-top`, commit `3d64866` |

## Closed and open

Closed: the specification and interface, the bit-exact Python model with its
unit tests and vectors, the RTL of every unit at full size, the self-checking
testbench (eleven runs, all passing on the RTL), constraints for both modes at
both levels, the floorplan, power grid, scan insertion and placement of both
levels, and CI.

Open, each listed with its figure in `signoff/pending`:

- The engine is 32,094 logic cells against 30,000 allowed (1.5 times the
  planned 20,000). Run R01 gives the count by unit.
- Seven mutants of the top's first draw survive, against a bar of four. Each
  changes no output (reasons in `signoff/pending`), so no test can catch them.
- Every layout check: clock trees, routing, GDS, DRC, LVS, power and IR drop
  have not run.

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
placement, `make check-floorplan` checks the floorplan rules, `make early` runs
the constraint checks before routing, and `make signoff` runs the whole
sign-off (it fails until the flow reaches GDS).
