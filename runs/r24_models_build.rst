R24: both levels on timing models that carry the derate
=========================================================

R24 is a clean clone of commit ``9d2e30e`` (relative stage manifests) with an
empty build folder, run with ``THREADS=12 SIGNOFF_JOBS=4``. The clone was
brought to ``2820101``, ``d5c5ed1`` and ``6874e50`` while the engine routed,
since those commits change the engine's timing views and nothing upstream of
them. The engine's stages ran at ``9d2e30e``, its views at ``d5c5ed1`` (the
same bytes at ``6874e50``), and the top was built from its floorplan on at
``d5c5ed1`` on those views. Later commits change only the checks of the views
and of the final netlists. This is not one ``make signoff`` at one commit.

Engine
------

The engine took 1 hour 50 minutes to GDS. Its whole sign-off run ended
SIGNOFF PASS with 27 checks, with every figure as in R21, and so did
``signoff run --release`` (27 checks) and a ``--record`` run, which changed
only the last digit of its power in ``runs/signoff.csv``.

Timing models
-------------

The first margins (``2820101``) were checked against the engine's netlist
with its SPEF and 5% derate, port by port (``make check-views``). Every input
came out 25.3 ps pessimistic at SS, the derated latency of the register pin
that the constraints count input delays from, and every output arc about 25
ps late, because write_timing_model adds the driver's delay into its table
loads to an arrival that had already driven the session's 10 fF. Both are
fixed in ``d5c5ed1``. On the final engine the models then agree with the
netlist as follows (model minus netlist, worst of each class):

=============  ===================  ===================  ===================
class          inputs, SS and FF    latest output, SS    earliest output, SS
=============  ===================  ===================  ===================
coefficient    0.01 ps              +0.38 ps             +13.46 ps
level          --                   +3.24 ps             +17.99 ps
context        0.01 ps              +1.02 ps             +22.33 ps
configuration  0.01 ps              +1.08 ps             +40.65 ps
scan           0.01 ps              +4.87 ps             +16.72 ps
=============  ===================  ===================  ===================

The latest outputs read early by the driver's delay into the output net's own
wire (14.2 fF on ``scan_out[3]``, 6.4 ps at FF). The earliest outputs read late
because the model has one arc per output, from its latest path. A second,
earlier arc was tried and OpenSTA kept only the first, so that difference is a
stated hold margin (Chip integration, Views) and not a fix.

Lane inputs. With the engine models carrying their margins, the top's own
sign-off reads the lane inputs as flat timing does:

============================  ======================  ======================
path                          top's own sign-off, SS  flat timing, SS
============================  ======================  ======================
``coef_last`` into engine 1   +39.03 ps               +37.88 ps
``coef_ctx`` into engine 1    +39.74 ps               +39.27 ps
============================  ======================  ======================

In R21 the top's own timing read the same inputs about 50 ps more kindly than
flat timing (R12).

Top
---

.. image:: r24_top_routed.png
   :width: 100%

The top routed to 0 violations. Its sign-off run (made with ``--record``)
ended SIGNOFF FAIL on two bars, 26 checks passing::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst _20230_/Y 0.3563 ns (at most 0.32), _20212_/Y 0.3329 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 66.907 ps (at most 60), u_config.g_lambda[13].value[15]$_DFF_P_/CLK; 1 of 1559 pins over

``_20230_`` and ``_20212_`` are INVx2 drivers of ``tbl_data[6]`` and
``tbl_data[49]``, the rate-table bus that runs past all four engines' east
edges. R21 drove it within the limit. The clock ECO reported the lambda flop's
pin at 66.9 ps and found no leaf net wider than its 50 um span, so it left it.
Both stand in ``signoff/pending``, and the recorded figures in
``runs/signoff.csv`` come from this failing run.

========================  ===============  ===============
top figure                R21              R24
========================  ===============  ===============
setup, SS                 +51.6 ps         +30.2 ps
hold, FF / SS             +5.1 / +24.4 ps  +5.4 / +20.6 ps
clock latency, SS         647.9 ps         674.3 ps
clock skew                89.7 ps          80.8 ps
port skew                 35.7 ps          26.6 ps
clock slew, TT            55.7 ps          66.9 ps
clock-tree power          0.861 mW         0.871 mW
power, workload           71.73 mW         71.76 mW
IR drop                   1.06%            1.06%
mutants (extra bench)     27 of 30         27 of 30
========================  ===============  ===============

The project's checks on R24: check-final passes (SLVT 26.4% and 10.7%, 99.5%
of flops gated), flat timing passes in both modes at SS and FF (setup +13.08
ps, hold +16.37 ps at SS and +5.05 ps at FF), scan shift passes on all 19
chains, and the power ratios pass (idle 9.82%, one engine 30.30% of
standard-cell power). The new four-state run on the final netlists
(``xcheck-final``) fails: no control output is unknown, but ``scan_out`` reads
X on 40 data outputs, because the last flop of a chain has no reset. The RTL
ties the scan outputs low, so the RTL run never saw it.

Clock tree
----------

R18's top cannot be rebuilt: its stages ran on 6 to 10 threads beside other
work, and the machine has since been replaced. We built the R24 top once more
through its clock tree on the placed engine's abstract, which obstructs every
layer to the die edge as R18's did. The tree stage's own skew (macro pins
included) came out 184.2 ps for setup and 133.0 ps for hold, against 194.7 ps
and 127.0 ps on the final abstract, so the abstract moves the tree by about
10 ps at that stage. R24's signed skew is 80.8 ps, between R18's 55.7 ps and
R21's 89.7 ps, with the same scripts. We found no single step that moved it,
and no flow change was made.

Router checker markers
----------------------

The router's standalone checker, run on R24's routed top in the strip x = 235
to 250 um, reads 66 markers (42 end-of-line keep-outs, 13 metal spacings, 9
end-of-line spacings, 2 corner spacings), as on the database that the
router itself reported clean. Each marker box was looked up in the merged
final GDS:

* 61 markers lie east of the engines (x = 245 to 250 um), among the top's own
  wires and vias. In the merged GDS the closest shapes at those boxes are 18
  nm (29 markers), 24 nm (8) or 54 nm (13) apart, or farther, and the kit's
  DRC deck passes the same GDS.
* 5 markers lie at the engine edge (x = 242.34 um), all on M6 on
  ``tbl_data[11]``. There the merged GDS holds only that net's wire joined to
  the engine's own shape, with no two shapes closer than 60 nm. They are
  markers against the engine's abstract alone.

None is a fault of the layout, so nothing was fixed. The check and the lookup
were scripts outside the repository.

On the top's models, ``make check-views`` with the scripts of the latest
commit passes every other view rule and both engine
models, and fails both top models on two port classes:

=============  ====================  =====================  ===================
class          inputs, SS            latest output, SS      earliest output, SS
=============  ====================  =====================  ===================
coefficient    +2.45 / -1.57 ps      +3.86 ps               +12.47 ps
level          --                    +7.81 ps               +16.27 ps
context        0.01 ps               +1.99 ps               +16.45 ps
configuration  +32.53 ps, no hold    +0.97 ps               +26.04 ps
               arc in the model
scan           +53.84 / -42.90 ps    +29.99 ps              +21.71 ps
=============  ====================  =====================  ===================

The configuration inputs are crossings that the constraints bound with
``set_max_delay`` and no hold check, and the model writer times them at
their far side, so the model and the synthetic single-cycle check of the
comparison disagree by construction. The scan ports differ by up to 54 ps,
and we did not trace why before this record. ``make check-views-broken``
failed every planted fault, the shortened model arc among them.

Not run
-------

``signoff run --release`` on the top, since its sign-off run fails.
