Adularia-DQ quantizer specification
===================================

The quantizer is the dependent-quantization (DQ) stage of a VVC encoder core.
Four identical trellis engines each take one transform block at a time, one
coefficient per cycle in reverse scan order, and return the chosen levels in the
same order after a fixed latency. A shared part holds the configuration
registers, two context-state buffers and the converter that turns CABAC context
states into bin costs. Lane k of the west port is served by engine k and leaves
on lane k of the east port.

The engine is hardened once as ``dq_engine`` and placed four times in the top
``dq_quant``. Ports, registers and the rules where requests meet are in the
interface specification (Adularia-DQ interface specification). This document
defines the arithmetic, the pipeline, the clocks and resets, and the physical
plan. The Python reference model follows this document bit for bit.

The RTL is frozen at commit ``ae09ac7``. From there on, an RTL change needs a
reason from a report, a review or a failing test, and its commit cites it.

The add-compare-select structure, the modular path-cost arithmetic and the
ring-buffer traceback follow Anders et al., "A 1.9Gb/s 358mW 16-to-256 State
Reconfigurable Viterbi Accelerator in 90nm CMOS", ISSCC 2009, paper 14.2.

Arithmetic
----------

Every block is quantized on its own. Coefficient ``n`` (``n = 0`` is the first
coefficient received, ``N - 1`` the last, with ``N = coef_last + 1``) sits at
scan position ``pos = coef_last - n``. The engine treats each block as a path
through a four-state trellis. States 0 and 1 use quantizer Q0, states 2 and 3
use Q1.

Scaling
~~~~~~~

With ``a = |c|`` (so -32768 gives 32768), ``S = QSCALE[qp mod 6]`` and
``e = floor(qp / 6)``::

    u = min((a * S) >> (6 + e), 16776447)

``u`` is the magnitude in units of the quantizer step with 8 fraction bits
(256 is one step). The clamp keeps every candidate level at or below 32,767.
With the default scale table, QP 4 gives a step of exactly one.

Candidates
~~~~~~~~~~

Q0 reconstructs level ``k`` at ``2k`` steps. Q1 reconstructs level 0 at zero and
level ``k >= 1`` at ``2k - 1`` steps. Each quantizer offers three candidate
levels, zero and the two nearest to ``u``:

=========  =====================================  ============================================================================
candidate  Q0                                     Q1
=========  =====================================  ============================================================================
zero       level 0, error ``u``                   level 0, error ``u``
A          ``q0 = u >> 9``, error ``u & 511``     ``q1 = (u + 256) >> 9``, error ``(u + 256) & 511``, or ``u`` when ``q1 = 0``
B          ``q0 + 1``, error ``512 - (u & 511)``  ``q1 + 1``, error ``512 - ((u + 256) & 511)``
=========  =====================================  ============================================================================

When A is level 0 it is the zero candidate again, with the same cost, so the
duplicate changes no decision. Every level takes the sign of its coefficient,
and a zero coefficient gives positive levels. Five errors are squared per
coefficient (zero, A and B of each quantizer).

Distortion
~~~~~~~~~~

For an error ``x`` (8 fraction bits)::

    D = min((x * x << e) >> 9, 2**20 - 1)

where ``e = floor(qp / 6)``. ``D`` is 20 bits, in units of 1/128 of a squared
step at QP below 6, and the shift by ``e`` weights higher QPs more heavily.
An error of 2**15 or more always saturates, so the zero candidate's squarer
needs only 15 bits of ``u`` and a saturation flag.

Rate
~~~~

The rate of a level is counted in sixteenths of a bit from eight bin costs
``b0`` to ``b7`` of one context class (``b0``/``b1``: significance 0/1,
``b2``/``b3``: greater-than-1 0/1, ``b4``/``b5``: parity 0/1, ``b6``/``b7``:
greater-than-3 0/1). For a level of magnitude ``k``:

=========  ===========================================================
``k``      rate ``R``
=========  ===========================================================
0          ``b0``
1          ``b1 + 16 + b2``
2, 3       ``b1 + 16 + b3 + (b4 if k is even else b5) + b6``
4 or more  ``b1 + 16 + b3 + (b4 if k is even else b5) + b7 + 16 * (2 * floor(log2(r + 1)) + 1)``, with ``r = (k - 4) >> 1``
=========  ===========================================================

The 16 is the sign bin, and the last term is the exponential-Golomb code of the
remainder. ``R`` is at most 896, so it fits in 10 bits. The rate cost is::

    L = min((LAMBDA[qp] * R) >> 5, 2**20 - 1)

so lambda is in squared steps per bit with 8 fraction bits. The branch cost of a
candidate is ``D + L``, below 2**21.

Context classes
~~~~~~~~~~~~~~~

Every bin cost written into a rate table is at most 112 (``LUT[0]``), and an
engine may store a row in a narrower form that relies on this. Each engine's
rate table has ``2C`` rows of 64 bits, ``C = CLASSES`` rows for
luma (``coef_comp = 0``) followed by ``C`` rows for chroma (``coef_comp`` 1, 2
or 3). A row holds ``b0`` in bits 7:0 up to ``b7`` in bits 63:56. ``C`` is a
multiple of 8, and ``C/8`` is the number of position regions. A class is a
region and an activity::

    band   = floor(log2(pos + 1))
    region = min(C/8 - 1, max(0, band - (coef_size >> 2)))
    row    = (C if chroma else 0) + 8 * region + activity

The region depends only on the coefficient. Only ``coef_size >> 2`` matters,
and the encoder keeps ``coef_last`` below ``2**coef_size``, although the engine
quantizes any value. The activity comes from the
template of the state that the transition leaves.

Templates
~~~~~~~~~

Every state ``s`` keeps a template ``T[s] = (prev, act)``: ``prev`` is the
magnitude of the level chosen on the path into ``s``, clipped to 4, and ``act``
(0 to 7) is the activity. After a transition into ``s`` from origin ``o`` with
level ``l`` at coefficient ``n``, where ``prev[o]`` is the origin's template
after ``n - 1`` (the path's own)::

    prev' = min(|l|, 4)
    act'  = min(7, min(|l|, 4) + prev[o])

A state with no live candidate in a column gets the initial template
``(0, 0)``. Both values start at ``(0, 0)`` for every block. Pruning clears
live bits only, so the templates written at a decision column are kept and read
by the rate two columns later as usual.

The rate of a transition out of origin ``p`` at coefficient ``n`` reads
``act`` of ``T[p]`` as it stood after coefficient ``n - 2``, and the initial
template for ``n < 2``. The register written after ``n - 1`` is not used,
because the rate of ``n`` is computed in the same cycle as the
add-compare-select of ``n - 1``. The template read is therefore one column
older than the path. For a transition out of state 1 at ``n``, the state-1
register after ``n - 2`` belongs to whichever path reached state 1 at
``n - 2``, which need not be the path that reaches state 1 at ``n - 1``.
The model and the RTL compute exactly this.

Worked example (luma, ``coef_size = 4``, ``coef_last = 3``, so positions 3 to 0
are regions 1, 0, 0 and 0 with ``C = 24``):

====  =====  ==============================  ===========================================
n     pos    templates read by the rate      note
====  =====  ==============================  ===========================================
0     3      initial for every origin        only state 0 is live
1     2      initial for every origin        origins 0 and 2 are live
2     1      ``T`` after ``n = 0``           state 1 is live at ``n = 1``, but its register after ``n = 0`` is the initial template, since state 1 was dead then
3     0      ``T`` after ``n = 1``           the rate out of state 1 reads the template of the path that reached state 1 at ``n = 1``
====  =====  ==============================  ===========================================

The model's unit tests hold a numeric version of this example, in which the
state-1 rate at ``n = 2`` uses activity 0 although the path into state 1 at
``n = 1`` chose a nonzero level.

Add-compare-select
~~~~~~~~~~~~~~~~~~

The state transition takes the parity of the level:

=======  ===============  ===============
state    even level to    odd level to
=======  ===============  ===============
0        0                2
1        2                0
2        1                3
3        3                1
=======  ===============  ===============

Path costs ``J[s]`` are 24 bits modulo 2**24. At a block's first coefficient
only state 0 is live, with ``J[0] = 0``. For each destination ``s`` the
candidates are every (live origin ``p``, level ``k`` of ``p``'s quantizer) that
leads to ``s``, with cost ``J[p] + D + L`` modulo 2**24. The smallest cost wins,
where ``x`` is below ``y`` when bit 23 of ``(x - y) mod 2**24`` is set. Equal
costs go to the smaller magnitude, and then to the lower origin state (two
origins of one destination always offer levels of different parity, so the
second rule never decides a real tie). A destination with no live candidate is
dead. Dead states never enter a compare.

The two origins of each destination offer three candidates between them, so
the compare is three-way (three signs of 24-bit differences).

Modular bounds. A branch cost is below 2**21. Any state reaches any other in
two steps, and the best state of a column always stays live, so the live path
costs of one column lie within 2**22 of each other and the candidates of one
destination within 2**22 + 2**21. In the column after a pruning, the successors
of the kept best state lie within 2**21 of its cost, but the other states may
come from origins up to 2**22 above it, so that column's costs lie within
3 * 2**21 and the candidates that read them within 2**23 (strictly below). The
sign of the 24-bit difference therefore orders every compare. In practice the
largest branch cost is about 1.6 million, well below 2**21.

The best state of a column is the live state of lowest cost, with ties to the
lower state number even when that state holds the larger level. It is taken
over the states live after the add-compare-select of that column, before any
pruning for a decision there.

Traceback
~~~~~~~~~

Columns are grouped in sixteens counted from each block's first coefficient:
group ``g`` holds columns ``16g`` to ``16g + 15`` (cut at ``N - 1``). The
decision depth is 32:

* Group ``g`` is traced from the best state at column ``t = 16g + 47`` when
  ``t < N - 1``.
* Otherwise it is traced from the best state at the block's last column
  ``N - 1``. The last group always is.

A trace follows the survivor path back from its start state to column ``16g``
and emits the path's levels for the group's columns. Every level therefore
depends only on the block, never on when it arrived.

Groups traced from different columns could disagree on the state at their
common boundary, and the rest of the block would then be decoded in the wrong
quantizer. To avoid this, every state carries its ancestor at each boundary
column ``c = 16g + 15`` (``c < N - 1``) from column ``c`` until the group is
decided: at column ``c`` the ancestor of each live state is the state itself, and after
each later column it is the ancestor of the winning origin. The ancestor of a
dead state is never read. When group ``g`` is
decided at column ``t``, the decided state is ``sigma`` = the ancestor of the
best state at ``t``. Before the add-compare-select of column ``t + 1``, every
state whose ancestor differs from ``sigma`` is marked dead. The best state at
``t`` survives, so the live set never empties, and every later trace passes
through ``sigma``. At most three boundaries are open at once, and two between decisions.

Worked case. A step ``D``, coefficient 0 at ``3D``: level 1 (to state 2) and
level 2 (to state 0) have equal distortion. Coefficients 1 to 48 are zero, so
the two paths stay apart. At column 47 the level-1 path is cheaper in rate and
group 0 releases level 1. Coefficient 49 is ``2D``. Without pruning, the later
groups would follow the level-2 path and be decoded from state 0 while the
levels say state 2. With pruning, the level-2 path is dead after column 47 and
the later groups follow the level-1 path. With coefficient 49 at exactly
``2D`` the released levels happen to agree with and without pruning (level 1 is
legal in both quantizers there), so the model's unit tests and the vectors also
hold a variant with coefficient 49 at ``3.125D``, where the unpruned trace
releases level 1 in a Q1 state that does not offer it.

Pipeline
--------

Cycle 0 is the edge that loads the west port register. Every coefficient takes
the same path, and the level leaves the east port register at cycle
``LATENCY = 72``.

=======  ==================  ======================================================
cycle    stage               work
=======  ==================  ======================================================
0        port register       coefficient, descriptor, scale entry of the block
1, 2     scale               ``a * S``, two-stage multiplier, shift and clamp
3        candidates          candidate levels of both quantizers and their errors
4        distortion          five squarers, shift, saturation; class region; rates
                             of every candidate for each of the eight activities
5        rate                activity select by origin, lambda times rate, branch
                             costs
6        ACS                 path costs, three-way compares, decisions, templates,
                             ancestors, pruning
7        column registers    four survivor levels, flags, best state of the column
8        survivor write      the column into both ring macros and the trail head
9 to 71  traceback           merge through the trail, ring read at cycle 71
72       east port register  level, ``lvl_first``, ``lvl_last``
=======  ==================  ======================================================

The rate loop runs from the template registers through the activity select
and the lambda product to the branch-cost registers in one cycle, because the
rate of ``n`` reads the templates written after ``n - 2``. The ACS loop runs
from the path-cost registers through the add and compare back to them. Neither
loop can be pipelined. The rates of all five candidate levels for all eight
activities are formed one stage earlier, so the rate cycle holds only an 8:1
one-hot select, a 16 by 10 product with saturation, and the add of the
distortion.

Survivor ring and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine writes every column (four 16-bit levels) into two
``fakeregfile_64x64`` macros alike, at the same address and with the same data.
The ring position advances every cycle, and a cycle with no coefficient writes
nothing and is marked empty in a flop trail. The trail holds each column's four
parity bits, its flags and its best state, and moves one place per cycle, so a
column's place in the trail is its age.

When a group falls due, a trace enters a six-stage merge that walks the trail
back eight columns a cycle and writes each decided state into the trail entry
of its column. A new trace can start every cycle, so one-coefficient blocks
back to back are served. The oldest column of a regular group is decided at
age 53 (cycle 61). At age 63 each column is read from one of the two copies
(even addresses from ring A, odd ones from ring B, so each read port works
every other column), and its state selects the level that the east port
register loads at age 64 (cycle 72). The read address is always one ahead of
the write address, so a column is read on the edge before it is overwritten.

Blocks and protocol errors
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once a block's first coefficient reaches the port register, the engine takes
one coefficient every cycle until it has ``N``. A cycle without a valid
coefficient inside a block (a bubble) is a protocol error: the engine counts the
cycle as a coefficient of value 0, so the block keeps its length and its later
coefficients move one place, and the source's extra coefficient arrives after
the block's end. A word without ``coef_first`` outside a block is accepted and
dropped, and a word with ``coef_first`` inside a block is taken as the block's
next coefficient with its descriptor ignored. Each of these sets the lane's
sticky ``PROTO_ERR`` bit. The next block that starts with ``coef_first`` is
quantized normally.

Context switch
--------------

The entropy coder loads a CTU's context states into the buffer named by
``ctx_buf``. Each 64-bit word holds four 16-bit context states (significance in
bits 15:0, greater-than-1 in 31:16, parity in 47:32, greater-than-3 in 63:48).
Bits 14:0 of a state are the probability of a 1 bin scaled by 2**15, and bit 15
is not used. Class ``c`` of luma is word ``c`` and class ``c`` of chroma is word
``64 + c``.

The converter makes one pass over the ``2C`` class words of a buffer and writes
one table row per word into every engine that asked for that buffer. For a
probability ``p``, with ``i = p >> 9``::

    cost of a 1 bin = LUT[i]
    cost of a 0 bin = LUT[63 - i]
    LUT[i] = floor(-16 * log2((i + 0.5) / 64) + 0.5)

======  ============================================================
i       LUT[i]
======  ============================================================
0-15    112 87 75 67 61 57 53 49 47 44 42 40 38 36 34 33
16-31   31 30 29 27 26 25 24 23 22 21 20 19 19 18 17 16
32-47   16 15 14 14 13 12 12 11 11 10 9 9 8 8 7 7
48-63   6 6 5 5 5 4 4 3 3 2 2 2 1 1 1 0
======  ============================================================

Each engine keeps the buffer that its table came from and a table-current bit.
The bit is set when a pass for that buffer completes and cleared by the first
accepted word of any load into that buffer. A block's first word is admitted
only when its engine is enabled, its table is current for the buffer that the
block names, and that buffer is not loading. Otherwise the word waits in the
lane's skid register and the engine asks for a pass if its table is not
current for that buffer, whether or not it is enabled. A pass takes ``2C``
cycles plus its pipeline. The engines that one pass serves are given in the
interface specification, Where requests meet.

Clocks and resets
-----------------

``clk_core`` runs at 850 MHz (1.176 ns) and ``clk_cfg`` at 200 MHz, with no
phase relation. The only crossings are the configuration request and
acknowledge synchronizers, the held address, data and read data that they
qualify, and the two reset synchronizers. ``clk_cfg`` may stop while no access
is open. The core runs without it.

Each reset synchronizer has two flops that assert asynchronously, followed by
two plain flops on the same clock. Every synchronous reset and every
clock-gate override is taken from the last plain flop, so both edges of the
reset reach synchronous logic aligned to the clock. Each engine holds its own
copy of the core synchronizer's last flop, fed from the first plain flop, so
the reset's fan-out inside an engine starts in the engine's stripe and every
flop of the block still sees the reset on the same edge. A copy in the top
would have to reach the engines' root gates, whose clock is about 350 ps ahead
of their registers, through the engine's input budget, and the first clock
tree missed that by 150 ps. No other flop has an
asynchronous reset. While reset is asserted, every clock-gate enable is forced
open, so reset reaches every flop, and it lasts at least two cycles.

A core reset alone flushes the engines, returns the registers to their
defaults and holds ``coef_ready`` and ``ctx_ready`` low. It does not reset the
request synchronizer. A configuration reset alone clears only the handshake on
the ``clk_cfg`` side. The interface specification gives the outcome of a
request that meets either reset.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICG`` cells behind ``dq_clock_gate``, with the test enable on
``scan_en``. Gating has three levels:

* An engine root gate stops the engine's pipeline and traceback when no
  coefficient is in flight and the traceback is idle.
* Stage gates follow the valid pipeline, and the multiplier and squarer inputs
  are held when their stage is empty.
* Row gates on the rate table, the lambda table and the scale registers open
  only on writes.

The lane's skid and port registers sit on a leaf gate outside the root gate,
enabled by ``coef_valid`` and ``coef_ready`` at the pins, so the first
coefficient into an idle engine is captured and opens the root gate for the
next edge. The rate table, the engine's copies of the configuration (scale
table, enable) and its table state are also outside the root gate, on leaf
gates that open on an update, so an idle engine never misses one and a pass
does not open the root gate. Under 3% of flops are ungated.

Power targets
~~~~~~~~~~~~~

The gating above carries two targets on standard-cell power, both measured
from gate-level activity of the final netlists against the full-load run
(``test=workload``). Macro power is reported beside them but is not part of
either ratio.

============  ==================================================  ==============================
case          activity                                            standard-cell power
============  ==================================================  ==============================
idle          clock running, no valid input, tables loaded        at most 15% of full load
              (``test=idle``)
partial load  one engine busy, three idle (``test=one_engine``)   at most 40% of full load
============  ==================================================  ==============================

An encoder often has too few blocks in flight to fill all four engines, which
is why the partial-load case is judged.

Scan
~~~~

Scan is inserted after synthesis by the project's own script, which swaps every
flop for a scan flop and stitches chains by location. The engine has four
chains, the top's core logic two and its ``clk_cfg`` flops one, so the top has
19 chains. The reset synchronizers' asynchronous stages are left out of the
chains, and no chain ends on a synchronizer's first stage. Scan ports stand in
the RTL of both levels with their outputs tied low.
