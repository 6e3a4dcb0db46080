Timing constraints
==================

Each level has one SDC per mode, ``func`` and ``shift``, and the two modes of a
level share the rest of their constraints through one Tcl file. Times are in ps
and loads in fF, the units of the ASAP7 libraries. The period, uncertainty,
derate and top-level port budget figures are the specification's (Adularia-DQ
interface specification, Ports, and the locked sign-off limits). This page
derives what the specification leaves to us: the engine's own port budgets,
the scan pins and the exceptions.

=============  =========  ==========================  =========================
level          mode       SDC                         shared part
=============  =========  ==========================  =========================
``dq_quant``   ``func``   ``dq_quant_func.sdc``       ``dq_quant_common.tcl``
``dq_quant``   ``shift``  ``dq_quant_shift.sdc``      ``dq_quant_common.tcl``
``dq_engine``  ``func``   ``dq_engine_func.sdc``      ``dq_engine_common.tcl``
``dq_engine``  ``shift``  ``dq_engine_shift.sdc``     ``dq_engine_common.tcl``
=============  =========  ==========================  =========================

Clocks
------

==========  ============  ============  =====================================
clock       ``func``      ``shift``     note
==========  ============  ============  =====================================
clk_core    1176 ps       10000 ps      both levels
clk_cfg     5000 ps       10000 ps      top only, no phase relation to clk_core
==========  ============  ============  =====================================

Uncertainty is 35 ps for setup and 10 ps for hold on every clock. Cells and nets
get 5% on-chip variation early and late. The ``fakeregfile_64x64`` and
``fakeram_256x64`` macros have only a typical Liberty view, so their cell delays
get 10% at every corner, and every figure through them is an estimate.

In shift mode both clocks keep their own names. Each scan chain holds flops of
one clock, and the two trees are built apart, so we time the shift paths within
each clock and keep the crossing exceptions of the functional mode.

The SDC sets ``set_propagated_clock`` once ``::clock_tree_built`` is 1, and every
port budget counts from the mean clock arrival at the registers
(``at_mean_arrival``). The flow must read the SDC again after the clock tree,
with ``::clock_tree_built`` set, so that the reference pin follows the built
tree. Sign-off takes the top's mean on a layout where the engines and the
context buffers are macros, so the top's budgets count from its own flops. The
flat timing of the top leaves out the engines' registers for the same reason.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 10 fF.
When the flow writes the engine's timing views it sets ``DQ_TIMING_VIEWS``, and
the inputs then get no driving cell, because ``write_timing_model`` would add
that cell's delay to every arc that the top sees. Each view is written in a
session with one corner loaded. The final engine is extracted and its SPEF is
read back before the model is written, because the extraction alone does not
annotate the timer. The views of R05 were written without that step, so they
had no wire delay at all (the slow view's clock-to-output on ``lvl_first`` was
447 ps, against the engine's own mean clock arrival of 511 ps). The model
writer also leaves out the derates, so the slack that they cost each input is
added to its setup and hold arcs afterwards (Chip integration, Views).

Engine budgets
--------------

The engine has no budgets in the specification, so we derive them from the top
budgets and the floorplan. Every budget is the external delay seen at the
engine's pin, counted from the mean clock arrival at the engine's registers.
Minimum delays are 0, so hold at the pins takes no credit for the top's wires.

==========================  =====  ======  ==========================================
engine pins                 dir    max     what the top uses
==========================  =====  ======  ==========================================
``coef_*`` (west lane)      in     550 ps  470 ps outside, 80 ps top buffer and wire
``coef_ready``              out    550 ps  470 ps outside, 80 ps top buffer and wire
``lvl_*`` (east lane)       out    650 ps  530 ps outside, 120 ps across the shared column
shared part, and reset      in     600 ps  top flop and route to the engine's stripe
shared part                 out    600 ps  route to the top flop and its setup
``scan_in``, ``scan_out``   both   550 ps  like the west lane
==========================  =====  ======  ==========================================

The lane pins connect to top pins through one port buffer each. The engine's
west edge is 4.32 um inside the core, behind the strip of rows that holds those
buffers, so a west lane pays only for the buffer, a short route and the offset
between the top's mean clock arrival and the engine's registers. We give that
80 ps, so the engine keeps 1176 - 550 - 35 = 591 ps from its pin to the skid
register and its clock-gate enable.

The offset is set by the top's clock tree. The engines hang on a branch of
their own, and a chain of buffers at the root of the top's tree delays the top's
registers until their mean arrival is no earlier than the mean of the engines'
registers, at SS and at FF. The engines' mean is their clock pin's arrival plus
the mean latency inside the engine from that pin, which the top's flow takes
from ``DQ_ENGINE_CLOCK_MEAN``. Since run R26 that figure is measured on the
final engine as its timing views are written, timed from its pin with the slew
of the top's branch (18 ps at SS and 11 ps at FF), and the top's clock-tree
stage reads it beside the views, so it follows every rebuild of the engine.
Until then it was a number taken from R08's engine (504 ps at SS and 304 ps at
FF). The view itself does not carry that mean. Its ``max_clock_tree_path`` is the latest register, and the stock
tree builder balanced the top to it, 110 to 130 ps late at SS (run R13). The top
must not lead at either corner, because every minimum budget is 0 on both
sides, so a lead would come straight off the hold of the lane and shared
inputs. It may lag by up to one chain buffer (about 22 ps at SS), which comes
out of the 80 ps with the buffer (about 19 ps) and the route.

A level leaves the engine's east edge and crosses the shared column to the top's east edge, which costs a repeated route
and the port buffer. We give that 120 ps, so the engine keeps
1176 - 650 - 35 = 491 ps from the east port register's clock pin to its own
pin.

Every signal between the shared part and an engine has a flop on each side
(Adularia-DQ interface specification, Engine boundary). The farthest engine is
three stripes from the shared logic, so we leave the top 600 ps for its
clock-to-Q and a repeated route of up to about 200 um. The engine then keeps
1176 - 600 - 35 = 541 ps from the pin to its capture flop, which covers the
fan-out of ``tbl_data`` over the rate-table rows. ``rst_core_n`` of the engine
comes from a flop of the top's core reset synchronizer and goes to one flop in
the engine, so it is timed like the other boundary inputs.

These splits are estimates. The first placed engine met them at the slow
corner before the clock tree, with 21 ps to spare on the west lane inputs and
at least 140 ps on every output. The flat timing of both levels checks them
once the top is placed, and a budget that proves short moves between the
levels with its figure recorded in ``runs/``.

Scan pins
---------

Chains 4k to 4k + 3 belong to engine k, chains 16 and 17 hold the top's
``clk_core`` flops, and chain 18 holds its ``clk_cfg`` flops. Each scan pin is
timed against its chain's clock.

============  ===================================  =====================
mode          top                                  engine
============  ===================================  =====================
``func``      470 ps (clk_core), 2.5 ns (clk_cfg)  550 ps
``shift``     4 ns (40% of the period)             5 ns
============  ===================================  =====================

The functional budgets are needed because the scan flops time their scan input
whatever ``scan_en`` holds. In shift mode the engine's 5 ns leaves the top 1 ns
for its port buffers and the route to the engine's pins. All other ports keep
their functional budgets in shift mode, since the outside does not change with
the mode.

Exceptions
----------

Every exception carries its reason in a comment right above it in the SDC.

===========================  =============================================  ======================
exception                    paths                                          reason
===========================  =============================================  ======================
case analysis                ``scan_en`` at 0 in ``func``, 1 in ``shift``   the modes themselves
max delay 3676, no hold      ``cfg_req`` to ``u_request_sync``              request synchronizer
max delay 3676, no hold      ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` to     held data qualified by
                             the ``clk_core`` capture flops                 the synchronized request
max delay 1176, no hold      ``core_ack`` to ``u_ack_sync``                 acknowledge synchronizer
max delay 3676, no hold      ``read_data`` to ``cfg_rdata``                 read data held while
                                                                            acknowledged
max delay 1176, no hold      ``rst_core_n``, ``rst_cfg_n`` to the           reset synchronizers
                             asynchronous stages
===========================  =============================================  ======================

Every bound is set with ``-ignore_clock_latency``, so it limits the wire and
cell delay between the two domains whatever the trees do. A bound that starts
or ends at a ``cfg_*`` pin includes the host's 2.5 ns port delay, so the part
inside the block is one core period (3676 = 2500 + 1176). For the held data,
this keeps the capture flops within one core period of the request's first
stage, while the capture comes at least two core cycles after the request is
sampled. We read the configuration port as having the host drive ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` no later than ``cfg_req``. The read data is loaded
four core cycles before the acknowledge rises, and ``cfg_ack`` follows two
``clk_cfg`` edges later, so the host samples the read data at least 12.2 ns
after it was loaded (4704 + 5000 + 5000 - 2500). One core period on the pin
path leaves about 11 ns of that to spare.

There are no clock groups and no full false paths. Every crossing is listed
under ``[[crossing]]`` in the top's sign-off configuration. The read data is of
scheme ``other``, because the host, outside the netlist, is what qualifies it.
The reset entry names no mode: once the scan flops are in, shift mode holds
every scan enable at 1 and is not searched for crossings.

Shift mode is timed with ``scan_en`` held at 1, so the capture cycle and the
transitions of ``scan_en`` itself are not timed by any mode.

The flow
--------

The flow reads the functional SDC of each level. From the clock tree on it
reads the SDC again with ``::clock_tree_built`` set, then lifts the case
analysis on ``scan_en`` and cuts the paths that start at it. Hold repair then
sees the shift paths (a scan flop's ``SI`` from the previous flop of its chain)
at the functional period, where they are no shorter than in shift mode. The
false path from ``scan_en`` stands in the flow only. Sign-off holds ``scan_en``
constant in both modes, so it never times those paths, and the flow's repair
of them is of no account to it.
