R06: dq_quant to GDS, and its first whole sign-off run
======================================================

The top of commit ``ae09ac7`` was placed on views of the placed engine (ideal
clocks, zeroed clock-tree paths) and built from its clock tree on with views of
the globally routed engine (``TOP_VIEWS=build/dq_engine/views-grt``), so that
its tree could start while the engine was still in detailed routing (flow of
commits ``2d27681`` and ``3dc04c0``). Those views estimate the engine's tree
on placement parasitics: 362 to 577 ps of clock insertion at SS and 222 to
347 ps at FF. The GDS merges the final engine's GDS, and sign-off reads the
final engine's views.

The tree builder balanced the top's registers against the engines' insertion
with 190 delay buffers. The context buffers' clock pins were moved to the tree
nets that give an estimated lead of 48 and 45 ps at FF. After global route the
flow's estimate was -14.8 ps of setup on the engines' lane inputs and +8.0 ps
of hold. Detailed routing took about 1 hour 45 minutes and ended clean.

.. image:: r06_top_routed.png

The whole ``signoff run signoff/dq_quant.toml`` (SIGNOFF FAIL) passed lock,
design, bench, coverage, goals, equiv, rtl, gatesim, power, ir, drc, lvs,
routing, macros, grid, placement, parasitics, corners, sdc, constrained and
exceptions (their failing
lines named only pending rows that no longer fail). It missed:

==========================  ==================================================
check                       first line
==========================  ==================================================
slack, setup                -26.6 ps at SS, ``coef_valid[1]`` to ``u_engine1/coef_valid``, 12 endpoints
slack, hold                 -197.4 ps at SS and -123.7 ps at FF, engine outputs into top flops
slack, output hold          -199.3 ps at SS, ``lvl_data`` from the engines to the top's ports
electrical                  31 pins over the 320 ps slew limit at SS, and 252 ports without a buffer
clocks                      71.4 ps of slew at TT on 2 clock pins (bar 60 ps)
structure                   11 constant ``cfg_rdata`` bits and 16 unread inputs not yet listed
crossings                   the read-data entry names a register that the netlist calls ``u_config.cfg_rdata``
==========================  ==================================================

The hold misses are the largest, and they have not been diagnosed yet. Two
causes are likely and are to be checked first. The top was built on views of
the globally routed engine, whose clock-to-output may differ from the final
views that sign-off reads. The lane outputs leave the top through no register,
so their hold rests on the minimum output delay of 0 at the top's ports
against the engines' own clock latency. The next run builds the top on the
final views before anything else is changed.

Flat timing (``make flat-timing``) then linked the top with the four engine
netlists and read sign-off's parasitics of both levels, a corner per session.
It sees a different picture from the views: setup meets, and the hold misses
are small and sit elsewhere.

==============  =============  ==============================================
func mode       setup          hold
==============  =============  ==============================================
SS              +14.1 ps       -48.3 ps, 56 endpoints (``scan_in[16]`` to a ``u_config`` SI pin, ``ctx_data`` into ``u_context.write_word``)
FF              +353.2 ps      -51.7 ps, 79 endpoints (``ctx_data`` ports into ``u_context.write_word``)
==============  =============  ==============================================

So most of the view-based misses come from the views, not the layout, which
supports rebuilding the top on the final views first. (An earlier version of
this table put the SS hold miss inside the engines, on ``u_acs/activity`` to
``u_rate/branch_cost``; that is the worst SS setup path. A later read of the
same reports corrected it.) The views were later found to carry no wire delay
at all (run R07). The power ratios on both final databases pass
(``make power-ratios``: idle 12.2%, one engine 33.1% of all power at TT).

The top's mutant draw gave 23 of 30 and 19 of 20, as before the reset
change, with the same seven survivors (``signoff/pending``). The deck found no DRC
marker on 101 of the top's 504 windows. The levels check stays open while the
engine's own run ends SIGNOFF FAIL. The shift-mode sessions of flat timing
were stopped by a 15-minute limit on the run before they finished. A later
run of the same databases with the reworked script gave shift mode setup
+916.4 ps at SS and the same hold misses as func mode (-48.3 ps at SS,
-51.7 ps at FF), because the scan flop's hold check on D does not depend on
the scan enable.
