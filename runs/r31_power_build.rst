R31: the engine with the slew give-back, the top on it, signed off
===================================================================

The engine was built again from its timing ECO on, in the working copy's
build folder, on R29's clock-ECO database (``eco.odb``), with the working
copy at commit ``1a329f5`` (so with the timing ECO's slew give-back of
``73716ea``) on 12 threads. The top was then built again on that engine's
final views from its clock tree on, on 10 threads. The flow's files are the
same at ``1a329f5`` and ``91fd5b9``, the commit that the power report names;
``91fd5b9`` changed only records and the top's sign-off configuration. Both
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

The whole ``signoff run --record`` on the final top (4 jobs, 56 minutes)
gave SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, faults
and record had nothing to judge. Its figures are now in ``runs/signoff.csv``
beside the engine's. Against R25's:

==============================  ===========  ===========
figure                          R25          R31
==============================  ===========  ===========
setup slack, SS                 +28.3 ps     +15.0 ps
hold slack, FF                  +5.5 ps      +4.77 ps
hold slack, SS                  +21.5 ps     +21.4 ps
worst slew, SS                  275.5 ps     295.7 ps
clock latency, SS               671.8 ps     658.8 ps
clock skew                      79.9 ps      80.7 ps
clock slew, TT                  55.9 ps      43.9 ps
port skew                       27.0 ps      13.1 ps
cell area (top's own)           1,757.5 um2  1,760.1 um2
wire (top's own)                149,824 um   147,852 um
power, workload, TT             71.78 mW     68.63 mW
IR drop                         1.06%        1.01%
mutants                         27 of 30,    27 of 30,
                                20 of 20     20 of 20
==============================  ===========  ===========

The top's power figure charges each engine the 14.651 mW of the engine's own
sign-off run (R25's charged 15.427 mW), so it is an estimate of the block
that the power runs below measure.

The ``signoff run --release`` on the same top (6 jobs, 41 minutes) ended
SIGNOFF FAIL on the mutants alone, with 29 checks passed and the record
within its bounds. The release counts the main bench without the clock-gate
rules, which catches 23 of 30 (76.7%, bar 85%); the survivors are the same
mutants as in R22 (1, 7, 10, 16, 21, 26, 29 and the control mutant 104). This
is release 1.0.1's open bar, unchanged.

``make signoff-project`` on both final databases (4 threads):

==================  ======================================================
check               result
==================  ======================================================
``check-final``     PASS: block utilization 59.2%, SLVT 6.0% (engine) and
                    0.4% (top), 20,330 of 20,431 flops gated (99.5%), every
                    floorplan rule
``flat-timing``     FAIL as run, since it reads the parasitics of sign-off's
                    default folders and the sign-off runs had their own
                    (``--out``); run again on those parasitics
                    (``FLAT_ENGINE_SPEF`` and ``FLAT_TOP_SPEF``) it passed:
                    func setup +8.72 ps at SS, hold +10.58 ps at SS and
                    +4.77 ps at FF; shift hold +10.58 and +4.77 ps
``scan-sim``        PASS, every chain of both levels
``power-ratios``    PASS: idle 9.55% of full load on cells (11.78% on all
                    power), one engine busy 30.02% (32.81%)
``xcheck-final``    PASS: 179 levels checked, 1,670 core edges
==================  ======================================================

Block power
-----------

The power runs of ``make power-ratios`` on the two final databases (TT,
gate-level activity of the workload) put the block's standard-cell power at
full load at 38.953 mW (the level tables of ``doc/power.rst`` sum to 38.956
mW). That is 10.8% under R21's 43.685 mW, the issue's base, and 10.9% under
R25's 43.741 mW, so the target of at least 10% under R21 is met, with 0.37
mW to spare. By group against R25: the clock trees 12.660 to 10.172 mW
(-19.7%), the combinational cells 19.476 to 17.209 mW (-11.6%), the
registers 11.354 to 11.322 mW, the clock gates 0.250 to 0.254 mW. Each engine
gives 1.15 to 1.22 mW (-11%), the top's own cells 0.05 mW (-4%). Idle falls
from 4.317 to 3.720 mW, most of it combinational (-48%).

The build carries three of the four changes that the power work named: the
chains stitched after placement (R26), the engine's tree without dummy loads
and with larger leaf clusters (R27), and the threshold-voltage recovery
after routing (R28). Their shares were estimated apart only for the last two
(R27, R28); the stitching's share of the block figure was not measured
alone. The fourth, folding the engine's root clock gate into
the unit gates, was not needed for the target and is not started; size
recovery was not tried either.
