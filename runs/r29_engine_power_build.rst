R29: the engine built with the power changes, to detailed route and the ECOs
==============================================================================

The engine was built again from its placement with the changes of R26 (chains
stitched after the final global placement), R27 (the tree without dummy loads
and with clusters of 24 sinks within 50 um) and R28 (the power ECO), with the
scripts of commits ``ced56d8`` to ``6d99b32`` in the working copy's build
folder, on 10 threads from the tree on (placement on 4). Synthesis and the floorplan were R25's and did not run
again. The top was not built, so there is no full-load power figure yet.

Placement, the tree and global route came out exactly as the trials of R26 and
R27 on fewer threads (HPWL 154,381 um, 5,649 hold buffers at the tree,
275,984 um of global route). Detailed route took 2 h 28 min (R25: 1 h 4 min on
12 threads), 19 h 20 min of CPU against 10 h 6 min, because 13 violations
stayed through three iterations before its stubborn-tile pass cleared them.

==============================  =================  ==================
figure                          R25                R29
==============================  =================  ==================
WNS after the tree's repair     +12.4 ps           +6.1 ps
hold buffers at the tree        3,915              5,649
WNS after global route          +5.69 ps           +5.09 ps
global route overflow           0                  0
routed wire                     220,986 um         214,941 um
router violations at the end    0                  0
==============================  =================  ==================

.. image:: r29_engine_routed.png

The routed engine before the ECOs, cells coloured by unit: from the west the
lane input, the candidate unit above the traceback, the rate table, the rate
unit, and the ACS around the two ring macros.

The clock ECO's report on the routed database, at TT on its own extraction,
then showed what the placement-parasitic estimate of R27 had not::

    eco: 0 leaf clock nets wider than 50 um
    eco: worst clock-pin slew 85.3 ps at u_traceback/head_valid$_SDFF_PN0_/CLK, 18 of 4718 pins over 55 ps
    eco: mean clock arrival 405.3 ps; port register furthest from it u_traceback/lvl_valid$_SDFF_PN0_, 42.1 ps

R25 read 41.2 ps with no pin over 55 ps, against a sign-off bar of 60 ps at TT.
Two nets carry all 18 pins. ``clknet_1_0_0_root_clk_regs`` is an upper branch
of the root gate's register tree that drives 12 flops directly, and its BUFx12
stood at x = 82 um with the flops between 14 and 51 um (85.3 ps). The leaf
``clknet_leaf_6_u_rate/branch_clk`` holds 24 sinks over 38 by 29 um behind a
BUFx8 (73.2 ps). Neither is wider than the 50 um that the leaf split looks
for, so the span rule let both through. With clusters of up to 24 sinks, the
leaves are larger, and the driver's own distance now counts.

The ECO now also cuts in two, at the median of the longer side, every leaf
whose sinks and driver span more than 60 um in x and y together
(``ECO_LEAF_WIRE``, ``flow/leaf_wire.tcl``). The half nearer the driver stays
on it, the driver moves to that half's centroid when it is more than 10 um
away, and the other half gets a copy of the driver. On this database that
takes four nets (the two above and two more branch and rate leaves at 65 and
62 um), moves two drivers (53.4 and 17.9 um) and adds four buffers.

The timing ECO stopped on the old ECO's database: a driver over the slew limit
was the ``scan_out[1]`` port, whose bus bit the port lookup could not find.
The chains are now stitched after placement, so the chain's last flop can sit
far from its pin. The ECO sessions now share one lookup for ports and pins,
which tries the plain bus-bit name first (``flow/eco_twins.tcl``).

The clock ECO with the new cut was first stopped after three passes of its
detailed route (697, 529 and 524 violations). Run again on the same database
and 14 threads, it went on to 9 violations in its fourth pass, when the
router widens its rip-up, and to 0 in its fifth, 44 minutes in all. The cut
did what it was for::

    eco: worst clock-pin slew 54.2 ps at u_acs/cost_in[42]$_DFF_P_/CLK, 0 of 4718 pins over 55 ps
    eco: mean clock arrival 406.3 ps; port register furthest from it u_traceback/lvl_valid$_SDFF_PN0_, 41.9 ps

The router passes over the whole block in every iteration, however few nets
are dirty, so each pass takes 8 to 17 minutes whatever the edit.

The timing ECO then stopped twice, both times in the flow:

- Its slew step reached the ``scan_out[1]`` port, whose slew the extraction
  read at 314.3 ps, and the timer takes no port in ``get_nets -of_objects``.
  The drivers on a port's net now come from the database (commit ``d77f0ff``),
  and the port's ``wire4882`` took its SLVT twin.
- Its hold rounds left ``u_lane_input/block_scale3[17]`` at -0.83 ps at FF.
  Its scan input hangs on the QN of ``u_acs/col_last``, a flop beside it, on
  the half of ``clknet_1_0_0_root_clk_regs`` that the clock ECO gave a new
  driver (``wire_clkbuf_1``). The launching clock now comes 295.8 ps in at FF
  against the capturing flop's 327.7 ps, and the only cell on the path, the
  launching flop, was already RVT. Each hold path that the swaps leave under
  the 5 ps margin now gets one RVT BUFx2 ahead of its endpoint pin, placed and
  routed alone, with the database extracted again for the power ECO
  (``flow/eco_hold.tcl``, commit ``7c5f070``).

With both fixes the ECOs ran through, on 14 threads:

==========================================  ============================
step                                        result
==========================================  ============================
timing ECO, slew                            3 drivers to faster twins
timing ECO, hold                            29 cells to slower twins
timing ECO, setup                           2 cells to faster twins
hold buffers                                2 (``block_scale3[17]`` -0.83 to +12.9 ps,
                                            ``branch_cost[189]`` +4.85 to +16.5 ps);
                                            route 361, 7, 1, 0 violations,
                                            40 minutes
worst slack after the hold buffers          setup +9.32 ps, hold +4.91 ps
power ECO                                   12,497 cells to slower twins
SLVT share, TT, before and after            25.8% to 6.0%
leakage at TT, before and after             0.128 to 0.045 mW
leakage at SS, before and after             0.858 to 0.359 mW
worst slack after the power ECO             setup +8.72 ps, hold +4.91 ps
==========================================  ============================

The slacks are the ECO sessions' own, on their extraction at SS and FF; the
sign-off run's figures are in the record of the build that follows. Fill and
GDS then ran on the power ECO's database (``build/dq_engine/final.odb``).

Sign-off
--------

A whole ``signoff run --record`` on this engine (commit ``7c5f070``, 4 jobs)
ended SIGNOFF FAIL, with 26 checks passed and one failed:

    fail slew/func/SS: 2 pins over; worst u_candidate/place4846/A 0.3228 ns (at most 0.32), u_candidate/place4845/A 0.3228 ns (at most 0.32)

Both pins hang on the QN of ``u_candidate/valid1``, whose net runs 81 um
east to the two buffers. The timing ECO's hold rounds had given that flop its
RVT twin for a scan hop into ``u_rate_table/g_row[6].stored[48]``, and
nothing checked the slew after a hold swap. Since commit ``73716ea``, a cell
of a hold round that then drives a pin over 288 ps takes its twin of before,
and the path goes to the hold buffers. Run on this engine's clock-ECO
database, the session sends ``valid1`` back (its own extraction reads 323.4 ps
at ``place4846/A``) and lists ``stored[48]`` (+4.13 ps) for a buffer beside
the two of before. That fix has not been built to GDS yet. Since the run
failed, the figures it wrote to ``runs/signoff.csv`` were not kept, and the
file still holds R25's.

Its figures against R25's sign-off, from the run's own report:

==============================  =================  ==================
figure                          R25                R29
==============================  =================  ==================
setup slack, SS                 +13.1 ps           +8.72 ps
hold slack, FF                  +5.05 ps           +4.91 ps
clock latency, SS               522.4 ps           508.0 ps
clock skew                      124.0 ps           104.4 ps
clock slew, TT                  41.2 ps            54.2 ps
port skew                       53.7 ps            54.5 ps
cell area                       5,649.9 um2        5,661.9 um2
wire                            220,986 um         215,037 um
power, workload, TT             15.43 mW           14.65 mW
of which the ring macros        8.4 mW             8.44 mW
==============================  =================  ==================

The sign-off power run puts the engine's standard cells at 6.21 mW (clock
1.70, registers 1.82, combinational 2.70), which is the whole
minus the macros. The block's figure against the target comes from
``make power-ratios`` on the top built on this engine (run R30).
