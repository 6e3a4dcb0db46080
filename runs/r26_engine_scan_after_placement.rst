R26: the engine's scan chains stitched after the final global placement
========================================================================

Until this run the engine's chains were stitched by location after the first
global placement, so the final global placement saw every chain as a string of
two-pin nets through the flops of every unit. R16 found that those nets, with
the reset tree, held the traceback at the engine's west end, and did not try a
stitch that leaves placement alone.

Here the chains are stitched by the same script (``flow/scan_stitch.tcl``,
same bands and order) right after the final global placement, before the
repair and legalisation that follow it, so the placer never sees them
(``flow/place_stitch.tcl``, set for the engine only). The engine was placed
from R25's floorplan at commit ``2e0a6a5`` plus that hook, on 4 threads as
every build places. R25's placement, on the same inputs and thread count, is
the reference. Both trees below were built with the stock clustering, at the
tree stage's own repair, on 3 threads (R25's on 12).

.. image:: r26_engine_placed.png

Above: R25. Below: this run. Colours are the units; the two grey blocks are
the survivor ring macros.

=====================================  ======================  ======================
figure                                 R25 (first placement)   R26 (final placement)
=====================================  ======================  ======================
placed HPWL, all nets                  170,540 um              154,381 um
functional nets (no SI pin)            133,816 um              125,565 um
nets with an SI pin                    31,683 um               21,317 um
buffers after placement                2,680                   1,875
cells / area after placement           36,209 / 5,537.8 um2    35,400 / 5,472.8 um2
WNS after placement                    +24.38 ps               +25.25 ps
traceback mean x                       103 um                  71 um
lane input / rate table mean x         11 / 60 um              30 / 77 um
hold buffers at the tree stage         3,915                   5,661
WNS after the tree stage's repair      +12.4 ps                +9.8 ps
cells / area after the tree stage      42,542 / 6,030.6 um2    43,493 / 6,092.8 um2
=====================================  ======================  ======================

The HPWL and mean-x figures come from an odb script over the placed databases
(a net with an ``SI`` pin counts as a scan net even where it also carries a
functional load). The buffer and hold-buffer counts are the resizer's.

Power estimate after the tree, both databases at TT with placement
parasitics, propagated clocks and OpenSTA's default activity (0.1 at the
inputs, propagated), which is not the workload's and judges only the
difference:

==============  =========  =========
group (mW)      R25        R26
==============  =========  =========
sequential      18.49      17.54
combinational   114.31     99.03
clock           4.52       4.57
==============  =========  =========

What it gained: 6.2% less functional wire and a third less scan wire, 805
fewer buffers at placement, and 13% less combinational power in the estimate.
What it cost: 1,746 more hold buffers at the tree stage (the shorter scan hops
between flops of different gated trees need more delay), 62 um2 more cell area
after the tree than R25 (1.0%), and 2.6 ps of setup slack after the tree's
repair.

What it did not do: the traceback did not move to its ring macros. With the
chains gone from placement it moved further west (mean x 71 um) and now sits
in the south-west corner below the candidate unit, so whatever holds it there
is not the chains alone. Its functional nets to the ACS columns and the east
port stay long. Not tried: a region or a placement weight for the traceback.

Global route of this placement, with the clock tree of R27, ended with no
overflow and 275,984 um of wire (R25: 281,744 um). The full build with this
change is R29.
