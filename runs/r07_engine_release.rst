R07: dq_engine from a clean clone, spread, with split leaf clocks
=================================================================

This is the engine's part of ``make signoff`` on a clean clone of the
repository, with no build folder, on 8 threads. The run started at commit
``6a228fb`` and was restarted at ``e8b7971`` and ``1dd8ce6`` while the engine was
in placement and global route, each time after a flow change described below.
The clone was moved to ``863cc7d`` before the ECO stage ran and to ``2af54d0``
before the engine's sign-off, both changes outside the stages that had run.
Every stage skipped on a restart had the same content manifest at the later
commit. After the first sign-off found a fault in the ECO stage (below), the
clone was moved to ``542ab12`` and ``make signoff-engine`` reran the stages
from the ECO on, with the sign-off run whose figures stand here. The RTL is
that of ``ae09ac7``.

Three changes went in from R05's reports. The placer's density addon fell
from 0.2 to 0.05 (target 0.611 against 0.674), and global route derates M2 by
0.40 (M3 0.30, the rest 0.20). A first try with 0.55 on M2 overflowed and was
stopped. The tree stage now splits every leaf clock net whose sinks spread
wider than 50 um. It found 12 such nets, up to 135 um wide, and added 15
drivers. R05's 71 ps of clock slew and its late reset register both sat on
such leaves.

.. image:: r07_engine_routed.png

The cells now fill the core but for a sliver in the north-west corner. Global
route put less on M2 and more on M4, without overflow, but detailed route was
no faster. Its first pass still met 4,167 M2 end-of-line keep-outs, and the
whole route took 2 hours 14 minutes, as before.

========================================  ====================  ========================
figure                                    R05                   R07
========================================  ====================  ========================
placement density target                  0.674                 0.611
leaf clock nets over 50 um                4, routed, not split  12 after the tree, split
hold buffers, tree stage                  3,580                 3,915
M2 demand at global route                 115,703 (49.2%)       106,024 (57.8%)
M4 demand at global route                 94,784 (36.8%)        118,357 (45.5%)
router violations, passes 0 to 3          13,111 to 89          11,680 to 45
detailed route                            2 h 13 min 48 s       2 h 14 min 42 s
worst clock-pin slew at TT (ECO stage)    71.2 ps               41.2 ps
port register furthest from the mean, TT  55.0 ps (reset_n)     38.6 ps
========================================  ====================  ========================

The ECO stage found no leaf left to split, but it wrote the database that it
had just extracted, and OpenRCX rewrites the wires it extracts. Net ``_00_``
had 74 wire segments over 168 um in the routed database and 13 over 69 um in
the ECO's output, while a plain read and write keeps all 74. Sign-off of that
layout caught it::

    fail rules/Min_Area/M2 | 17673 in build/signoff/dq_engine/routing/violations.txt
    fail gds/wires | 4 wires, vias or pins of the database are missing from the GDS
    fail rule/V1.M2.EN.2 | 11368 of 'enclosure of V1 by M2 on one side : 5nm'

The stage now copies an untouched database as a file and writes an edited
one before extracting it (commit ``542ab12``). In the clone, only the ECO
stage's manifest changed, so ``make signoff-engine`` reran the ECO, fill and
GDS, the views and the sign-off run (25 min 39 s on 12 jobs). The wires came
through intact, and every check passed but these::

    OPEN  size         32093 cells (at most 30000), buffers and ties aside
    FAIL  slack        setup/func/SS: -0.000388 ns, u_rate/branch_first to u_acs/cost_in[50]; 1 of 9669 endpoints
                       hold/func/FF: -0.003523 ns, u_traceback/g_trail[8].last to u_lane_input/scale_data[13]/SI; 2 endpoints
    OPEN  record       runs/signoff.csv has no row for dq_engine

====================================  =====================  ===========================
sign-off figure                       R05                    R07 (``542ab12``)
====================================  =====================  ===========================
setup slack, func, SS                 +14.1 ps               -0.4 ps
hold slack, func, FF                  +4.2 ps                -3.5 ps
hold slack, func, SS                  +25.2 ps               +16.4 ps
clock latency, SS (mean)              511.5 ps               522.4 ps
clock skew                            132.9 ps               124.0 ps
clock-pin slew, TT (bar 60 ps)        71.2 ps                41.2 ps
port register skew, SS (bar 58.8 ps)  71.4 ps                53.7 ps
power, workload, TT                   15.4 mW                15.4 mW
static IR drop (bar 1.5%)             0.91%                  0.91%
DRC                                   0 (36 of 120 windows)  0 (258 rules, whole block)
LVS, routing                          clean                  clean
structure (ten unread inputs)         listed, not yet read   passes with [[allow]]
mutants                               87% and 90%            87% and 90%
====================================  =====================  ===========================

The clock bars of R05 are met. Both slack misses are a few ps on single
paths, the kind of last violation the ECO stage exists for.

The engine's views are now extracted and read back through a SPEF (commit
``e8b7971``). R05's views had been written with every driver unannotated, so
they had no wire delay. At SS the clock-tree arc of ``clk_core`` went from
479.0 ps to 558.7 ps, and the clock-to-output of ``lvl_first`` from 447 ps to
693 ps. The top of R06 was built and signed off on the old views.

A timing ECO was then tried on the same routed database (commit ``54ce7f0``):
``repair_timing -setup -sequence vt_swap`` for setup, and a slower twin for
one cell on each hold path, all without new routing on the belief that the
twins share their pin shapes. The flow's estimate went from -0.4 ps to +3.7 ps
of setup and from -4.9 ps to -2.9 ps of hold (one buffer swapped; the other
paths hold only the launching flop and hold buffers already in RVT). Sign-off
of that layout met setup and read hold at -1.0 ps, but found five nets open::

    FAIL  lvs          fail opens: 5 of 41638 nets open: u_acs/_0247_ (u_acs/path_cost[11]$_DFF_P_/SI on V1
                       at 171.369 15.237 um does not reach u_acs/path_cost[13]$_DFF_P_/QN), ...
    FAIL  parasitics   5 of 41622 loaded nets have no or partial parasitics

Each open sits at a swapped cell's pin, so the twins' pins are not drawn alike
and a swap needs its nets routed again. Swapping a flop to its RVT twin had
also read 1.3 ns of setup loss in the flow's own session, which is not
explained. The swap stage was taken out again (commit after ``54ce7f0``), and
the figures above stand. The two misses remain for an ECO that routes the nets
it touches.
