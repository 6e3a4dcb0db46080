R30: the top built on R29's engine, to GDS
==========================================

The top was built again from its floorplan on R29's final engine (the
engine of commit ``7c5f070``, before the timing ECO's slew give-back of
``73716ea``), with the top's scripts of commit ``eca6988`` in the working
copy's build folder, on 10 threads to detailed route and 14 for the ECOs.
The top's leaf-wire cut is off (``ECO_LEAF_WIRE`` in the top's
configuration): with it on, the clock ECO took ten 7-sink row leaves of the
lambda table and its route left 900 violations after the first pass, so
that run was stopped.

The ECOs, on the sessions' own extraction:

==========================================  ============================
step                                        result
==========================================  ============================
clock ECO                                   no leaf cut; worst clock-pin slew 61.6 ps at TT
                                            at ``clkload20/A``, 1 of 1,596 pins over 55 ps
timing ECO                                  33 drivers faster for slew, 9 cells slower for hold
hold buffers                                2 (``u_context.tbl_we[2]`` +2.10 to +17.2 ps,
                                            ``u_context.take[1]`` +4.20 to +21.8 ps);
                                            route 448, 447, 447, then 4 and 0 violations
power ECO, SLVT share at TT                 10.7% to 0.4%
leakage at TT, before and after             0.023 to 0.008 mW
leakage at SS, before and after             0.174 to 0.078 mW
worst slack after the power ECO             setup +16.2 ps, hold +4.98 ps
==========================================  ============================

Not run at the time of this record: the top's sign-off run, the power runs
of ``make power-ratios`` (started as the record was written) and every other
project check. The block's full-load figure against the target therefore has
no value from this build. The worst clock-pin slew that the clock ECO reads,
61.6 ps at a dummy load's input, is over the 60 ps bar if sign-off reads it
the same way; R25's sign-off read 55.9 ps for the same tree, and the clock
ECO's own figure for R25's top is not on record.
