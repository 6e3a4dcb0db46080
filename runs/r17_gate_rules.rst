R17: the clock-gate rules against the top's mutants
===================================================

Sign-off's mutant check of ``dq_quant`` caught 23 of 30 in R08, against a bar
of 26, and 19 of 20 in control logic. Five of the seven survivors were gate
enables: engine 1's rate-table row 47 open on every cycle outside reset, its
row 14 closed during reset, its lambda input gate and engine 0's stage-3 gate
open with their stages empty, and engine 3's traceback busy flag held high,
which keeps its root and merge gates open. None of them changes an output, so
the bench could not see them.

The specification states what every gate enable must do (Adularia-DQ
quantizer specification, Clocks and resets, and Clock gating), and
``tb/dq_gate_checks.sv`` now checks it at every clock-gate cell: forced open in
reset, closed in idle, stage gates only for a cycle that holds a coefficient,
rate-table rows once per pass and configuration rows only on a write. The
rules are described with the bench in ``tb/README.md``.

The first try bound the rules into the main bench, and sign-off's design check
refused it::

    FAIL  design       13 of 14 items passed, 11 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/dq_gate_checks.sv:238 bind dq_quant_tb, tb/dq_gate_checks.sv:239 bind ICGx2_ASAP7_75t_L

The rules then moved to an extra bench of the top with the same eleven runs
(commit ``0e506ef``), and the main bench is as before. A first run there
caught 27 of 30 and 20 of 20 and failed only on the pending row of the
mutants, which was then removed. On commit ``df8c390``, which adds the count
of the gates that the rules name, with that row gone and the RTL as frozen at
``ae09ac7``, ``signoff run signoff/dq_quant.toml --only
design,bench,mutants,coverage -j 4`` gave::

    PASS  design       14 of 14 items passed, 10 s
    PASS  coverage     3 of 3 items passed, 238 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  bench        15 of 15 items passed, 239 s
    PASS  mutants      2 of 2 items passed, 721 s
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

=====================================  ==================  ============================
top mutants                            R08                 R17
=====================================  ==================  ============================
all (bar 26 of 30)                     23 of 30 (77%)      27 of 30 (90%)
control logic (bar 14 of 20)           19 of 20            20 of 20
main bench alone, as at a release      23 of 30, 19 of 20  23 of 30 (76.7%), 19 of 20
=====================================  ==================  ============================

All five gate mutants are caught, four in ``test=protocol`` and engine 3's
busy flag in ``test=idle``. Three survivors remain, and by the traces below
none of them changes an output:

* Engine 2's ``u_odd`` carry-save bit 2 of ``u_level3`` (``a ^ b`` forced
  to 1). The product's two low sum bits come from row 0 alone and no carry
  reaches bit 2, so this sum bit equals bit 2 of the product. Forcing it
  matters only where that bit is 0, and there the low five bits are at most
  27, so the added 4 never carries into bit 5, where the branch cost and the
  saturation bit start.
* Engine 3's ``u_zero`` distortion sum bit 0 forced to 1. Bit 0 of the
  carry word and of the shifted distortion is always 0, so the forced bit
  changes only bit 0 of the total, which the branch cost drops.
* Context-RAM bit 53 inverted at the write port of buffer 0. Bit 53 is bit 5
  of the greater-than-3 state, and the converter reads bits 14:9 of each
  state alone.

These traces are not proofs. The check's prover stopped at its time limit on
each of them, as in R08, so they stay survivors within the bar.

The engine's bench is unchanged, and ``signoff run signoff/dq_engine.toml
--only design,bench,mutants -j 4`` gave 26 of 30 and 18 of 20 as before. Two
of the engine's survivors are stage-4 gate mutants, which the rules would see,
but the engine's configuration has no extra bench.

Not run here: gatesim, which runs the main bench alone and is unchanged, and
a release run, where the extra bench does not count and the top's figure is
76.7% against 85%. ``make gate-rules`` passed all eleven runs with the rules
on, and ``make gate-rules-broken`` showed each rule and the gate count failing
on its fault.
