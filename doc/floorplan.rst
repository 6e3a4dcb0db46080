Floorplan
=========

The quantizer is one rectangle, long side east-west, at 1.6:1. The four engines
are hardened once as ``dq_engine`` and placed as horizontal stripes on the west,
engine 0 at the south. A narrow strip of rows runs along the core's west edge,
west of the stripes, and holds the buffers of the lanes' ``coef_*`` pins, which
face the engine's own lane pins. The shared column on the east holds the two
context buffers, the converter and the configuration logic, and every engine
talks to it across its own east edge.

Inside an engine, data flows west to east: lane input, candidates, rate table
and lambda products, add-compare-select, then the traceback between its two ring
macros. Both ring macros face the traceback logic, so the survivor columns are
written and read across one short gap.

The numbers below come from the synthesis of both levels at ``CLASSES = 24`` (run R01). The derivation
is in ``flow/floorplan.py``, which writes ``flow/floorplan.mk``, and ``make
floorplan-numbers`` runs it again on new counts. ``make check-floorplan`` checks
the placed databases against the rules on this page, and ``make pictures`` draws
them, each engine's cells coloured by unit:

.. image:: floorplan.png

Outline
-------

Utilization is counted over the whole block: the standard cells of both levels
and every macro, over the top's core. Cell areas include the scan flops, which
are larger than the plain flops that synthesis maps.

================================  ===========  ==========  ===============
item                              cells        area (um2)  of it scan (um2)
================================  ===========  ==========  ===============
one engine, standard cells        33,970       4,930       344
one engine, two ring macros                    468
shared part, standard cells       12,233       1,569       113
shared part, two context buffers               1,405
whole block                       148,113      24,568
================================  ===========  ==========  ===============

At 53% the core needs 46,354 um2. A 1.6:1 rectangle of that area is 170.2 um
tall, so a stripe is a quarter of that, rounded to 2.16 um (eight rows, and a
whole number of M4 tracks). The engine's width follows from its own area at
53% over the stripe, and the shared column's width from the shared area over
the full height. The west strip for the port buffers comes on top of both.

==========================  ====================  =========================
figure                      value                 rule
==========================  ====================  =========================
stripe (engine) height      43.20 um              at least 33.94 um
engine width                235.87 um             multiple of 0.432 um
shared column width         32.83 um              at least 29.68 um
west strip                  4.32 um               2.16 um of rows and the halo
top core                    273.02 x 172.80 um    aspect 1.58
top die                     277.34 x 177.12 um    2.16 um margin
utilization                 52.1%                 53% target, 3 points either way
==========================  ====================  =========================

The smallest stripe holds a ring macro (28 um) at 2.16 um, its 2.16 um halo, a
few rows above it and the core margin. The smallest shared column holds a
context buffer (16.72 um) with halos on both sides and some logic at its pins.
The aspect comes out at 1.58 rather than 1.6 because the stripe height is
rounded to 2.16 um.

Engine
------

The engine's die is the stripe, with its core 0.54 um inside on every side.
The ring macros sit at y = 2.16 um, so their M4 pins fall on track. Ring B is
in R0 with its pins west, 4.32 um from the core's east edge. Ring A is mirrored
(MY) with its pins east, a gap west of ring B. The gap holds the traceback
logic at the engine's own cell density plus a halo on each side:

==================================  =========
figure                              value
==================================  =========
traceback cells (with scan)         352 um2
free-area utilization in the core   54.3%
gap between the ring macros         19.87 um
logic west of ring A                192 um
==================================  =========

The lane input pins (``coef_*``, ``coef_ready``) are on the west edge. Every
other pin, ``lvl_*`` and the whole boundary to the shared part, clock, reset
and scan included, is on the east edge. Signals route on M2 to M6.

Top
---

The engines are stacked from the south in lane order, without gaps, 4.32 um east
of the core's west edge. The context buffers sit in R0 at the east side of the
shared column, 4.32 um from the core's east edge, with their pins west toward
the converter. Buffer 0 is below and buffer 1 above an 8.64 um channel at
mid-height, which carries the ``ctx_*`` pins in. Signals route on M2 to M7, and
only M7 crosses an engine.

=====================  ======  ==============================================
pins                   edge    place
=====================  ======  ==============================================
``coef_*`` of lane k   west    within engine k's stripe
``lvl_*`` of lane k    east    within engine k's stripe, clear of the channel
``ctx_*``              east    within the 8.64 um channel at mid-height
``cfg_*``              south   east half of the shared column
clocks, resets, scan   south   west half of the shared column
=====================  ======  ==============================================

Every signal port of the top has a buffer at its pin, except the two clocks,
whose trees start there, and the ports that never switch (``cfg_wdata[31:16]``
and the constant ``cfg_rdata`` bits). A lane pin on the west edge would
otherwise meet its engine's pin across the 2.16 um margin, which has no rows, so
the top core begins with a strip 4.32 um wide west of the engines. The engines'
2.16 um halo takes the east half of the strip, and the 2.16 um of rows left (40
sites) hold the buffers of the 168 lane pins on the west edge, 42 beside each
stripe. The ``lvl_*`` buffers are placed in the shared column near the east
edge.

Macros and halos
----------------

Every macro is in R0 or MY, locked, on the site grid (0.054 x 0.27 um), and has
a 2.16 um halo, which the tap-cell step keeps free of rows. The engines are
placed at multiples of 2.16 um, so their M4 pins are on the top's tracks too.

Power grid
----------

=======  ========  ==========  ==========  =====================================
level    layer     width (um)  pitch (um)  role
=======  ========  ==========  ==========  =====================================
both     M1, M2    0.018       0.54        rails along the rows
both     M5        0.12        5.4         straps, which also cross the macros' M4
                                           supply rails
both     M6        0.288       5.4         straps; the engine's supply pins
top      M7        0.544       10.8        straps over the whole top, joined to
                                           every engine's M6 pins; the top's
                                           supply pins
top      M6, M7    0.544                   core ring in the margin, 0.2 um
                                           outside the core
=======  ========  ==========  ==========  =====================================

At the top, the M5 and M6 straps stay in the shared column and the west strip,
because the engines block M1 to M6. The straps over the engines are joined
through the engines' own pins, and those of the shared column through its M6
straps, but no strap belongs to both. The core ring joins the two, so each
supply net is one grid within the block and does not wait for the chip's M8.
Vias between M6 and M7 use a cut pitch of 0.078 um, since the kit's generated
pitch breaks the V6 spacing of the sign-off deck. M8 and M9 are left to the
chip.

The 3% static drop of the requirements is shared between the levels, 1.5% for
the engine from its M6 pins down and 1.5% for the top from its M7 straps to the
engines' pins. The engines' current flows through the top's M7 straps, so the
top's IR analysis loads each engine's supply pins with that engine's full-load
power, ring macros included (1.2 mW for each), and its total current must match
the whole block's. This analysis has not run yet.

Clock trees
-----------

Each level's tree is built by the stock tree builder from BUFx4, BUFx8 and
BUFx12 in LVT, with clock wires estimated on M5 (19 ohm/um) in place of the
platform's 51 ohm/um. In the engine the builder adds no dummy loads and
clusters up to 24 sinks within 50 um under each leaf buffer, where it chose
about nine on its own. Judged after the tree on the same placement, that cut
the tree's power at TT by 17% (run R26), for about 4 ps of setup slack after
the tree's repair. The engine's registers sit behind two levels of gates,
so its tree is about 300 ps deep at FF and 550 ps at SS. The tree builder
balances the branches that pass one gate with chains of delay buffers, and the
rest of the spread between gated groups is left to hold repair. The engine's
core reset is registered inside the engine (specification, Clocks and resets)
because its root gate is clocked about 350 ps ahead of the registers.

Each SRAM macro is clocked early against the registers that drive it, to meet
its 50 ps input hold with few buffers. After the tree is built, the flow moves
the macro's clock gate (the ring macros) or its clock pins (the context
buffers) to the tree net whose arrival makes the macro lead those registers by
50 ps at FF, choosing only among nets behind the same gate and charging each
candidate for its distance. The write paths into the macros pay for the lead
at SS, and the lead that the final layout gives is checked at both corners by
sign-off's timing. The top's tree is balanced by the tree builder against the
engines' clock latency, which their timing views carry.

On a core as long and flat as the engine's, the tree builder can leave one leaf
buffer driving sinks 100 um apart. In run R05 two such leaves gave 71 ps of
clock slew at TT and a port register clocked 71 ps after the mean. Right after
the tree is built, the flow splits every leaf net whose sinks spread wider than
50 um, along the longer side of their spread. Each further group of sinks gets
a copy of the leaf's driver at its centroid, fed from the driver's own input,
so a clock gate's copy shares its enable. In run R07 this split 12 nets and the
slew fell to 41 ps. The top's shared column is tall and narrow, so its leaves
spread along y. Until run R25 only x was measured, and in R24 one lambda
register 70 um below the rest of its leaf read 66.9 ps at TT.

An ECO stage runs on the routed database before fill. It repeats the split for
any leaf that the later repairs stretched again, placing only the new cells and
routing only the touched nets. A timing ECO follows, which only swaps cells for
their threshold-voltage twins (same footprint and pins), so no net is routed
again. It first gives every driver whose extracted slew exceeds 288 ps (the
Liberty limit of 320 ps less 10%) its faster twin, then slows cells for hold
and speeds them for setup. Each hold path that the swaps leave under 5 ps gets
one RVT BUFx2 ahead of its endpoint pin,
placed at the endpoint's cell and legalized alone, with its two nets routed
again and the database extracted anew. R29's engine needed it on a scan hop
between two adjacent flops, where the launching flop was already RVT and the
clock ECO had moved its leaf driver. The rate-table bus needs the first step: its bits
run side by side for 130 um down the engines' east edges, and their coupling
is far above the estimate that repair_design works from. In R24 sign-off read
356.3 ps at the INVx2 that drives ``tbl_data[6]``, and 250 ps with its SLVT
twin.

A power ECO comes last, on the timing ECO's extraction. In rounds with a falling guard
(150, 100, 70, 50 and 35 ps), every data cell whose worst output slack at SS
exceeds the guard gets its next slower twin (SLVT to LVT, LVT to RVT). A cell
of the round goes back to its twin of before when it lies on a setup path left
under 15 ps, on a hold path under 5 ps or beside one (its input loads the
path's net), or drives a pin over 288 ps of slew. Clock-network cells, clock
gates and registers keep their threshold. The stage prints the flavour mix and
the standard-cell leakage at TT and SS before and after. On R25's engine it
swapped 13,600 cells, and the full-load power of the block's combinational
cells fell from 19.48 to 17.57 mW with the same activity (run R28).

Placement and routing
---------------------

The placer's target density is 0.05 above the design's own density. At 0.2 the
engine's placer left the west fifth of the core empty and packed the rest, and
global route then filled 49% of M2 against 30 to 37% of M3 and M4. Global route
also derates M2 by 0.40 (M3 by 0.30, the layers above by 0.20, against the
platform's 0.25 on every layer) so that horizontal wiring moves up to M4 and
M6. The placer keeps the platform's derating. In run R07 the router's
violations fell by about a tenth, but detailed routing still took 2 hours 14
minutes, most of it on M2 end-of-line keep-outs in its first pass.

At the top, the west strip is a partial placement blockage at 10% density
during global placement. Without it the placer spilled the shared column's
overflow into the strip, about 30 configuration flops and the core reset
synchronizer among them, a whole engine away from their loads. Only the port
buffers, which their pins pull west, fit under the 10%. The legalizer takes a
partial blockage as hard, so the flow removes it before the repair that
follows global placement. The resizer does not buffer an input that the SDC
holds by case analysis, and at the same point the flow buffers ``scan_en`` at
its pin. The case analysis stays on the port and holds the buffered net too.

Scan
----

Every plain flop is swapped for its scan twin as the synthesized netlist is
linked, before the constraints are read, so that no exception loses the flop it
names. At the top, the chains are stitched by location after the first global
placement, which runs before the pins are placed. In the engine they are
stitched after the final global placement, so the placer never sees them: when
they were stitched after the first one, they held the traceback at the
engine's west end (run R16), and stitching them later shortened the engine's
functional wire at placement by 6% and its scan wire by a third, with 805
fewer buffers (run R26). The traceback still does not sit by its ring macros:
its mean x moved from 103 to 71 um, west of ring A. A chain leaves its scan pins, runs away
from them along one half of its band and returns along the other. ``SDFHx1`` has only ``QN``, so each chain inverts at
every stage.

=========  ======  ============  ========  ======================================
level      chains  ports         clock     band
=========  ======  ============  ========  ======================================
engine     4       0 to 3        clk_core  one quarter of the flops each, by height
top        2       16 and 17     clk_core  one half each, by position along the
                                           south edge
top        1       18            clk_cfg   all clk_cfg flops
=========  ======  ============  ========  ======================================

The reset synchronizers' asynchronous flops have no scan twin and stay out. A
flop that captures from the other clock is followed in its chain by the one flop
that it feeds, so a synchronizer's first stage drives only its second stage. A
chain neither starts nor ends on such a flop. At the end it would drive the
scan port, and at the start the crossing's delay bound would also cover the
path from the port.

The engine's scan pins are on its east edge and the top's on the south edge.
Scan ports 0 to 15 of the top pass straight to the engines' chains, four to
each engine in lane order.
