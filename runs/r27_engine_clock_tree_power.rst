R27: the engine's clock tree without dummy loads and with larger leaf clusters
==============================================================================

In R21's full-load power run the clock tree is 12.6 mW of the block's 43.7 mW
of standard-cell power. Each engine's tree held 694 clock buffers, nearly all
BUFx8 and BUFx12, of which 503 were leaf buffers driving about nine sinks each,
and 344 dummy loads (``clkload`` cells, about 0.27 mW an engine in R25's run),
which the tree builder adds to balance branches and which drive nothing. The
builder chose the leaf clusters itself from the buffer's load limit.

Seven trees were built on the same placed databases, at commit ``2e0a6a5``
with ``CTS_ARGS`` given on make's command line, on 3 threads, and judged after
the tree stage's own repair. The power figure is the clock group of
``report_power`` at TT, with placement parasitics and propagated clocks (the
script in R26), so it compares trees and is not a workload figure.

On R25's placement:

========================================================  ==========  ========  ============
tree                                                      clock (mW)  WNS (ps)  hold buffers
========================================================  ==========  ========  ============
stock (R25)                                               4.52        +12.4     3,915
A: no dummy loads                                         3.94        +14.0     3,802
B: A, BUFx4 leaf buffers                                  3.93        +15.8     4,191
C: A, BUFx2 leaf buffers                                  3.84        +5.2      4,927
D: B, leaf clusters of up to 24 sinks within 50 um        3.63        +6.2      4,079
========================================================  ==========  ========  ============

On R26's placement (chains stitched after the final global placement):

========================================================  ==========  ========  ============
tree                                                      clock (mW)  WNS (ps)  hold buffers
========================================================  ==========  ========  ============
stock                                                     4.57        +9.8      5,661
E1: D                                                     3.75        +5.0      2,027, and
                                                                                hold left at
                                                                                -64.6 ps
E2: B, clusters of up to 32 sinks within 60 um            3.72        +5.2      6,327
E3: A, BUFx8 leaf buffers, clusters of 24 within 50 um    3.78        +6.1      5,649
========================================================  ==========  ========  ============

The dummy loads are the first step: without them the tree's power falls by
13%, and the skew that they were there to balance is left to hold repair,
which needed fewer buffers, not more. Smaller leaf buffers alone gain almost
nothing, since a leaf buffer's power is mostly the load that it drives. Larger
clusters gain another 5 to 8 points, because each gated clock net gets fewer
leaves and the trunk above them fewer taps. On R26's placement the BUFx4 leaves
of D left one scan hop (into ``u_rate_table/g_row[18].stored[0]``) 64.6 ps
short of hold after 4,000 repair iterations. E2's larger clusters gained 1.5%
over E3 for 678 more hold buffers. E3 is the tree taken: 17.3% under the stock
tree on the same placement, with 610 clock buffers (stock 701) and no dummy
loads (stock 351), for 3.7 ps of setup slack after the tree's repair, 12 fewer
hold buffers and 57.7 um2 less cell area (43,039 cells, 6,035.1 um2).

The tree's skew at SS as ``report_clock_skew`` gives it in the same session
(setup skew, which counts clock gates and macros as sinks): 341.2 ps for the
stock tree and 342.5 ps for E3 on R26's placement.

The setting is in the engine's configuration only. The top's tree balances
the top's registers to the engines' mean latency with a chain at its root, and
was not rebuilt here. The full build with this tree is R29.
