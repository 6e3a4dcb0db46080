R23: the top's release mutants, prover time and RTL assertions
===============================================================

A release counts the main bench alone, and there the top catches 23 of 30
mutants against a bar of 26 (R22). Two routes that sign-off documents were
left: more time for the prover, and the clock-gate rules as assertions in the
RTL. Neither moves the count. Every run below is ``signoff run --only
mutants`` with its own ``--out``, on commit ``bdc969f``'s sources (the RTL of
``ae09ac7``), with a copy of ``signoff/dq_quant.toml`` that leaves out the
extra bench of the clock-gate rules, as a release does.

Prover time
-----------

``patience`` multiplies the time-outs of sign-off's tools. We ran the check at
the project's 3, at 12 and at 48. The draw, the verdicts and the survivors
came out the same in all three:

=========  ====  ==========  =====================================  ==========
patience   jobs  time        caught (all), control                  equivalent
=========  ====  ==========  =====================================  ==========
3          3     862 s       23 of 30, 19 of 20                     25
12         6     567 s       23 of 30, 19 of 20                     25
48         3     868 s       23 of 30, 19 of 20                     25
=========  ====  ==========  =====================================  ==========

Each survivor's proof is one ABC run, and its command line, written beside its
log by the check, carries the same CPU limit at every patience::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof1.blif; strash; miter proof.aig;
        scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

So every survivor's proof stopped at 20 s of CPU with an empty log, neither
proved nor set aside, at 3, 12 and 48 alike:

======  ==================================================  ===================
number  mutant                                              proof
======  ==================================================  ===================
1       engine 1, rate-table row 47's gate open out of      undecided at 20 s
        reset
7       engine 2, carry-save bit 2 of ``u_level3`` forced   undecided at 20 s
10      engine 1, lambda input gate held open               undecided at 20 s
16      context-RAM bit 53 inverted                         undecided at 20 s,
                                                            not set aside
21      engine 1, row 14's gate closed during reset         undecided at 20 s
26      engine 3, distortion sum bit 0 forced               undecided at 20 s
29      engine 3, traceback busy held high                  undecided at 20 s
104     engine 0, candidate stage-3 gate held open          undecided at 20 s
        (control)
======  ==================================================  ===================

The setting reaches neither the proof nor the RAM analysis that would set
mutant 16 aside, against what ``signoff help function`` says of the prover's
minute. We record it as seen and left ``patience`` at 3. CI runs the mutants
in ``bench-top`` at the same patience, so its time does not change.

Assertions in the RTL
---------------------

We wrote one rule of the specification's clock gating as an immediate
assertion in ``dq_rate_table``, beside each row's gate: out of reset, the
gate opens for its own row's write alone. In a copy of the RTL with mutant 1's
change made by hand in every row, the top bench's ``test=one_engine`` run on
Verilator stops at the assertion::

    [35000] %Error: dq_rate_table.sv:92: Assertion failed in dq_quant_tb.dut.u_engine0.u_rate_table.g_row[0]:
        rate-table row 0 gate opened with no write

The mutant check on the same sources (691 s, 4 jobs) still counts mutant 1 as
a survivor, and all the other verdicts are unchanged. Its own read script,
written into the run folder, reads the RTL with ``--ignore-assertions`` and
then runs ``chformal -remove``, and the benches simulate the netlist that Yosys
writes from that read (``mutated.v``, with no assertion in it). Assertions in
the RTL therefore never reach the mutant runs. The assertion was not
committed, and the RTL stays frozen at ``ae09ac7``.

Result
------

The top's release bar on mutants stays open at 23 of 30, tried three ways:
the extra bench of the clock-gate rules (R17), which a release does not
count, tests at the ports (R22), where none of the survivors changes an
output, and here the prover's time and RTL assertions, which the check does
not use. The survivors and what limits each are in R22. The design and the
draw were not changed.
