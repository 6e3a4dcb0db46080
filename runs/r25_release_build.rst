R25: release 1.0.1 from a clean clone
======================================

R25 is a clean clone with an empty build folder, run with ``THREADS=12
SIGNOFF_JOBS=4``. The engine's synthesis and placement ran at ``62aa389``, and
the clone was brought to ``e65fbe1`` before the engine's clock tree, to
``5b4c74d`` and ``c9ce512`` during its route, and to ``f8227f0`` while the top
routed. None of those commits changes a stage that had already run, so every
stage ran on the scripts of ``f8227f0``. ``make signoff`` ran as one
command (see Sign-off for its top run), and ``make views check-views``, ``make check-views-broken`` and
``signoff run --release`` and ``--record`` on both levels ran on its build.
The release runs compared the locked limits, the testbench and the cases.

What changed against R24
------------------------

* The leaf split measures a leaf's spread along x and y and cuts it along the
  longer side (``e65fbe1``). The top's shared column is tall and narrow, and in
  R24 a lambda register 70 um below the rest of its leaf read 66.9 ps of clock
  slew at TT against 60. At the top's tree stage the split now cut 18 leaves,
  all in the shared column.
* The timing ECO gives each driver over 288 ps of extracted slew (Liberty's
  320 ps less 10%) its faster threshold-voltage twin, up to SLVT, before its
  hold and setup steps (``5b4c74d``). The rate-table bus runs side by side for
  130 um down the engines' east edges, and its coupling is far above the
  estimate that repair_design works from. In R24 sign-off read 356.3 ps at the
  INVx2 that drives ``tbl_data[6]``.
* The four-state run judges ``scan_out`` after a flush of the chains, not in
  functional mode, where it is the last register of each chain (``c9ce512``).
* The top's timing models carry the bounds of the configuration ports and are
  written on the flat netlist (``d136f1d``, ``f8227f0``).

Engine
------

The engine took 2 hours 10 minutes to GDS beside CI and the model work. Its
whole sign-off run, ``--release`` (28 checks, the lock compared) and
``--record`` all ended SIGNOFF PASS, with every figure as in R21 and R24
(setup +13.08 ps at SS, hold +5.05 ps at FF, power 15.43 mW, IR drop 0.91%).
The timing ECO's new slew step swapped two drivers in the engine's
rate-distortion logic, at 301.8 and 296.2 ps, and the record left
``runs/signoff.csv`` as it was.

Top
---

.. image:: r25_top_routed.png
   :width: 100%

At the tree stage the split cut 18 leaf nets along y, 16 of them lambda rows
of the configuration registers and two of the top's own register tree. The
clock ECO then found no leaf over 50 um, and its worst clock pin read 57.0 ps
at TT. The timing ECO gave 23 drivers their faster twin for slew, 21 of them
on the rate-table bus, and slowed 3 cells for hold::

    eco timing: slew u_engine0/tbl_data[49] 366.8 ps, _20212_ to INVx2_ASAP7_75t_L
    eco timing: slew u_engine0/tbl_data[49] 317.9 ps, _20212_ to INVx2_ASAP7_75t_SL
    eco timing: 23 drivers sped up for slew
    eco timing: 3 cells slowed for hold
    worst slack max 18.44
    worst slack min 5.51

Two pins stay over 288 ps on the ECO's own extraction, which reads about 10%
above sign-off's: ``u_engine3/scan_in[1]`` at 323.5 ps behind a BUFx2 that is
already SLVT, and ``u_engine0/tbl_data[49]`` at 290.3 ps. Sign-off reads every
pin within 320 ps.

Sign-off
--------

``make signoff``'s own run of the top read ``signoff/pending`` as it stood
when the command started, with R24's four slew rows. Its clocks and
electrical checks failed only on those rows ("nothing fails under the pending
row"), so the rows were removed (``15ce34c``), that run was stopped in its DRC,
and ``make signoff`` went on to the project's checks, which all passed. It
ended with exit status 2, naming only ``signoff-top``. The top's whole
sign-off verdict therefore comes from the ``--record`` run at ``15ce34c``,
which is a whole run on the same database:

=====================================  ===================  ===================
run on the top                         verdict              checks
=====================================  ===================  ===================
``signoff run --record``               SIGNOFF PASS         29 passed
``signoff run --release``              SIGNOFF FAIL         29 passed, mutants
                                                            23 of 30
=====================================  ===================  ===================

The release counts the main bench alone, which catches 23 of 30 mutants
against 26 (R17, R22, R23), and the survivors are the same seven. With the
clock-gate rules the whole run catches 27 of 30.

========================  ===============  ===============  ===============
top figure                R21              R24              R25
========================  ===============  ===============  ===============
setup, SS                 +51.6 ps         +30.2 ps         +28.3 ps
hold, FF / SS             +5.1 / +24.4 ps  +5.4 / +20.6 ps  +5.5 / +21.5 ps
worst signal slew, SS     301.2 ps         356.3 ps         275.5 ps
clock slew, TT            55.7 ps          66.9 ps          55.9 ps
clock latency, SS         647.9 ps         674.3 ps         671.8 ps
clock skew                89.7 ps          80.8 ps          79.9 ps
port skew                 35.7 ps          26.6 ps          27.0 ps
clock-tree power          0.861 mW         0.871 mW         0.891 mW
power, workload           71.73 mW         71.76 mW         71.78 mW
IR drop                   1.06%            1.06%            1.06%
cell area                                  1,754.5 um2      1,757.5 um2
========================  ===============  ===============  ===============

The 18 split buffers cost 3 um2 of cell area and 0.02 mW of clock power.

Project checks
--------------

``make signoff`` ran the project's checks on both final databases after the
top's run was stopped, on that run's parasitics:

==========================  ==============================================
check                       R25
==========================  ==============================================
check-final                 passes: block 59.1%, SLVT 26.4% and 10.7%,
                            99.5% of flops gated (20,330 of 20,431)
flat timing, func           setup +13.08 ps at SS, hold +16.37 ps at SS
                            and +5.05 ps at FF
flat timing, shift          setup +988.52 ps at SS, hold +5.05 ps at FF
scan shift                  all 19 chains pass, 20,427 scan flops
power ratios                pass: idle 9.87% and one engine
                            30.34% of standard-cell power
four-state run, final       passes: no unknown output, scan_out known
                            after the flush
==========================  ==============================================

``make xcheck-final-short-flush`` failed with 16 scan outputs unknown after
ten shifts, as it must.

Views
-----

``make views check-views`` passed every rule. Both engine models and both
top models agree with their netlists within the stated tolerances at SS and
FF, for every port class, the configuration and scan ports included (the top
had 743 port checks at each corner). The three top models took 8 to 9
minutes each in plain sta on 4 threads. ``make check-views-broken`` failed
every planted fault, the shortened arc of ``coef_data[5]`` among them. The
views' own timing sessions read the top at setup +27.70 ps and hold +21.53 ps
at SS, and hold +5.51 ps at FF.

CI
--

A clean clone of ``c9ce512`` passed all 14 CI steps in 32 minutes 55 seconds
with ``THREADS=3 SIGNOFF_JOBS=2``, beside the engine's route. The later
commits change the view checks, which CI does not run, the pending file and
documents.

Not run
-------

The router's standalone checker was not run on R25's top. ``make signoff``'s
own run of the top was stopped in its DRC, as said above.
