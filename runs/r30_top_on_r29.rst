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

Not run when the build was made: the top's sign-off run and the project's
checks. What ran on R30's final databases afterwards, at commit ``1a329f5``
with the databases copied aside so that the next build could not change them:

- The power runs of ``make power-ratios`` (TT, gate-level activity of the
  workload, R29's engine inside R30's top). Standard-cell power at full load
  is 38.954 mW against R25's 43.738 mW and R21's 43.685 mW, 10.8% under
  R21's: the target of at least 10% is met on this pair, with 0.37 mW to
  spare. Idle is 9.55% of full load on standard cells (11.77% on all power)
  and one engine busy 30.02% (32.81%), both passing.
- Sign-off's ``clocks`` and ``electrical`` checks of the top alone
  (``--only clocks,electrical``, on the engine views of R29): both PASS.
  Sign-off reads the clock slew at 44.6 ps, so the clock ECO's 61.6 ps at
  a dummy load's input is not a clock-pin slew that sign-off judges. Skew
  80.8 ps, latency 658.9 ps at SS, port skew 12.8 ps.

==================  ==========  ==========  ========  ==========
standard cells, mW  clock tree  registers   clock     combina-
                                            gates     tional
==================  ==========  ==========  ========  ==========
R25, four engines   11.814      11.292      0.217     19.241
R30, four engines   9.358       11.259      0.221     16.994
R25, top            0.846       0.063       0.033     0.235
R30, top            0.814       0.063       0.033     0.217
==================  ==========  ==========  ========  ==========

The clock trees give 2.49 mW (20%) and the combinational cells 2.27 mW
(12%), from the new engine tree and the power ECO; the registers are
unchanged. No other sign-off check ran on R30, which is no release
candidate: its engine fails sign-off on slew (R29).
