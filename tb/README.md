# Testbench

`dq_quant_tb.sv` is the self-checking bench of the top. It drives the four
west lanes, the context-state port and the configuration host from the cases
in `tests/cases`, models what each lane and engine must do, and checks every
level, the latency, the handshakes and the registers. Its eleven runs are
listed in `runs.txt`, and a run passes when its last line is `BENCH PASS`. The
same bench runs on the RTL and on the netlists of both levels (sign-off's
bench, gatesim, mutants and coverage checks, and the power ratios of
`tb/gate`). The engine's sign-off tests the engine where it stands, inside
this bench.

## Clock-gate rules

The idle and partial-load power targets rest on the clock-gating rules of the
specification (Adularia-DQ quantizer specification, Clocks and resets, and
Clock gating). `dq_gate_checks.sv` checks them at every clock gate. It binds a
small checker into each `ICGx2_ASAP7_75t_L` cell, the cell inside every
`dq_clock_gate`, and one status module into the bench. Each gate is judged
once per core cycle, in mid-cycle, on the `enable` of its `dq_clock_gate`,
and a rule that fires ends the run in `BENCH FAIL` with the gate's name.

| rule | gates | fails when |
|---|---|---|
| reset | every gate | an enable is low from the third core edge with `rst_core_n` low until the pin rises |
| idle | every gate | an enable is high in idle (below) |
| stage | the stage gates of each engine (below) | a gate opens for a cycle that holds no coefficient of its lane, or no first coefficient for a block gate |
| rate-table rows | `u_rate_table.g_row[*]` of each engine | a row opens again less than 2C = 48 cycles after its last write, because a pass writes each row once |
| configuration rows | `u_config.g_qscale[*]`, `u_config.g_lambda[*]`, `u_lane_input.g_scale[*]` | a row opens while the host holds no write to its register, or more than 24 core cycles after that write's handshake ends |

Idle begins once nothing has moved for 96 core cycles: both resets released,
every lane drained, no word at the pins, no level, no context word and no
configuration request or acknowledge. That is longer than a coefficient's 72
cycles and a pass with its settling. Idle ends in the cycle that a word is
presented, since the skid and port gates open on the pins.

The stage rule follows the pipeline table. A gate that loads the registers of
cycle `n` is open in mid-cycle exactly when the coefficient that its lane
returns `LATENCY + 1 - n` cycles later is on its way, so the rule compares
each enable with `lvl_valid` (and `lvl_first`) of its lane that many cycles
on. A core reset flushes the pipeline, so the history is cleared from the
pin's fall until eight cycles after its release.

| gate | cycle | opens for |
|---|---|---|
| `u_lane_input.u_block_gate` | 1 | first coefficient |
| `u_candidate.u_stage1_gate` to `u_stage4_gate` | 1 to 4 | every coefficient |
| `u_rate.u_lambda_in_gate` | 3 | first coefficient |
| `u_rate.u_lambda_stage_gate` | 4 | first coefficient |
| `u_rate.u_lambda_block_gate` | 5 | first coefficient |
| `u_rate.u_rate_gate` | 5 | every coefficient |
| `u_rate.u_branch_gate` | 6 | every coefficient |
| `u_acs.u_state_gate` | 7 | every coefficient |
| `u_traceback.u_level_gate` | 72 | every coefficient |

The stage, rate-table and configuration rules find their gates by name, so
at the first core edge the rules count them (48 stage gates, 192 rate-table
rows and 94 configuration rows) and fail the run on any other count.

The other gates (the root gates, the lane's skid, port and descriptor gates,
the traceback's merge, segment and ring gates, the rate table's input gate,
and the shared part's handshake, capture, control, read, broadcast, QP,
lambda, load and convert gates) are held only to the reset and idle rules.

## Where the rules run

The rules reach inside the design, which the main bench may not do, because
sign-off also runs it on the netlists (its design check reports a bind there
as `bench/inside`). They run as an extra bench of the top instead
(`[[extra_bench]]` in `signoff/dq_quant.toml`), with the main bench's eleven
runs, on the RTL.

| run | rules |
|---|---|
| sign-off of `dq_quant`: mutants and coverage | active, on the RTL and on every mutant, through the extra bench |
| sign-off of `dq_quant` at a release (`--release`) | not active, because sign-off leaves extra benches out of a release |
| sign-off of `dq_quant`: bench and gatesim | not active, since these run the main bench alone |
| sign-off of `dq_engine`: bench, gatesim, mutants and coverage | not active |
| `make power-ratios`, `make scan-sim`, `make xcheck` | not active, since these build their own benches |
| `make gate-rules`, `make gate-rules-broken` | active, on the RTL with the project's cell model from `tb/cells` |

In the flattened design of a mutant run, each gate cell keeps its whole path
as one escaped name, so the rules find the same gates there. On a netlist the
gate cells are flattened into plain logic and nothing would be bound.

`make gate-rules` runs every run of `runs.txt` with the rules on, and all must
pass. `make gate-rules-broken` (a CI step) builds the same bench with
`dq_gate_faults.sv`, which forces one enable per run (or, for the count, adds
a gate), and each rule must end its run in `BENCH FAIL` with its own message:

| fault | run | rule that fires |
|---|---|---|
| a rate-table row 99 of engine 0 enrolled, which the design does not have | `protocol` | gate count |
| engine 1 rate-table row 14 held closed during the first reset | `workload` | reset |
| engine 3 root gate held open after the first reset | `idle` | idle |
| engine 0 stage-3 gate held open from lane 0's first word on | `one_engine` | stage |
| LAMBDA row 5 opened for one cycle in mid-traffic | `one_engine` | configuration rows |
| engine 2 rate-table row 3 opened on two cycles in mid-traffic | `one_engine` | rate-table rows |
