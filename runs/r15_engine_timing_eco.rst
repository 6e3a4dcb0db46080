R15: the engine's last slack misses, by threshold-voltage twins
================================================================

R07 and R08 ended the engine 0.4 ps short of setup at SS on one endpoint and
3.5 ps short of hold at FF on two scan paths. Before patching them we compared
the flow's own figures with sign-off's on R08's databases, to see where the
flow loses track.

Where the flow and sign-off part
--------------------------------

We timed R08's global-route database with the flow's estimate
(``estimate_parasitics -global_routing``) and its final database with
sign-off's SPEF, in the same OpenSTA set-up (flow SDC, both corners, derates,
the ring macros' 10% and the uncertainties). On the final database the flow's
session reads -0.39 ps and -3.52 ps, sign-off's own figures, and the clock
ECO's extraction gives the same. So constraints, derates and corners agree,
and the whole gap lies in the parasitics at global route.

=============================================  ===========  ===========
endpoint slack, final minus global route       hold at FF   setup at SS
=============================================  ===========  ===========
endpoints compared (slack under 40 ps)         5,631        37
median                                         -0.8 ps      +7.9 ps
tenth percentile                               -2.6 ps      +2.2 ps
worst                                          -18.5 ps     -10.0 ps
=============================================  ===========  ===========

Global route overstates wire capacitance on short nets and overstates clock
latency, so hold looks better there than it is. SPEF over estimate, for a
sample of 5,938 nets:

=======================  =====  ==============
estimated wire cap       nets   SPEF/estimate
=======================  =====  ==============
under 1 fF               4,860  0.55
1 to 3 fF                584    0.84
3 to 6 fF                242    0.87
over 6 fF                252    0.98
=======================  =====  ==============

The worst hold losses are long scan hops and west-to-east nets. On
``g_trail[8].last`` to ``scale_data[13]/SI`` the launch clock came 32 ps
earlier at FF after routing and the capture clock 24 ps earlier, and the data
8 ps faster, for 17.3 ps lost. A uniform margin would not have caught it: at
global route 1,666 hold endpoints lie within 15 ps and 3,330 within 20 ps,
each a candidate for a hold buffer. So the flow's margins stay as they are
(hold 8 ps, setup 5 ps), and the last misses are fixed on the routed database,
on its own extraction.

The ECO
-------

R10's ECO added hold buffers, and its detailed route revisited the whole block
(565 violations after an hour, from the same place on both tries). ASAP7's
L, R and SL cells of one size have the same LEF pins and, as compared in the
kit's GDS, the same shapes on every mask but the threshold implant, so a swap
between them needs no new routing. ``flow/eco_timing.tcl`` now does only that.
Setup misses get faster twins (``repair_timing -setup -sequence vt_swap``).
For each hold path under 5 ps, the driver on the path with the most setup
slack gets its slower twin, one cell a path and round::

    eco timing: hold u_lane_input/scale_data[13]$_DFF_P_/SI -3.52 ps, u_traceback/g_trail[8].last$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco timing: hold u_rate_table/bin_cost[43]$_DFF_P_/SI -1.02 ps, u_rate_table/bin_cost[14]$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco timing: hold u_rate_table/g_row[22].stored[17]$_DFF_P_/SI 0.31 ps, u_traceback/g_trail[62].first$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco timing: hold u_traceback/lvl_last$_SDFF_PN0_/D 2.36 ps, u_traceback/g_trail[63].last$_DFF_P_ to SDFHx1_ASAP7_75t_R
    eco timing: hold u_lane_input/scale_data[13]$_DFF_P_/SI 3.65 ps, place6006 to BUFx2_ASAP7_75t_R
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    eco timing: 8 cells swapped to a twin, none added or moved

It runs in about five minutes. Two tool faults shaped the script: a swap
crashes in the global router's database callback unless
``global_route -start_incremental`` has built its state, and the path ends of
``find_timing_paths`` crash on their properties, so the paths are read back
from ``report_checks``.

===============================  ====================  ====================
on the clock ECO's extraction    before (R08)          after (R15)
===============================  ====================  ====================
setup WNS at SS                  -0.39 ps              +13.08 ps
hold WNS at FF                   -3.52 ps              +5.05 ps
cells changed                                          8 (5 slower, 3 faster)
===============================  ====================  ====================
