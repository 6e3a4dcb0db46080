R34: the engine's models with their output nets' resistance, and release 1.1's sign-off
========================================================================================

``make check-views`` failed on R32's databases at three ports of the engine's
models. write_timing_model builds each output's table from the driver's own
table and leaves out the resistance of the net between the driver and the
port. Since R26 the engine's chains are stitched after placement, so a
chain's last flop can sit far from its ``scan_out`` pin, and those three nets
are long. The top's model already added each output net's resistance to its
tables (Chip integration, Views). The engine's models now get the same step,
``flow/model_wires.py`` on the SPEF that ``flow/write_views.tcl`` extracts from
the final engine (commit ``288dfcf``). The placed and globally routed
engines' views, which have no extracted nets, are not changed.

Engine models against the engine netlist
----------------------------------------

Latest output arrival, model minus netlist slack (positive where the model is
kinder), with 10 fF on every output, on R32's engine:

=====================  ==========  ==========  ==========  ==========
port                   SS before   SS after    FF before   FF after
=====================  ==========  ==========  ==========  ==========
``scan_out[0]``        +17.84 ps   -5.02 ps    +19.09 ps   -3.76 ps
``scan_out[1]``        +31.55 ps   within      +31.99 ps   within
``scan_out[2]``        +10.24 ps   within      +11.90 ps   within
``pass_req_buf``       within      -7.65 ps    within      -5.83 ps
=====================  ==========  ==========  ==========  ==========

"within" is inside the 8 ps bar and not the worst port of its class, whose
figure alone the check prints. The
correction is ln 2 of the Elmore delay of the net's resistance into the load
outside it, so it reads a little late. ``pass_req_buf`` is now 7.65 ps later
on the model than on the netlist at SS, 0.35 ps inside the bar, which is a
weakness of the first-order estimate and is listed. At the table's largest
load (737 fF) the correction reaches 2.2 ns on ``scan_out[1]``, a net of
about 4.5 kOhm. The engine's LEF and its mean clock latencies (504.3 ps at
SS, 308.1 ps at FF) are unchanged. The new views were committed (commit
``1ed5879``, from commit ``288dfcf``).

The top on the new models
-------------------------

The top's stages from its clock tree on read the engine's models, so the top
was built again from there (14 threads, at the lowest priority beside R33's
clean build): clock tree 2.2 minutes, global route 4.1, detailed route 49
(7 passes, ending 5,921, 974, 766, 18, 6, 6 and 0). Its ECOs:

==========================================  =================================
step                                        result
==========================================  =================================
clock ECO                                   no leaf cut; worst clock-pin slew
                                            61.5 ps at TT at ``clkload20/A``
                                            (61.2 ps in R32)
timing ECO                                  32 drivers faster for slew, none
                                            slower for hold
hold buffers                                none needed
power ECO                                   4,140 cells to slower twins
SLVT share, TT, before and after            10.7% to 0.4%
leakage at TT, before and after             0.0234 to 0.0082 mW
leakage at SS, before and after             0.1741 to 0.0781 mW
==========================================  =================================

``signoff run --record`` (4 jobs, 42 minutes beside the clean build) gave
SIGNOFF PASS with 29 checks. ``signoff run --release`` failed on the mutants
alone, with R32's survivors (1, 7, 10, 16, 21, 26, 29 and control 104). Against
R32:

==============================  ===========  ===========
figure                          R32          R34
==============================  ===========  ===========
setup slack, SS                 +15.4 ps     +22.6 ps
hold slack, FF                  +5.08 ps     +5.13 ps
hold slack, SS                  +19.3 ps     +17.1 ps
worst slew, SS                  292.7 ps     285.8 ps
clock latency, SS               658.4 ps     648.2 ps
clock skew                      79.9 ps      82.7 ps
clock slew, TT                  44.0 ps      48.6 ps
port skew                       13.4 ps      22.1 ps
cell area (top's own)           1,760.1 um2  1,760.6 um2
wire (top's own)                147,785 um   147,907 um
power, workload, TT             68.63 mW     68.63 mW
IR drop                         1.01%        1.01%
mutants                         27 of 30,    27 of 30,
                                20 of 20     20 of 20
==============================  ===========  ===========

``make check-views`` on these databases passed every item: plain ``sta`` on the
delivered SDCs gave sign-off's slack within 1.5 ps (``func`` at SS: setup
+22.61 ps, hold +16.61 ps, against sign-off's +22.61 and +17.13 ps), and all four models held to their netlists at SS and FF (370
ports of the engine, 743 of the top).

Release build
-------------

The clean clone of R33 was brought to commit ``6ec430b`` (this flow, with the
sign-off runs in order) and ``make signoff RELEASE=1 THREADS=14
SIGNOFF_JOBS=4`` was run in it again. Its stage manifests rebuilt exactly what
the changes reach: the engine's views (equal to the committed ones, so
``make check-engine-views`` passed) and the top from its clock tree on. The
engine's stages through its final database are R33's, built in that clone
from nothing. The engine's views and the top's stages from its clock tree
to GDS took 40 minutes, the engine's runs 18, the top's runs and the power
runs 34, and the project's checks 10.

=======================  ==============================================================
run                      verdict
=======================  ==============================================================
engine, plain            SIGNOFF PASS, 28 checks
engine, ``--release``    SIGNOFF PASS, 28 checks
top, plain               SIGNOFF PASS, 30 checks (``levels`` among them)
top, ``--release``       SIGNOFF FAIL on ``mutants`` alone (23 of 30, the same
                         survivors), 29 other checks pass
=======================  ==============================================================

The top's plain run gave every figure of the working folder's ``--record``
run above, apart from the RTL simulation time, so the top repeats on 14
threads too. The project's checks passed: ``make check-final`` (SLVT 6.0% and
0.4%, 59.2% of the core, 20,330 of 20,431 flops gated), ``make flat-timing``
(setup +8.46 ps at SS, the engine's own path, hold +10.56 ps at SS and +5.02
ps at FF, and +49.1 ps on the lane inputs, ``coef_first`` into engine 1),
``make scan-sim`` (all 19 chains), ``make power-ratios`` and ``make
xcheck-final``. ``make signoff`` exited 1 on the top's release run alone, which it reports
under the label of its group (``signoff-top/power-ratios/release-top``).

===============  ==========  ============  ==========  ============  =====
run              cells (mW)  of full load  total (mW)  of full load  limit
===============  ==========  ============  ==========  ============  =====
full load        38.962                    81.386
idle             3.722       9.55%         9.586       11.78%        15%
one engine busy  11.697      30.02%        26.702      32.81%        40%
===============  ==========  ============  ==========  ============  =====

Standard-cell power at full load is 38.96 mW, 10.8% under R21's 43.69 mW.
``doc/power.rst`` was written from these runs (``make power-report
POWER_RUN=R34 POWER_COMMIT=6ec430b``).

.. image:: r34_top_routed.png
