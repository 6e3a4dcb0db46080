R03: dq_quant through placement
===============================

The top is placed on the engine's views (abstract LEF and one Liberty model per
corner, each written in a session of its own) with the four engines as hard
macros. Three faults were found and fixed on the way.

The first top power grid fell apart. ``check_power_grid`` reported
``PSM-0069`` on VDD and VSS with 3,507 unconnected shapes, every M1 to M7 shape
of the shared column. The M7 straps over the engines were joined through the
engines' M6 pins and those of the shared column through its M6 straps, but no
strap crossed both, since the engines block M1 to M6. An M6/M7 core ring in the
2.16 um margin, with the straps extended to it, joins both into one grid.

The engine's timing model carried clock-tree delay from the unbuilt tree. The
top subtracted it from every engine input::

    u_engine0/coef_ctx  required 338.29  arrival 497.93  slack -159.64
      -364.13   macro clock tree delay

Both levels are timed with ideal clocks until the tree is built, so the views
are written with the tree paths at zero. The same endpoint then had +204.5 ps.
The views must be written again from the routed engine.

Swapping a flop for its scan twin destroys and recreates it, and an exception
already read lost the flop it named: the crossing into the acknowledge
synchronizer turned into an ordinary path (``u_config.core_ack ->
u_config.u_ack_sync.meta/D -146.74``). The swap now runs as the netlist is
linked, before the constraints are read, and the check after global placement
fails on any exception that names no object.

Run of record (commit ``b51cdec``, ``CLASSES = 24``):

==============================  =========
figure                          value
==============================  =========
WNS after global placement      +185.4 ps
WNS after detailed placement    +185.4 ps
TNS                             0
utilization, whole block        54.2%
SLVT share of the top's cells   29.2%
==============================  =========

``make check-floorplan`` passes every rule on both placed databases (halos, pin
sides, macro orientation, four engine chains of 1,179 flops, top chains of 775,
776 and 4 flops, none ending on a crossing, SLVT share, routing layers).

.. image:: r03_top_placed.png

Not checked here: the chip-level IR load of the engines, hold, the clock tree
and routing.
