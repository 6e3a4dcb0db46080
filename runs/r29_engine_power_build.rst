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

Not finished at the time of this record: the clock ECO with the new rule was
in detailed route, with 697 violations after its first pass, 529 after its
second and 524 after its third (about 17 minutes each), against none before
the edit. It was not converging and was stopped there. Two moved
drivers and four new buffers should not disturb so much, so the legalized
positions of the new cells, and the nets that the router rips up around them,
are the first thing to read when the run ends. The timing ECO, the power ECO,
fill, GDS, the engine's views, the top and every sign-off run were still to
run. So the clock-slew fix, the R28 stage on this engine and the power target
have no figure from this build yet.
