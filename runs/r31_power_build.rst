R31: the engine with the slew give-back, the top on it, signed off
===================================================================

The engine was built again from its timing ECO on, in the working copy's
build folder, on R29's clock-ECO database (``eco.odb``), with the flow of
commit ``73716ea`` and later (the timing ECO's slew give-back) on 12
threads. The top was then built again on that engine's final views from its
clock tree on, with the scripts of commit ``91fd5b9``, on 10 threads. Both
levels had their whole sign-off runs on these databases, then the project's
own checks. The stages before the engine's clock ECO are R29's, built from
commit ``ced56d8`` on; a clean clone's build of the same flow is the release
build and has its own record.

Engine
------

The timing ECO did what commit ``73716ea`` was for::

    eco timing: hold twin of u_candidate/valid1$_SDFF_PN0_ goes back, u_candidate/place4846/A at 323.4 ps
    eco timing: 28 cells slowed for hold
    eco timing: 33 cells to swap to a twin, none added or moved here
    eco hold: 3 endpoints listed

==========================================  ============================
step                                        result
==========================================  ============================
timing ECO, slew                            3 drivers to faster twins
timing ECO, hold                            28 cells to slower twins, one
                                            taken back for slew (``valid1``)
hold buffers                                3: ``block_scale3[17]`` -0.83 to
                                            +12.9 ps, ``g_row[6].stored[48]``
                                            +4.13 to +27.5 ps,
                                            ``branch_cost[189]`` +4.85 to
                                            +16.5 ps; route 410, 361, then
                                            1 and 0 violations, 46 minutes
power ECO                                   12,498 cells to slower twins
                                            (guards of 150 to 35 ps)
SLVT share, TT, before and after            25.8% to 6.0%
leakage at TT, before and after             0.128 to 0.045 mW
leakage at SS, before and after             0.858 to 0.358 mW
worst slack after the power ECO             setup +8.72 ps, hold +4.91 ps
                                            (the session's extraction)
==========================================  ============================

The whole ``signoff run --record`` on the final engine (4 jobs, 22 minutes)
gave SIGNOFF PASS: 27 checks passed, and frozen, antenna, rebuilt, levels,
goals, faults and record had nothing to judge. Its figures are now in
``runs/signoff.csv``. Against R25's sign-off and R29's failed run:

==============================  ===========  ===========  ===========
figure                          R25          R29          R31
==============================  ===========  ===========  ===========
verdict                         PASS         FAIL (slew)  PASS
setup slack, SS                 +13.1 ps     +8.72 ps     +8.72 ps
hold slack, FF                  +5.05 ps     +4.91 ps     +4.91 ps
hold slack, SS                  +16.4 ps     n/a          +7.17 ps
worst slew, SS                  287.0 ps     322.8 ps     287.5 ps
clock latency, SS               522.4 ps     508.0 ps     508.0 ps
clock skew                      124.0 ps     104.4 ps     104.3 ps
clock slew, TT                  41.2 ps      54.2 ps      54.2 ps
port skew                       53.7 ps      54.5 ps      54.3 ps
cell area                       5,649.9 um2  5,661.9 um2  5,661.9 um2
wire                            220,986 um   215,037 um   215,034 um
power, workload, TT             15.43 mW     14.65 mW     14.65 mW
of which standard cells         6.99 mW      6.21 mW      6.21 mW
IR drop                         0.91%        n/a          0.91%
==============================  ===========  ===========  ===========

R25's standard-cell figure is its total less the ring macros' 8.44 mW,
which none of the changes touched. The worst slew is now at a scan flop's D pin in the rate table
(``g_row[10].stored[49]``), 287.5 ps at SS. The engine's power figure is
sign-off's, from the engine's own workload run; the block's figure against
the target is the top's, below. The top's sign-off configuration now charges
each engine 14.651 mW, this run's figure, where it charged R25's 15.427 mW.

The ``signoff run --release`` that followed on the same engine (4 jobs, 30
minutes) gave SIGNOFF PASS: 28 checks passed, with the record within its
bounds and the mutants at 86.7% (26 of 30) and 90% (18 of 20), as in R25.

Top
---

On the new engine views the top's build began again at its clock tree (the
views' abstract was unchanged, so R30's floorplan and placement stood). Its
ECOs, on the sessions' own extraction:

==========================================  ============================
step                                        result
==========================================  ============================
clock ECO                                   no leaf cut; worst clock-pin slew
                                            61.2 ps at TT at ``clkload20/A``,
                                            1 of 1,596 pins over 55 ps
timing ECO                                  32 drivers faster for slew, 10
                                            cells slower for hold
hold buffers                                1: ``u_context.tbl_we[2]`` +3.20
                                            to +19.0 ps; route 448, 444, 444,
                                            20, 1, 1, then 0 violations, 40
                                            minutes on 10 threads
power ECO                                   4,130 cells to slower twins;
                                            worst setup +40.2 to +15.0 ps
SLVT share, TT, before and after            10.7% to 0.4%
leakage at TT, before and after             0.023 to 0.008 mW
leakage at SS, before and after             0.174 to 0.078 mW
worst slack after the power ECO             setup +15.0 ps, hold +4.77 ps
                                            (the session's extraction)
==========================================  ============================

The clock ECO's 61.2 ps is at the input of a dummy load, a pin that clocks
nothing; sign-off's clock check reads the clock slew at the registers (44.6
ps on R30's top, the same tree).
