R16: the traceback in a region beside its ring macros
=====================================================

In R08's layout the traceback and its trail flops lie along the engine's south
edge, from x = 37 um to the ring macros (mean x = 103 um), while the floorplan
document puts the traceback between the two ring macros at the east end. We
looked at the nets first. Apart from scan and reset, every net of the
traceback goes east: 71 nets from the ACS columns (``col_*``, drivers at
x = 161 to 191 um), the 65 ring-macro wrapper cells on each copy, and the
63 nets to the east port's output buffers. The trail itself is a shift
register inside the unit, so nothing functional pulls it west. What holds it
there is the scan chains, stitched by location after the first global
placement, which tie trail flops to rate-table and lane-input flops
(``g_trail[8].last`` feeds ``u_lane_input/scale_data[13]/SI``, the hold path
that R08 missed by 3.5 ps), and the reset tree shared with the rate table.

We then placed the engine with an inclusive region for the traceback's
2,277 cells, from 4.32 um west of ring A to ring B's east edge
(x = 190.08 to 231.00 um, the whole height), at commit ``5722515`` plus the
region, on 4 threads. Everything else was R08's flow.

.. image:: r16_traceback_region.png

================================  ====================  ====================
figure                            R08 (no region)       R16 (region)
================================  ====================  ====================
traceback mean x                  102.9 um              210.1 um
lane input mean x                 11.5 um               66.5 um
placed HPWL                       175,195 um            196,715 um
placed WNS / TNS                  +24.4 ps / 0          -10.3 ps / -42.1 ps
scan net HPWL, all chains         31,683 um             33,423 um
scan net HPWL, traceback's        4,488 um              2,926 um
scan hops over 50 um              118                   85
hold buffers at the clock tree    3,915 (2,482 ends)    3,479 (2,340 ends)
WNS after the clock tree          +12.4 ps              +5.5 ps
global route                      3 extra iterations,   over 100 extra
                                  no overflow           iterations, stopped
================================  ====================  ====================

The region does what it should for the traceback and its scan chains, but the
engine as a whole gets worse. The ACS and the rate unit move west to make
room, and the lane input, which no longer has the traceback's rows next to it,
is pulled into a band across the middle of the engine (the red band in the
picture), so the worst path at placement is ``coef_valid`` into
``u_lane_input/port_pos[2]``. The east end then holds the traceback, the ACS
edge and the ring macros, and global route could not clear its overflow. The
placement run shows the west position to be better, so the engine keeps R08's
placement, and the region is not in the flow.

Not tried: a region for the lane input as well, or a scan order that keeps
the traceback's chain to itself, which would cut the long hops without moving
the trail. Not run: detailed route and sign-off of the region variant.
