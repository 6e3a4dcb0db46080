Chip integration
================

``dq_quant`` goes into the chip as one hard block. It holds the four trellis
engines (``u_engine0`` to ``u_engine3``, each a copy of the hardened
``dq_engine``), the shared part with its two context buffers, and ten SRAM
macros in all. The chip sees a rectangle with signal pins on three edges,
supply pins on the M7 straps, and nothing on M8 or M9, which are left to the
chip's own grid and routing. This page gives what the chip team needs to place,
power, clock and time the block, and the rules that the entropy coder and the
software must keep. The arithmetic and the register map stay in the
Adularia-DQ quantizer specification and the Adularia-DQ interface
specification.

Every figure here comes from run R34 unless it names another run. R34 is
commit ``6ec430b`` on the engine of R32, whose models now carry their output
nets' resistance. The top was rebuilt from its clock tree on those models and
signed off, both in the working build folder, which gave the figures, and in
a clean clone's build. The figures that move from run to run are gathered in
one table at the end.

Outline and pins
----------------

The block is a rectangle with its long side east-west. The engines are
horizontal stripes on the west, engine 0 at the south, and the shared column is
on the east (Floorplan, Top). The die is 277.344 x 177.12 um, with a 4.32 um
strip of rows west of the engines for the lane buffers (Floorplan, Outline).

Signal pins are on M4 on the west and east edges and on M5 on the south edge.
The north edge has no pins. Engine ``k``'s stripe spans
``y = 2.16 + 43.2 k`` to ``45.36 + 43.2 k`` um.

=========================================  ======  =====  ===============================================
pins                                       edge    layer  place
=========================================  ======  =====  ===============================================
``coef_*`` and ``coef_ready`` of lane k    west    M4     within engine k's stripe
``lvl_*`` of lane k                        east    M4     within engine k's stripe, clear of the channel
``ctx_*``                                  east    M4     in the 8.64 um channel at mid-height
                                                          (y = 84.3 to 92.9 um)
``cfg_*``                                  south   M5     east half of the shared column
``clk_*``, ``rst_*``, ``scan_*``           south   M5     west half of the shared column
``VDD``, ``VSS``                           top     M7     every M7 strap, 0.544 um wide at a 10.8 um
                                                          pitch, running north-south
=========================================  ======  =====  ===============================================

The abstract obstructs M1 to M5 over the whole die. M6 and M7, the layers
above the signal pins, are obstructed over the core, and in the 2.16 um band
between core and die edge the abstract lists the block's own shapes on them,
so the chip's via stacks onto a pin may overhang the die edge where those
shapes leave room. The chip routes over the block on M8 and M9 only.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and its pins are the M7 straps
themselves (Floorplan, Power grid). The chip's M8 straps should cross them and
join them with V7 vias, with M9 above. pdngen's default via arrays above M6 break
the kit's cut spacing, so the chip's ``add_pdn_connect`` between M7 and M8
needs an explicit ``-cut_pitch`` (the block uses 0.078 um between M6 and M7).
Every M7 strap should be joined, because the engines draw their current through
the straps over their stripes, and each engine's grid meets the top's only
through its own M6 pins.

The requirements allow a 3% static drop inside the block, shared between the
levels (Floorplan, Power grid).

=========================  ===============================  ==========  ============
level                      from                             share       R34
=========================  ===============================  ==========  ============
``dq_engine``              its M6 pins down to the cells    1.5%        0.91%
``dq_quant``               its M7 straps to the engines'    1.5%        1.01%
                           pins and its own cells                       (7.0 mV)
=========================  ===============================  ==========  ============

The engine's figure is from its own sign-off run of R32, since R34 holds that
engine. Both analyses feed the grid at every strap of their top layer, so the
drop in the chip's own M8 and M9 grid and bumps comes on top of these figures
and must be budgeted by the chip. The block's power on the sign-off workload
at TT is 68.6 mW, of which 67.4 mW is in the engines and SRAM macros as the
top counts them.

Clocks and resets
-----------------

============  ===========  ===================================================
pin           frequency    note
============  ===========  ===================================================
``clk_core``  850 MHz      the engines, the context buffers and the core side
                           of the configuration
``clk_cfg``   200 MHz      the host side of the configuration port, with no
                           phase relation to ``clk_core``
============  ===========  ===================================================

Each clock's tree starts at its pin, which has no port buffer. The block's own
``clk_core`` tree is deep: its registers see the clock 648.2 ps after the pin
on average at SS, and the SS timing model gives the tree 496.2 ps to its
nearest sink and 688.1 ps to its farthest (rising edge). The chip's clock tree
should treat the pin as a sink with that insertion delay, which the Liberty
models carry as their clock tree paths.

The only crossings between the clocks are inside the block: the configuration
request and acknowledge synchronizers, the held address, data and read data
that they qualify, and the two reset synchronizers (Adularia-DQ quantizer
specification, Clocks and resets). The chip must not time ``cfg_*`` against
``clk_core`` as a synchronous path. Note that the timing models relate
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` and ``cfg_rdata`` to
``clk_core``, because write_timing_model times a crossing at its far side. The
chip's constraints should bound those pins as the block's SDC does, with
``set_max_delay -ignore_clock_latency 3676`` (2.5 ns for the host plus one core
period) and no hold check (Timing constraints, Exceptions).

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers inside the block, so the chip may drive them from any
source. A reset must last at least two cycles of its clock.

=======================  ======================================================================
reset alone              effect
=======================  ======================================================================
``rst_core_n``           flushes the engines and every block in flight, returns the registers
                         to their defaults and holds ``coef_ready``, ``ctx_ready`` and
                         ``lvl_valid`` low from the third ``clk_core`` edge. After release the
                         readies rise at the fifth edge. The request synchronizer is not reset,
                         and an access that arrives during the reset is served once it ends
``rst_cfg_n``            clears only the handshake on the ``clk_cfg`` side. ``cfg_ack`` is low
                         from the third ``clk_cfg`` edge, and an access still requested after
                         release is acknowledged again for the same access
=======================  ======================================================================

A write acknowledged just before a core reset is lost, since the register
returns to its default (Adularia-DQ interface specification, Where requests
meet).

Port budgets
------------

A budget is the external delay at the pin, counted from the mean clock arrival
at the block's own port registers (Adularia-DQ interface specification, Ports).
Every minimum is 0. The block assumes that each input is driven by a
``BUFx2_ASAP7_75t_R`` and that each output carries 10 fF.

==================================  ====  ========  ========  =========
pins                                dir   clock     ``func``  ``shift``
==================================  ====  ========  ========  =========
``coef_*``                          in    clk_core  470 ps    470 ps
``coef_ready``                      out   clk_core  470 ps    470 ps
``lvl_*``                           out   clk_core  530 ps    530 ps
``ctx_*`` inputs                    in    clk_core  590 ps    590 ps
``ctx_ready``                       out   clk_core  590 ps    590 ps
``cfg_*``                           both  clk_cfg   2.5 ns    2.5 ns
``scan_in``, ``scan_out`` 0 to 17   both  clk_core  470 ps    4 ns
``scan_in``, ``scan_out`` 18        both  clk_cfg   2.5 ns    4 ns
==================================  ====  ========  ========  =========

``rst_core_n`` and ``rst_cfg_n`` have no budget, only the 1176 ps bound into
their synchronizers, and ``scan_en`` is held constant in each mode.

For example, at SS the mean arrival of ``clk_core`` is 648.2 ps after the pin,
so a ``coef_data`` bit with its full 470 ps budget reaches the pin 1118.2 ps
after the launching edge reaches ``clk_core``, and the block meets setup from
there. The Liberty models state the same requirement against the
``clk_core`` pin directly.

Latency and throughput
----------------------

Every level leaves the east port register exactly 72 cycles after its
coefficient was loaded into the west port register, whatever the data, and
each lane takes one coefficient a cycle inside a block (Adularia-DQ quantizer
specification, Pipeline). The four lanes together reached 3.40 G coefficients
per second on the bench's workload. ``lvl_valid`` has no ready, so the entropy
coder must accept every level in the cycle it appears.

Rules for the entropy coder and software
----------------------------------------

Blocks. A block is sent in reverse scan order with ``coef_first`` on its first
word, and the rest must follow on consecutive cycles. A missing cycle inside a
block is counted as a zero coefficient and sets the lane's ``PROTO_ERR`` bit in
``STATUS`` (Adularia-DQ quantizer specification, Blocks and protocol errors).

Context loads. A block names a context buffer with ``coef_ctx``, and it waits
in its lane's skid register until that buffer has been loaded and converted.
The encoder must observe these rules (Adularia-DQ interface specification,
Context-state load and Where requests meet):

* A load writes 64-bit words from address 0 up, ``ctx_buf`` is sampled with
  the first word, and the last word is marked ``ctx_last``.
* A buffer must not be reloaded until ``lvl_first`` has appeared for every
  block that names its old contents.
* A block that names a buffer in the cycle of that buffer's first load word, or
  in the next cycle, may use either the old or the new contents, so the
  encoder must not do it.
* ``ctx_ready`` may fall for a whole conversion pass (``2C + 3`` cycles, 51 at
  24 classes), so a load into one buffer while the other is converted simply
  stalls.

Configuration. The host uses the four-phase handshake on ``clk_cfg``. It sets
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at least one ``clk_cfg`` cycle before
it raises ``cfg_req``, holds them until ``cfg_ack`` is high, then drops
``cfg_req`` and waits for ``cfg_ack`` to fall before the next access. Read data
is valid while ``cfg_ack`` is high. A write to ``QSCALE`` or ``CTRL`` is
acknowledged only after every engine has taken it. A write applies to a block
only when it was acknowledged before the block's first word was loaded, so
software that changes ``LAMBDA`` or ``QSCALE`` between blocks must wait for the
acknowledge before the first word of the next block is sent.

Engine enables. ``CTRL`` bits 3:0 enable engines 0 to 3 and reset to all ones.
An enable is sampled when a block's first word is loaded, so disabling an
engine lets its running block finish, and the lane's next block waits in the
skid register until the engine is enabled again.

A typical start after reset is: release both resets, write ``QSCALE`` and
``LAMBDA`` if the defaults do not serve, load at least the first CTU's context
buffer, and then send blocks. ``ID`` reads 0x4451_1801 (24 context classes,
revision 1).

Scan
----

The block has 19 scan chains, each on one clock (Floorplan, Scan).

=========  ===============================  ========  ====================  ==========================
chains     flops of                         clock     length                pattern at ``scan_out``
=========  ===============================  ========  ====================  ==========================
0 to 15    engine k holds chains 4k to      clk_core  1,179 on even chains  inverted on the chains of
           4k + 3                                     and 1,180 on odd      1,179 flops
16, 17     the top, ``clk_core``            clk_core  775 and 776           inverted on chain 16
18         the top, ``clk_cfg``             clk_cfg   4                     as shifted in
=========  ===============================  ========  ====================  ==========================

The scan flop of the kit has only an inverted output, so each stage inverts,
and a chain of odd length returns its pattern inverted. ``scan_en`` high
shifts every chain and also opens every clock gate. Shift mode is timed at
100 MHz on both clocks, each chain within its own clock. The capture cycle and
the transitions of ``scan_en`` are not timed in any mode (Timing constraints,
Exceptions), so the tester must give ``scan_en`` time to settle around capture.
The reset synchronizers' asynchronous stages are not in any chain. The final
netlists of R34, from the clean clone's build, shifted a pattern through all
19 chains in simulation (``make scan-sim``).

Views
-----

``make views`` writes the views from the final databases of both levels into
``build/views``, and ``make check-views`` checks them against each other.

=================================  ================================================================
view                               contents
=================================  ================================================================
``dq_quant.gds``                   the top's final GDS, with the engine's GDS merged into four
                                   copies
``dq_quant.lef``                   abstract with signal pins, supply pins on the M7 straps and
                                   obstructions on M1 to M7 (M6 and M7 over the core, with the
                                   block's own shapes in the band outside it)
``dq_quant_{SS,TT,FF}.lib``        timing model of the whole block at each corner, functional
                                   mode
``dq_quant.v``, ``dq_engine.v``    final netlists with scan, the top instantiating ``dq_engine``
                                   four times, without supply connections or physical-only cells
``dq_engine_{SS,TT,FF}.lib``       the engine's own models, for timing the top's netlist with the
                                   engines as cells
``dq_quant_{SS,TT,FF}.spef``,      parasitics of each level, the engine's read at each
``dq_engine_{SS,TT,FF}.spef``      ``u_engineK`` path in flat timing
``dq_quant_{func,shift}.sdc``      constraints of each mode, standing alone
=================================  ================================================================

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, FF at 0.77 V and 0 C. ASAP7 has one set of extraction rules, so the three
SPEF files of a level are the same file. On R08 they equalled sign-off's
parasitics line for line, apart from the date and the hierarchy divider.

How the views are made. Each timing model is written in a session of its own
with one corner loaded, because with several corners the fast model took the
slow corner's clock-to-output. The engine's models are written in OpenROAD on
the engine's final database, with the parasitics extracted as the flow
extracts them. The top's model is written in a plain ``sta`` session on the
delivered netlists, flat, with the engine's netlist in every copy. The top's
SPEF is read first and then the engine's at each ``u_engineK`` path, as flat
timing reads them, and the session stops if a net with a load is left without
parasitics. The top's constraints do not name the engines' ring macros, so
that session derates them by 10% as the engine's own constraints do. It took
6 to 8 minutes a corner on 4 threads.

Both sessions read the constraints without ``set_driving_cell``, because
write_timing_model would count the driving cell's delay into every arc, the
clock's too, and they set the source latency to 0. The outputs carry no load
while the model is written, because write_timing_model adds the driver's delay
into each load of its table to an arrival that has already driven the
session's load, and with the constraints' 10 fF every output arc came out
about 25 ps late at SS. The top's session leaves that load out as the
constraints are read, because an output net keeps the load of its first timing
in its reduced parasitics, and a ``set_load 0`` given afterwards still left
every output arc about 28 ps late. The top's netlist has no supply ports, so
``VDD`` and ``VSS`` are added to its model afterwards as the plain inputs that
the engine models carry.

write_timing_model builds each output's table from the driver's own table, so
the resistance of the net between the driver and the port is left out. With a
load behind it, that resistance delays the port, and the model reads it early.
The models of both levels therefore add, for every table load, ln 2 of the
Elmore delay of that resistance into the load. The top traces the resistance
of each output net in its own SPEF, and since R34 the engine does the same on
the SPEF extracted in its model session. The model gives each output pin its
net's own capacitance, which the chip adds to its load, so only the rest of
the table load is counted behind the resistance. In the top, every output net
but ``scan_out[12]`` to ``scan_out[15]`` is below 0.45 kOhm, which adds at
most 3.0 ps for 10 fF of external load. Those four are driven by ``BUFx16f``
cells through nets of 0.92 to 1.57 kOhm, and ``scan_out[12]`` (11.2 fF,
1.57 kOhm) gains 10.9 ps for the same load. The engine's chains are stitched
after placement, so a chain's last flop can sit far from its ``scan_out`` pin.
The engine's ``scan_out[1]`` (34.2 fF, 4.5 kOhm) gains 31.2 ps at 10 fF. On R32,
whose engine models lacked this step, the engine's ``scan_out[0]`` to
``scan_out[2]`` read 10 to 32 ps early against its netlist.

write_timing_model ignores the session's derates, so on its own it would time
each input's setup and hold checks without the 5% on-chip variation of the
inner clock and data paths. The session therefore times every input with and
without the derates, each input delay counted from its clock's own edge, and
adds the slack that the derates cost to that input's setup and hold arcs.
In the engine the setup margins run from 27 to 43 ps at SS, the largest on
``coef_last``, and the hold margins from 28 to 43 ps. The clock-to-output arcs are written
without derates, because the level that reads the model derates them as cell
delays. The engine's models for the top are made the same way. The LEF is
write_abstract_lef with every occupied layer obstructed, widened afterwards to
the whole die, since the tool stops the obstructions 0.78 um short of the north
edge. The layers above the signal pins are the exception. Their obstruction
ends at the core edge, and the shapes of a second abstract without bloat that
leave the core are added to it. The engine's abstract for the top is made the
same way, because the top's router reached an engine pin with an M6 shape
that overhung the engine's die edge by 0.06 um, which the whole-die
obstruction turned into a short (run R18).

The configuration port and the two resets cross between the clocks inside the
block, and the constraints bound them with ``set_max_delay
-ignore_clock_latency`` and no hold check (Timing constraints, Exceptions).
write_timing_model times such a port as a plain setup check at the clock on
its far side. The arc then counts the capture tree in the port's favour (about
645 ps on ``cfg_addr`` at SS in R24), so a chip that bounds the port as the block's SDC
does would see the crossing that much more kindly than the block. The model's
session therefore times every bounded port under its bound and rewrites its
arcs in the bound's own terms:

=================  ===========================================================  =================
bounded port       arc in the model                                             ``cfg_*`` at SS
=================  ===========================================================  =================
input              setup, the data path and the capture flop's setup time,      43.2 ps
                   derated, with no clock latency                               (``cfg_addr[0]``)
output             clock-to-output, less the launch flop's clock latency        121.6 ps at 1.44 fF
                                                                                (``cfg_rdata[1]``)
=================  ===========================================================  =================

These arcs hold only under the bound. Timed as a synchronous path against
``clk_core``, a bounded input reads pessimistic and a bounded output optimistic
by the tree, which is one more reason for the chip to keep the block's bounds.

The SDC. The project's constraints count every budget from the mean clock
arrival, which a procedure installed with the sign-off tools computes at run
time (``at_mean_arrival``), and an integrator does not have it. The delivered SDC is
therefore written by ``write_sdc`` from a session on the final database with
its parasitics, where that procedure has already resolved each budget to
``-clock CLOCK -reference_pin PIN`` on the register nearest the mean. All
three corners are loaded in that session, so the pin chosen is the one nearest
the mean at every corner at once.

=========  ==============================================  ==========================  ==========================  ==========================
clock      delivered SDC                                   sign-off at SS              sign-off at TT              sign-off at FF
=========  ==============================================  ==========================  ==========================  ==========================
clk_core   ``u_context.write_word[37]$_DFF_P_/CLK``        ``g_lambda[46].value[9]``   ``g_lambda[43].value[11]``  ``g_lambda[23].value[10]``
clk_cfg    ``u_cfg_reset.release_stage[0]$_DFF_P_/CLK``    the same                    the same                    the same
=========  ==============================================  ==========================  ==========================  ==========================

Sign-off's ``clk_core`` pins are registers of ``u_config``, and it chooses
one for each corner, where the delivered SDC holds one pin for all three.

The same pins serve both modes. They name the top's own registers, so the SDC
needs the top's netlist and cannot be read against the Liberty model alone. It
reads in a plain ``sta`` session without that procedure, and on R34's views, with
the engines as their models, it gives sign-off's slack within 1.5 ps. A flat
session with the engine netlists inside was not run on it.

=========  ======  ===============  ===============  ==============  ==============
mode       corner  setup, ``sta``   setup, sign-off  hold, ``sta``   hold, sign-off
=========  ======  ===============  ===============  ==============  ==============
``func``   SS      +22.61 ps        +22.61 ps        +16.61 ps       +17.13 ps
``func``   FF      +283.05 ps       +284.46 ps       +5.13 ps        +5.13 ps
``shift``  SS      +937.46 ps       +937.46 ps       +16.61 ps       +17.13 ps
``shift``  FF      +1,064.49 ps     +1,064.49 ps     +5.13 ps        +5.13 ps
=========  ======  ===============  ===============  ==============  ==============

The kit's clock gate passes the clock only under a condition on its enables
(``(ENA) + (!ENA * SE)``), and OpenSTA reads that as no clock at all once
``scan_en`` is held at 1. With the stock libraries every register behind a
gate then goes untimed in shift mode (2,284 endpoints in the top of R08), and
so do the port budgets, whose clk_core reference pin is itself behind a gate.
A chip that times this block in shift mode needs a copy of the kit's
sequential libraries without that condition, as the figures above were made.
For the same reason the session that writes the SDC applies the case analysis
only after the constraints are read, so that the mean clock arrival is taken
over every register in both modes.

What the check covers. ``make check-views`` requires the LEF's pins, the GDS
labels, the netlist's ports and each Liberty's pins to be the same set, the
supply pins to be on M7 alone, M1 to M7 to be obstructed over the die (the
layers above the signal pins up to a band of 2.16 um at the edge), the GDS
to hold four copies of a non-empty ``dq_engine``, each model's arcs to use the
clock that the SDC gives the port (a bounded crossing aside), and every input
and output delay of both SDCs to equal the budget of the sign-off limits. It
also reads each SDC in plain ``sta`` at SS and FF, where any warning of the
reader or of ``check_setup`` fails (the missing input delays of the two resets
aside). ``make check-views-broken`` plants nine faults in a copy and must see
each fail by name. TT is not read in ``sta``.

The models against the layout. ``make check-views`` also times every SS and FF
model of both levels against its own netlist, port by port. The netlist side
reads the delivered netlists and SPEF, the top's with the engine netlist in
each copy, and the model side holds the model as one cell in a wrapper with
the same ports. Both sessions get the same constraints: each clock at its pin
with no source latency, the two clocks asynchronous, 5% derate early and
late (10% on the ring macros), ``scan_en`` at 0, 10 fF on every output, and
every port at 0 from the clock that the model relates it to. A port that the
delivered SDC bounds keeps that bound and its freedom from hold on both sides,
because a setup check against a clock edge is not what the block promises
there. Each input's worst setup and hold slack, each output's latest and
earliest arrival, and each bounded port's slack against its bound must then
agree within the tolerances below. A bounded port must have no hold check on
either side. The broken copy shortens both edges of the setup arc of
``coef_data[5]`` in the top's SS model by 20 ps, which must fail by that port's
name. Both edges are moved, because the comparison reads the worse of the two.

========================  ==========  ==========  ===================================================
check                     SS          FF          where the difference comes from
========================  ==========  ==========  ===================================================
input setup and hold,     8 ps        8 ps        the model's check arcs are scalars, taken with an
and a bound                                       ideal input and clock slew
latest output arrival     8 ps        8 ps        the model adds an output net's resistance as a
                                                  single RC into the external load, which reads a
                                                  little late on a long net
earliest output arrival   50 ps       25 ps       the model has one arc per output, from its latest
                                                  path
========================  ==========  ==========  ===================================================

The last row is a limit of the model, not of the layout. An output whose
earliest and latest paths differ changes earlier than the model says, so the
chip's hold checks on paths from the block's outputs must keep that margin, or
be timed on the netlist. The top's own sign-off reads the engines' outputs the
same way, and flat timing, which uses the engine netlists, covers them.

On R34's views every port of both levels is within these tolerances at SS and
FF (370 port checks of the engine and 743 of the top at each corner). The
closest are two ports of the engine. The latest arrival of ``pass_req_buf`` is
7.65 ps later on the model than on the netlist at SS, and the earliest arrival
of ``lam_qp[2]`` is 48.01 ps later at SS and 22.32 ps at FF. Every input agrees
within 0.01 ps, and every bounded port within 1 ps.

On R24's databases both engine models pass. The top's configuration inputs
failed while their bounds were timed as setup checks at ``clk_core`` (32.5 ps
apart at SS, and a hold check on the netlist alone), and with the bounds in the
model and in the comparison they agree within 0.01 ps, the bounded outputs
within 1 ps. The coefficient, level and context ports pass as before.

The scan ports failed while the top's model was written on the engine models.
The top drives each chain into an engine through a ``BUFx2`` next to its port
and a net of about 35 fF, which reaches the engine's pin with a slew of 275 ps
at SS (``scan_in[11]`` into ``u_engine2/scan_in[3]``). The engine model's check
arcs are scalars taken at an ideal slew, so the buffer behind the engine's pin
was timed as if its input were sharp. The outputs went the same way. The
engine model's table, evaluated at the lumped load, gave the 41 fF net from
``u_engine2/scan_out[3]`` 33 ps of wire delay and 110 ps of slew where the
netlist gives 65 ps and 198 ps. Written on the flat netlist, the model agrees
with the netlist within 0.01 ps on every input of every class (model minus
netlist, positive where the model is kinder):

=========================  ==========  ==========  ==========  ==========
scan check                 SS before   SS flat     FF before   FF flat
=========================  ==========  ==========  ==========  ==========
input setup                +53.84 ps   +0.01 ps    +30.17 ps   +0.01 ps
input hold                 -42.90 ps   +0.01 ps    -26.23 ps   +0.00 ps
latest output arrival      +29.99 ps   -3.55 ps    +33.17 ps   -1.58 ps
earliest output arrival    +21.71 ps   +23.44 ps   -13.72 ps   +11.99 ps
=========================  ==========  ==========  ==========  ==========

Before, the worst port was ``scan_in[11]`` on the inputs and ``scan_out[11]``
on the latest outputs. On the flat netlist the worst output is
``scan_out[14]``, which read 7.91 ps early at SS and 9.88 ps at FF until the
resistance of its net was added to its table. Every other output's latest
arrival then agreed within 1.5 ps at both corners, and both levels passed at
SS and FF.

Estimates and limits
--------------------

* The SRAM macros (``fakeram_256x64`` and ``fakeregfile_64x64``) have a typical
  Liberty view only, so their cell delays get 10% at every corner, and every
  timing figure through them at SS and FF is an estimate (Timing
  constraints, Clocks). Their power in the block's figures is a fixed value for
  each macro (2.0 mW and 1.2 mW), not a characterization.
* The SRAM macros are placeholders of the kit and have no layout, so their
  cells in the GDS are empty. The chip's GDS, DRC and LVS need the real
  memories.
* The engine budgets inside the block are estimates, checked by flat timing
  (Timing constraints, Engine budgets). On R34, from the clean clone's
  build, flat timing passes in both modes at SS and FF, with +49.1 ps on the
  lane inputs at SS (``coef_first`` into engine 1). On R24 it read +37.9 ps
  there (``coef_last`` into engine 1), and the top's own sign-off read
  +39.0 ps on the same path, on the engine models with their margins. On
  R21's models the top's own timing read the lane inputs about 50 ps more
  kindly than flat timing.
* The timing models list ``VDD`` and ``VSS`` as plain input pins, as
  write_timing_model writes them. They carry no arc and may be left
  unconnected in the chip's netlist.
* The models are written for the functional mode only. Shift mode is timed on
  the netlist with ``dq_quant_shift.sdc``.

Figures
-------

The R21 column is from ``make signoff`` on a clean clone of commit
``a57eb03``, and its last rows from ``make views`` and ``make check-views`` on
R21's databases. The R34 column is from the sign-off runs of R34 at commit
``6ec430b``, in which the top was rebuilt in the working build folder from its
clock tree on, on the engine models that carry their output nets' resistance.
The same top was rebuilt in the same way from a clean clone's build, also as
R34. The engine's IR drop is from its own sign-off run of R32, whose engine R34
holds. The last four rows of that column are from ``make views`` and ``make
check-views`` on R34's databases, and ``make check-views-broken`` was not run
on them.

================================================  ===================================  ===================================
figure                                            R21                                  R34
================================================  ===================================  ===================================
die                                               277.344 x 177.12 um                  277.344 x 177.12 um
signal pins, supply pins                          438, 2                               438, 2
``clk_core`` mean register arrival, SS            647.9 ps                             648.2 ps
setup slack, ``func``, SS                         +51.6 ps                             +22.6 ps
hold slack, ``func``, FF                          +5.1 ps                              +5.13 ps
static IR drop, engine and top                    0.91%, 1.06%                         0.91%, 1.01%
power, workload, TT                               71.7 mW                              68.6 mW
plain ``sta`` on the views, ``func``, SS          setup +50.78 ps, hold +24.36 ps      setup +22.61 ps, hold +16.61 ps
``clk_core`` tree paths of the SS model           118.0 to 812.5 ps (rising edge)      496.2 to 688.1 ps (rising edge)
``make check-views``                              (row added in R32)                   passes every item, with all four
                                                                                       models within their tolerances
                                                                                       at SS and FF
time of ``make views`` and both checks            8 min on 4 threads, beside sign-off  37 min on 4 threads for ``make
                                                                                       views`` and ``make check-views``
================================================  ===================================  ===================================
