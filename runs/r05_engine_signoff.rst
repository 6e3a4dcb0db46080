R05: dq_engine to GDS, and its first whole sign-off run
========================================================

The engine of commit ``ae09ac7`` ran from placement to GDS on 8 threads
(``make final-engine``, flow of commit ``624d248``): the clock tree of R04,
global route with repair on its parasitics, detailed route, fill and GDS. The
whole ``signoff run signoff/dq_engine.toml`` then ran on that layout.

Global route ended without overflow (M2 at 49% of its resources, M5 at 3%),
and the repair there left setup at +5.7 ps and hold at +8.0 ps in the flow's
estimate, with 110 more hold buffers. Detailed route took 2 hours 14 minutes,
most of it in its first three passes (13,111, 2,258 and 1,728 violations, of
which 4,479 were M2 end-of-line keep-outs in the first), and ended clean. The
picture shows why: the placer left the west fifth of the core nearly empty
and packed the rest, so M2 is crowded where the cells are. The next run
should spread the cells over the whole core (a lower placement density)
before anything else is tuned.

.. image:: r05_engine_routed.png

Sign-off (``signoff run``, SIGNOFF FAIL) passed every check except those
below. The other failing lines only named pending rows that no longer fail,
and those rows have gone.

================================  ======================  =========================
figure                            sign-off                bar
================================  ======================  =========================
setup slack, func, SS             +14.1 ps                0
hold slack, func, FF              +4.2 ps                 0
hold slack, func, SS              +25.2 ps                0
clock latency, SS (mean)          511.5 ps
clock skew                        132.9 ps
clock slew, TT                    71.2 ps on 9 pins       60 ps
port register skew, SS            71.4 ps                 58.8 ps
utilization                       62.6%
power, workload                   15.4 mW (macros 8.4)
static IR drop                    0.91%                   1.5%
DRC                               0 (36 of 120 windows)
router violations                 0
line and branch coverage          100%, 100%              90%
================================  ======================  =========================

The open items, each in ``signoff/pending``:

* ``size``: 32,093 logic cells against 30,000 (R01).
* ``clocks``: the core reset's local register is clocked 71 ps after the mean
  arrival at SS, and 9 clock pins of the rate table see 71 ps of slew at TT.
  Both are tree fixes for an ECO on the routed database, which has not run.
* ``structure``: ten inputs that the engine never reads (the two low bits of
  ``coef_size`` and bit 7 of each ``tbl_data`` byte), now listed under
  ``[[allow]]`` with their reasons, to be seen in the next run.
* ``record``: no run is recorded until the clock misses are mended.

The ring macros' clock lead was not read from sign-off's reports. Not run on
this layout: flat timing (which needs the top), the scan shift simulation and
the power ratios.
