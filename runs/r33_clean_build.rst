R33: release 1.1's flow from a clean clone, and the order of the sign-off runs
==============================================================================

``make signoff RELEASE=1 THREADS=14 SIGNOFF_JOBS=4`` on a clean clone of
commit ``7f11dfd`` (R32's flow, ``1c178b2``, with documents after it), with
an empty ``HOME`` and only the kit's and the flow's variables set. It took
2 hours 53 minutes from the clone to the last project check. The R34 build of
the top (next record) ran beside it at the lowest priority from 40 minutes
in until the engine's final stage.

The builds
----------

=========================================  ============  =================================================
stage                                      wall clock    note
=========================================  ============  =================================================
engine, synthesis to detailed placement    7 min
engine, clock tree                         4 min
engine, global route                       10 min
engine, detailed route                     71 min        passes ending with 8,723, 1,729, 1,397, 43, 17,
                                                         13, 13 and 0 violations, as in R32
engine, ECOs, fill, final                  21 min
engine, views                              2 min         the four sessions side by side
top, floorplan to power ECO                50 min        beside the engine; it then waited for the
                                                         engine's GDS
top, final                                 1 min
=========================================  ============  =================================================

The engine's detailed route took 71 minutes against R32's 65, with the top's
own detailed route on 14 threads beside it for about 25 of them.

``make check-engine-views`` passed: the six views that the engine build wrote
equal the committed ones byte for byte, so the top of this build was built on
the views of the engine that it holds. Every figure of the engine's sign-off
run equals R32's except the RTL simulation time (4.69 s against 4.88 s), and
every figure of the top's equals R32's (setup +15.421 ps, hold +5.083 ps,
68.634 mW), so both levels repeat R32 exactly on 14 threads.

Sign-off
--------

=======================  ==============================================================
run                      verdict
=======================  ==============================================================
engine, plain            SIGNOFF PASS, 28 checks
engine, ``--release``    SIGNOFF PASS, 28 checks
top, plain               SIGNOFF FAIL on ``levels`` alone (29 other checks pass)
top, ``--release``       SIGNOFF FAIL on ``mutants`` (23 of 30, the survivors of R32:
                         1, 7, 10, 16, 21, 26, 29 and control 104) and ``levels``
=======================  ==============================================================

``levels`` failed with ``no run of its own has judged this GDS``. The top's
check of its levels needs a passing run of the engine on the same GDS, and
``make signoff`` started both levels' runs side by side (R32's ordering,
commit ``b8a3fb7``): each run empties its folder when it starts, so the top
found no engine run. In R32 the engine's runs had ended before the top's
started. Commit ``6ec430b`` runs the engine's runs first, then the top's and
the power runs side by side; ``make release`` runs the engine's release run
before the top's.

The project's checks, on this build's databases:

======================  ===================================================================
check                   result
======================  ===================================================================
``make check-final``    PASS: floorplan rules, SLVT 6.0% (engine) and 0.4% (top), 20,330
                        of 20,431 flops behind a clock gate (99.5%)
``make flat-timing``    PASS in both modes: setup +8.46 ps at SS, hold +10.56 ps at SS and
                        +5.02 ps at FF (``func``)
``make scan-sim``       PASS, all 19 chains
``make power-ratios``   PASS: 38.964 mW of standard-cell power at full load, idle 9.56% of
                        it (11.78% of all power), one engine 30.03% (32.81%)
``make xcheck-final``   PASS, 179 levels, 1,670 core edges
======================  ===================================================================

``make signoff`` exited 1, naming the group of sign-off runs; the plain top
run and the top's release run were the two that failed.

What this decided
-----------------

The flow of ``1c178b2`` builds from a clean clone in under three hours and
repeats R32 exactly. The failure was in the order of the sign-off runs, not in
the design. The clone was then brought to commit ``6ec430b`` and ``make
signoff RELEASE=1`` was run in it again (R34).
