R28: threshold-voltage recovery on the routed engine
====================================================

Synthesis maps with LVT, RVT and SLVT, and repair speeds cells wherever a path
was short at the time, so R25's engine left 26.4% of its cells SLVT with most
paths far from critical. The new power ECO (``flow/eco_power.tcl``, stage
``eco-power``) runs after the timing ECO on the routed database and its
extraction. In rounds with falling guards (150, 100, 70, 50 and 35 ps), every
data cell whose worst output slack at SS exceeds the round's guard gets its
next slower twin (SLVT to LVT, LVT to RVT); a twin keeps every pin and shape,
so no net is routed again. After each round, the round's cells are given their
twin of before on every setup path under 15 ps, on every hold path under 5 ps
and on the nets of such a path (a twin's input pin loads the path's net), and
on every driver over 288 ps of slew, until nothing is left to give back. Clock
cells, clock gates and registers keep their threshold.

It ran on R25's engine (``timed.odb`` and the clock ECO's extraction) at commit
``2e0a6a5`` plus the new stage, on 3 threads:

=====  ===========  ==========  =====  ========================
guard  cells taken  given back  kept   worst setup / hold (ps)
=====  ===========  ==========  =====  ========================
150    9,422        15          9,407  +13.46 / +5.05
100    8,020        609         7,411  +13.78 / +5.05
70     2,616        700         1,916  +14.10 / +5.05
50     2,518        1,343       1,175  +15.14 / +5.05
35     2,608        1,998       610    +15.06 / +5.05
=====  ===========  ==========  =====  ========================

Before the stage the worst setup and hold slack were +13.08 and +5.05 ps. The
worst setup endpoint was already under the margin and has no cell of any
round on it. A first version without the hold give-back lost 0.41 ps of hold
in two rounds, on paths that had no swapped cell on them: the slower twins'
input pins load those paths' nets differently. 13,600 cells changed in all
(some twice), and each was applied as a twin in place with the wires of its
22,317 nets unchanged.

The stage's own report (``flow/vt_report.tcl``, fill left out, leakage of the
standard cells at OpenSTA's default state probabilities):

==========  =====================  =====================
figure      before                 after
==========  =====================  =====================
SLVT cells  11,362 (26.4%)         2,329 (5.4%)
LVT cells   12,246                 9,793
RVT cells   19,461                 30,947
leakage TT  0.1298 mW              0.0431 mW
leakage SS  0.8744 mW              0.3482 mW
==========  =====================  =====================

Full-load power with the same activity: R25's engine netlist with the 13,600
swaps made in its text, in R25's power session (``tb/gate/power.tcl``, the
workload dump and both SPEFs of R25), all four engines changed:

===============  ===========  ===========
group (mW)       R25          R25, swaps
===============  ===========  ===========
registers        11.354       11.345
combinational    19.476       17.573
clock            12.910       12.910
cells            43.740       41.828
===============  ===========  ===========

The combinational group loses 1.23 mW of internal power, 0.20 mW of switching
and 0.47 mW of leakage. At 1.91 mW, this stage alone takes 4.4% off the
block's standard-cell power. It costs no area and no hold slack. The top's
own cells go through the same stage in the build (R29). Not done: size
recovery, which would move cells and needs the router again.
