R02: dq_engine through placement
================================

Three placements of the engine decided the RTL and the flow. All are at the
slow corner with ideal clocks, scan flops in, 5% OCV and 35 ps of uncertainty.
The flow runs ORFS on 8 threads (``make place-engine``), and a check after
global placement stops on an unconstrained endpoint, an exception that matches
nothing, an illegal macro or an open supply.

The first run (``CLASSES = 32``, RTL of the first engine version) missed by
25 ps after global placement, on the rate loop::

    u_rate/branch_valid -> u_rate/branch_cost[156]   -25.2 ps
    through g_origin[2].u_even: activity select, 16 x 10 product, distortion add

The rate stage was rebuilt so that the loop cycle holds only the one-hot
activity select, the lambda product with its saturation and the distortion
add, with the rates of every candidate for all eight activities formed a cycle
earlier. The second run then met with +66.9 ps, its twelve worst endpoints all
in ``u_rate``.

The run of record is at ``CLASSES = 24`` (commit ``b51cdec``):

============================  ==============  ===============
figure                        run 1 (C = 32)  record (C = 24)
============================  ==============  ===============
WNS after global placement    -25.2 ps        +45.3 ps
WNS after detailed placement  -35.1 ps        +49.6 ps
TNS                           -190.5 ps       0
utilization of the engine     55.7%           56%
SLVT share of cells           25.3%           30.3%
============================  ==============  ===============

The worst path of the record is the zero candidate's squarer into the
distortion register (``u_candidate/cand_zero_error[3]`` to
``u_rate/rate_distortion[3]``, arrival 1,067.5 ps against 1,117.1 ps). The two
loops follow it: ``u_acs/activity`` to ``u_rate/branch_cost`` near +60 ps and
the ACS compare near +110 ps.

.. image:: r02_engine_placed.png

The picture shows the engine's cells coloured by unit. Data flows west to east
as planned, but 453 of the traceback's 608 flops (its trail) sit at the far
west beside the lane input, so ``lvl_first`` and ``lvl_last`` travel about
150 um to their pins. Timing meets, and this is left for the clock-tree pass.

Not checked here: hold (the fast corner shows a 2 ps miss on ``tbl_data``
inputs with ideal clocks, for the tree pass to mend), the clock tree, routing.
