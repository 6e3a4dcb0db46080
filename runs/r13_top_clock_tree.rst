R13: the top's clock tree on the engines' register mean, to global route
==========================================================================

This is the top of R11 (commit ``60c8441``, port buffers, the final engine of
R08) rebuilt from its placed database through the clock tree and global route
with the flow of commit ``7a7cc44``, on 4 threads. The engine, the top's
synthesis, floorplan and placement were not run again.

Cause
-----

In R11 the lane inputs missed setup at global route by 25.3 ps, with nothing on
the path but the port and one buffer. Their budget is the top's 470 ps counted
from the mean clock arrival of the top's registers, and the engine's view
checks them against the engine's clock pin. The stock tree builder balances
every sink to the latest one, and it counts an engine as its view's
``max_clock_tree_path``, rise and fall averaged: 594.7 ps at SS, against a mean
of 504 ps from the pin to the engine's 4,718 registers (R08's engine with its
sign-off parasitics, timed from the pin with the slew that the top gives it).
So 177 delay buffers put the top's registers 110 to 130 ps after the engines'
registers at SS, and the lane inputs paid for all of it::

     28.1  201.4 ^ delaybuf_128_clk_core/Y (BUFx8_ASAP7_75t_L)
     ...   (22 more BUFx8 of about 24 ps)
      1.9  900.1 ^ u_config.access_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    470.0 1370.1 v input external delay
     18.6 1392.9 v input98/Y (BUFx3_ASAP7_75t_SL)
      2.0 1366.1 ^ u_engine3/clk_core (dq_engine)   (capture)
          -38.2   slack (VIOLATED)

The reference register's latency is uncommon with the engine's clock path, so
its late derate counts in full as well.

Fix
---

The engines come off the clock before the tree is built
(``flow/dq_quant/cts_pre.tcl``), so the tree builder balances the top's own
registers and gates only (24 delay buffers). After the tree
(``flow/dq_quant/cts_post.tcl``) the engines get a branch of their own: a
buffer at the clock port, one at the middle of the engines' clock pins and one
beside each pin. The rest of the port's loads move behind a chain of
``BUFx4_ASAP7_75t_SL`` beside the port, which grows until the top's mean is no
earlier than the engines' pins plus ``DQ_ENGINE_CLOCK_MEAN`` (504 ps at SS,
304 ps at FF) at both corners. The top must not lead, since the minimum
budgets are 0 on both sides. Timing constraints (Engine budgets) gives the
derivation.

The chain's cell was chosen from the tree stage's own figures:

=========================================  ======  ================  ================
chain                                      length  top lag at SS     top lag at FF
=========================================  ======  ================  ================
LVT, balanced at SS only                   14      +3.9 ps           -16.0 ps
LVT, no lead at SS and FF                  17      +48.4 ps          +13.7 ps
SLVT, no lead at SS and FF                 18      +5.1 ps           +11.8 ps
=========================================  ======  ================  ================

The first run fed the engines' leaf buffers straight from the port buffer, and
the first two took 507 and 305 ps for the engine, measured at a slower clock
slew than the branch gives. An LVT buffer loses less delay from SS to FF than the engine's tree does, so an
LVT chain long enough at FF runs 48 ps late at SS. The SLVT chain tracks the
engine's tree across the corners, and its step is 22 ps at SS.

Results
-------

The figures below come from a timing session of our own on each global-route
database, with the SDC read again on the estimated parasitics, the functional
mode and both corners, except the rows marked as the flow's.

===========================================  ==============================  ==============================
figure at global route                       R11                             R13
===========================================  ==============================  ==============================
top registers, mean arrival, SS / FF         834.9 / 479.5 ps                656.7 / 404.8 ps
engine clock pins, SS                        202.3 to 208.0 ps               134.1 to 139.0 ps
engine registers, mean, SS / FF              709.8 / 415.0 ps                640.5 / 385.5 ps
lane inputs, setup at SS                     -38.2 ps (``coef_ctx[3]``)      +103.1 ps (``coef_ctx[1]``)
lane inputs, hold at FF                      +98.7 ps                        +49.4 ps
top to engine, setup at SS                   +379.4 ps (``tbl_data``)        +514.3 ps (``tbl_we``)
top to engine, hold at FF                    +121.7 ps                       +71.4 ps (``cfg_scale_data``)
engine to top, setup at SS                   +700.2 ps (``lam_qp``)          +600.0 ps (``lam_qp``)
engine to top, hold at FF                    +32.7 ps (``lam_req``)          +88.6 ps (``lam_req``)
engine lane outputs, setup at SS             +379.8 ps                       +237.0 ps
engine lane outputs, hold at FF              +1.1 ps (``lvl_data``)          +37.8 ps (``lvl_data``)
worst setup at SS, whole top                 -38.2 ps                        +23.5 ps (``ctx_valid``)
worst hold at FF, whole top                  +1.1 ps                         +2.6 ps (``ctx_data``)
clock power, SS, default activity            2.19 mW                         1.62 mW
flow's setup WNS / TNS                       -25.3 / -234.4 ps               +14.8 / 0 ps
flow's hold WNS                              +7.4 ps                         +8.0 ps
delay buffers of the tree builder            177                             24
buffers of the engine branch and chain                                       6 and 18
hold buffers, tree stage / global route      1,282 / 43                      959 / 24
standard cells                               17,782                          17,301
===========================================  ==============================  ==============================

Every boundary group keeps at least 37 ps at both corners. The lane inputs gain
141 ps of setup and give 49 ps of hold, and the engine's lane outputs gain 37 ps
of hold, where R11 had 1.1 ps. The top now lags the engines by 16.2 ps at SS
and 19.3 ps at FF at global route, against 5.1 and 11.8 ps at the tree stage,
because the top's tree grows more with routing than the branch does.

Global route found one setup miss before its repair, -13.5 ps from
``ctx_valid`` to ``u_context.write_address[7]``, fixed with one threshold-voltage
swap. That input carries three hold buffers from the tree stage, which also
holds most of the 959: the ``ctx_data`` inputs into ``u_context.write_word`` and
scan inputs in ``u_config``, all inside the top. The tree stage and global
route took about 5 minutes each.

Not run, and weak points
------------------------

Detailed route, GDS, the clock ECO and sign-off were not run, so the lane's
setup and the top's clock bars (slew and port registers against the mean) have
no sign-off figure. The typical corner was not looked at. The stage's metrics
file (``4_1_cts.json``) is written before the engines are clocked again, so its
figures describe a tree without them.

``DQ_ENGINE_CLOCK_MEAN`` is a number taken from R08's engine. The flow only
checks that it lies between the view's minimum and maximum clock-tree paths, so
it must be measured again whenever the engine is rebuilt. The ``ctx_data``
inputs still come within 2.6 ps of a hold miss at FF in our session, as in the
flat timing of R08.
