R32: ECO routes in minutes, and the top built on committed engine views
=========================================================================

A clean build of release 1.1 (``make signoff`` on a clean clone) took about
six hours in R31's estimate, more than a session can hold beside its release
runs. This run found why each ECO route took 40 to 45 minutes on the engine,
mended it, and rebuilt both levels with the mended flow in the working copy's
build folder. The engine's stages up to its detailed route come from a clean
clone of commit ``346f86e`` (R31's flow), built with ``make signoff
THREADS=14 SIGNOFF_JOBS=4``; that build was stopped in the engine's clock
ECO, once the cause below was found, and its engine folder was copied into the
working copy's build folder, whose stage manifests then matched it.

The clean clone
---------------

The engine's stages reproduced R31's: the detailed route's passes ended with
8,723, 1,729, 1,397 and 43 violations, as in R29's build of the same stages,
and then 17, 13, 13 and 0. On 14 threads the engine took 13 minutes from
synthesis through the clock tree, 14.4 minutes in global route and 65
minutes in detailed route (passes of 7.9, 11.6, 9.4, 6.5, 8.5, 2.7, 2.8 and
15.9 minutes). Its clock ECO then routed as before: 697 violations after the
first pass (7.7 minutes) and 529 after the second (7.3 minutes), where the
build was stopped.

Why an ECO route took so long
-----------------------------

Each ECO takes off the wires of the nets that it touches and lets the
detailed router route them again. The router keeps every net that has its
wires and routes only the others in its first three passes; it stops after
the first pass that leaves no violation. Its first pass on the routed engine,
with no edit at all (``detailed_route -droute_end_iter 0`` on a copy of
``routed.odb``, 7 threads), still reported 635 violations, all of them
"Metal Spacing" between a clock net and a rail or a neighbour on M1 and M2,
such as::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_traceback\/segment_clk\[0\]
        bbox = (3.3660, 10.5390) - (3.4020, 10.5570) on Layer M1

The tree's nets carry a non-default rule of double spacing (210 nets on the
engine), and the router checks it again on the wires that it reads back from
the database, pins included, where its own first route allowed them. Only its
fourth pass, which rips up around each violation, mended them, and each pass
runs over the whole block: 40 to 45 minutes for each ECO route (R29, R31),
whatever the edit.

Three more first passes on copies of ``routed.odb`` (5 threads each, side by
side, 4.6 minutes each):

==================================================  ===================
first pass on the routed engine                     violations after it
==================================================  ===================
no edit, rule off the 210 nets                      0
one hold buffer ahead of a flop's scan input,       0
rule off the 210 nets
the same buffer, and also the wires taken off the   38
45 nets that run on M1 to M3 within 1 um of it
==================================================  ===================

Taking off the neighbours' wires made it worse, since they were then routed
against fixed wires of their own, and was left out. Both ECO routes now take
the rule off every net that they do not route again and put it back once the
router has run (``flow/eco_route.tcl``, commit ``ac77c35``). The touched
nets keep their rule.

The engine with the mended ECO routes
-------------------------------------

From the copied ``routed.odb`` on, on 14 threads:

==========================================  ============================
step                                        result
==========================================  ============================
clock ECO                                   4 leaves cut, 2 drivers moved,
                                            as in R29; route 185, 10, 5, 0
                                            violations, 5.6 minutes (44
                                            minutes in R29); worst clock-pin
                                            slew 54.2 ps at TT, as in R29
timing ECO                                  3 drivers faster for slew; the
                                            same 3 hold misses as R31
hold buffers                                3: ``block_scale3[17]`` +13.1 ps,
                                            ``branch_cost[189]`` +15.7 ps,
                                            ``g_row[6].stored[48]`` +30.7 ps;
                                            route 30, 0 violations, 3.7
                                            minutes (46 minutes in R31)
power ECO                                   SLVT share 25.8% to 6.0% at TT
leakage at TT, before and after             0.128 to 0.045 mW
leakage at SS, before and after             0.858 to 0.359 mW
worst slack after the hold buffers          setup +9.04 ps, hold +5.02 ps
                                            (the session's extraction)
==========================================  ============================

From ``routed.odb`` to the final views took 23 minutes, where R31's ECOs,
fill, GDS and views took about two hours.

The whole ``signoff run --record`` on this engine (4 jobs, 18 minutes)
gave SIGNOFF PASS: 27 checks passed, and frozen, antenna, rebuilt, levels,
goals, faults and record had nothing to judge. Its figures are now in
``runs/signoff.csv``. Against R31's:

==============================  ===========  ===========
figure                          R31          R32
==============================  ===========  ===========
setup slack, SS                 +8.72 ps     +8.46 ps
hold slack, FF                  +4.91 ps     +5.02 ps
hold slack, SS                  +7.17 ps     +7.07 ps
worst slew, SS                  287.5 ps     282.8 ps
clock latency, SS               508.0 ps     509.3 ps
clock skew                      104.3 ps     105.3 ps
clock slew, TT                  54.2 ps      54.2 ps
port skew                       54.3 ps      55.0 ps
cell area                       5,661.9 um2  5,661.9 um2
wire                            215,034 um   215,001 um
power, workload, TT             14.65 mW     14.65 mW
IR drop                         0.91%        0.91%
==============================  ===========  ===========

The ``signoff run --release`` that followed on the same engine (4 jobs, 19
minutes) gave SIGNOFF PASS: 28 checks passed, with the mutants at 86.7% (26
of 30) and 90% (18 of 20), as in R31.

Engine views committed
----------------------

The top read the final engine's views from the engine's build folder, so a
clean build ran the two levels one after the other. The final engine's views
(the abstract, the three Liberty models and the two clock means) are now
committed in ``views/dq_engine``, with a manifest of their hashes, by ``make
engine-views-commit`` (commit ``1c178b2``, views of this engine), and the top
is built on them from its floorplan on. ``make check-engine-views`` passes
only when the views that a build of the engine writes equal the committed
ones byte for byte; on this engine it passed, and ``make
check-engine-views-broken`` failed as it must on a copy with one changed
figure::

    views: FAIL dq_engine_slow.lib: differs, line 159: committed 'values("9364.754");', built 'values("364.754");'

``make signoff`` now builds the two levels side by side (the top waits for
the engine only for its GDS, at its last stage), checks the views, runs both
sign-off runs and the power runs side by side, with both release runs when
``RELEASE=1``, and then the project's other checks.

Top
---

The top was built again from its floorplan on, on the committed views of this
engine, on 14 threads beside the engine's sign-off runs: 45 minutes from the
floorplan to GDS (its synthesis, 5 minutes, ran earlier, while the engine
routed). Detailed route ended with 0 violations after seven passes (5,952,
935, 810, 26, 1, 1, 0) in 25.6 minutes. Its ECOs, on the sessions' own
extraction:

==========================================  ============================
step                                        result
==========================================  ============================
clock ECO                                   no leaf cut; worst clock-pin slew
                                            61.2 ps at TT at ``clkload20/A``,
                                            as in R31
timing ECO                                  31 drivers faster for slew, 15
                                            cells slower for hold
hold buffers                                2: ``u_context.tbl_we[2]`` to
                                            +18.3 ps and
                                            ``u_config.g_lambda[59].value[2]``
                                            to +16.4 ps; route 8, 1, 1, 0
                                            violations, 2.3 minutes (40
                                            minutes for one buffer in R31)
power ECO                                   4,134 cells to slower twins;
                                            worst setup +38.7 to +15.4 ps
SLVT share, TT, before and after            10.7% to 0.4%
leakage at TT, before and after             0.023 to 0.008 mW
leakage at SS, before and after             0.174 to 0.078 mW
worst slack after the power ECO             setup +15.4 ps, hold +5.08 ps
                                            (the session's extraction)
==========================================  ============================

The whole ``signoff run --record`` on the final top (4 jobs, 29 minutes,
beside the release run and the power runs) gave SIGNOFF PASS: 29 checks
passed, and frozen, antenna, rebuilt, faults and record had nothing to judge.
Its figures are now in ``runs/signoff.csv`` beside the engine's. Against
R31's:

==============================  ===========  ===========
figure                          R31          R32
==============================  ===========  ===========
setup slack, SS                 +15.0 ps     +15.4 ps
hold slack, FF                  +4.77 ps     +5.08 ps
hold slack, SS                  +21.4 ps     +19.3 ps
worst slew, SS                  295.7 ps     292.7 ps
clock latency, SS               658.8 ps     658.4 ps
clock skew                      80.7 ps      79.9 ps
clock slew, TT                  43.9 ps      44.0 ps
port skew                       13.1 ps      13.4 ps
cell area (top's own)           1,760.1 um2  1,760.1 um2
wire (top's own)                147,852 um   147,785 um
power, workload, TT             68.63 mW     68.63 mW
IR drop                         1.01%        1.01%
mutants                         27 of 30,    27 of 30,
                                20 of 20     20 of 20
==============================  ===========  ===========

The top's sign-off configuration still charges each engine R31's 14.651 mW;
this engine's run read 14.653 mW.

The ``signoff run --release`` on the same top (4 jobs, 31 minutes) ended
SIGNOFF FAIL on the mutants alone, as in R25 and R31: the main bench, which
alone counts at a release, caught 23 of 30 against 26, with the same
survivors (1, 7, 10, 16, 21, 26, 29, and 104 among the control mutants, where
19 of 20 against 14 passed). The 29 other checks passed.

Project checks and power
------------------------

On the final databases of both levels, beside the top's sign-off runs:
``make check-final`` passed (floorplan rules, SLVT share 6.0% and 0.4%, 59.2%
of the core used, 20,330 of 20,431 flops behind a clock gate), ``make
scan-sim`` shifted through every chain of both levels, and ``make
xcheck-final`` passed (179 levels, 1,670 core edges). ``make flat-timing``, on the parasitics of
both ``--record`` runs (``FLAT_ENGINE_SPEF`` and ``FLAT_TOP_SPEF``, since
these runs kept folders of their own), passed in both modes: setup +8.46 ps
at SS (the engine's own path), hold +10.56 ps at SS and +5.02 ps at FF.

``make power-ratios``, at TT from gate-level activity of the workload:

===============  ==========  ============  ==========  ============  =====
run              cells (mW)  of full load  total (mW)  of full load  limit
===============  ==========  ============  ==========  ============  =====
full load        38.964                    81.388
idle             3.724       9.56%         9.588       11.78%        15%
one engine busy  11.699      30.03%        26.703      32.81%        40%
===============  ==========  ============  ==========  ============  =====

Standard-cell power at full load is 38.96 mW, 10.8% under R21's 43.69 mW (the
target is at least 10%), and within 0.03% of R31's 38.95 mW.
``doc/power.rst`` was written again from these runs (``make power-report
POWER_RUN=R32 POWER_COMMIT=1c178b2``).

Integration views
-----------------

``make views`` and ``make check-views`` ran on R32's final databases (4
threads, about 20 minutes beside CI). Plain ``sta`` on the views gave
sign-off's slack in both modes (``func`` at SS: setup +15.42 ps, hold +19.32
ps), and the top's models passed at SS and FF. The check failed on the
engine's models alone, at three ports::

    FAIL  model SS dq_engine     370 port checks within 8 ps of the netlist, earliest outputs within 50 ps
            scan_out[0] latest: +398.75 ps on the netlist, +416.59 ps on the model
            scan_out[1] latest: +390.54 ps on the netlist, +422.09 ps on the model
            scan_out[2] latest: +338.19 ps on the netlist, +348.43 ps on the model

and the same three at FF (19.1, 32.0 and 11.9 ps apart). The engine's model
leaves out each output net's own RC delay, and since R26 the chains are
stitched after placement, so a chain's last flop can sit far from its pin.
The model was not mended in this run; the miss is listed in the README.
``doc/integration.rst`` has an R32 column in its table of figures, and its
text still gives R21's.

.. image:: r32_top_routed.png
   :width: 100%

The picture is the same as R31's at this size.
