Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. A row whose cover has not
run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Traceback groups followed the cycle count. A 64-coefficient block that
       starts five cycles later (after a gap) was traced from a different
       column, so its levels depended on arrival time.
     - high
     - Groups of 16 counted from each block's first coefficient, and a group
       whose window reaches the block end is traced from the block's last
       column (specification, Traceback).
     - bench run ``test=groups``: the same stream back to back and with
       random gaps gives identical levels, equal to the model's
   * - R2
     - ``coef_ready`` depended on ``coef_ctx`` in the same cycle, a 201 ps
       input-to-output path (-39 ps on the context port).
     - high
     - A one-word skid register per lane, and every ready from a flop
       (interface specification, Coefficient input).
     - bench run ``test=context`` (one-coefficient blocks across a CTU switch
       on all lanes); port-to-port paths in the placed timing reports
   * - R3
     - A block naming a buffer 60 words into its reload was converted from
       60 new and 196 old words.
     - high
     - A buffer is loading from its first word to ``ctx_last``, and a block
       naming it waits (interface specification, Where requests meet).
     - bench run ``test=context``: a block naming the buffer during its reload
       and in the ``ctx_last`` cycle
   * - R4
     - The lagged template was said to follow the survivor path, which
       contradicts a one-cycle rate loop.
     - medium
     - The rate reads the per-state register after ``n - 2``, which can
       belong to a neighbouring path, stated with a worked example
       (specification, Templates).
     - model unit test of the worked example; bench runs check every level
       bit-exactly
   * - R5
     - The rate loop took about 1,495 ps at SS in LVT against about 1,080 ps.
     - high
     - One-hot activity select, rates of every candidate formed a stage
       earlier, lambda times rate and the distortion add in the rate cycle,
       path-cost add in the ACS cycle (specification, Pipeline).
     - run R02: the first RTL missed by 25 ps on the rate loop; the rebuilt
       rate stage places with +49.6 ps, the loops near +60 ps (rate) and
       +110 ps (ACS)
   * - R6
     - Four 64-bit read ports, twelve products, a scale multiplier and five
       squarers put one engine near 20,000 cells, against 10,000.
     - high
     - The engine is a hardened partition, the outline follows the first
       synthesis count, and ``CLASSES`` is set nearest the requirement's size.
     - run R01: 32,094 logic cells an engine at 24 classes, still over the
       plan (listed as open)
   * - R7
     - Synchronous reset missed flops behind closed clock gates (lambda rows,
       an idle engine's table state).
     - high
     - The synchronized reset forces every gate enable open and lasts at
       least two cycles (specification, Clocks and resets).
     - bench run ``test=reset_core`` with idle engines; the four-state
       simulation; gate-level runs from random starts
   * - R8
     - A write acknowledged one cycle before a core reset was seen by the
       slow side about a quarter of the time.
     - high
     - The request synchronizer is not reset by the core reset, no request is
       acknowledged in reset, and such a write is lost to the defaults
       (interface specification, Where requests meet).
     - bench run ``test=reset_core``: a core reset at each cycle offset of a
       configuration write
   * - R9
     - The first coefficient into an idle engine was lost behind the closed
       root gate.
     - high
     - Skid and port registers on a leaf gate outside the root gate, enabled
       from the pins (specification, Clock gating).
     - bench runs ``test=idle`` and ``test=one_engine``: the first block after
       idle on every lane
   * - R10
     - Serial table rewrites from all 256 words brought the two-CTU workload
       to about 3.0 G coefficients/s.
     - medium
     - One pass over the ``2C`` class words serves every waiting engine
       (specification, Context switch).
     - bench run ``test=workload``: ``sustained_gcps`` 3.1645 against 3.0
   * - R11
     - A 60 ps early macro clock built at SS shrank to about 33 ps at FF.
     - medium
     - The offset is sized at FF and checked at both corners.
     - R04 and R05: the flow moves each macro's clock to the tree net that
       gives a 50 ps lead at FF (estimated 42 ps for the ring macros, 48 and
       45 ps for the context buffers), and the engine's sign-off timing meets
       hold at SS and FF with the lead in place. The lead itself was not read
       from sign-off's reports

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Groups traced from different best states gave a broken path: after a
       tie at coefficient 0 and an unmerged stretch, group 0 released the
       level-1 path and later groups the level-2 path, so the rest of the
       block was decoded in the wrong state.
     - high
     - Every state carries its ancestor at each open boundary column, and a
       decided group prunes the states with another ancestor before the next
       ACS (specification, Traceback).
     - model unit test of the case, with pruning on and off; bench run
       ``test=groups`` holds the case
   * - S2
     - A block accepted into a skid register could see its buffer reloaded
       before its pass, and was quantized with the next CTU's bin costs.
     - high
     - The encoder may reload a buffer only after ``lvl_first`` of every block
       naming its old contents (interface specification, Where requests
       meet).
     - bench runs ``test=workload`` and ``test=context`` keep the rule at its
       tightest
   * - S3
     - An idle engine's configuration register missed a scale write, so the
       first coefficient after idle used the old scale.
     - high
     - The engine's scale copy sits outside the root gate on a leaf gate
       opened by the update, each block captures its scale and lambda when its
       first word is loaded, and the write is acknowledged only after every
       copy has loaded.
     - bench run ``test=config``: a scale change on an idle engine, then a block
   * - S4
     - The asynchronously asserted reset reached synchronous resets and clock
       gate enables directly, so an assertion near an edge could make flops
       metastable and gates glitch.
     - high
     - Two plain flops follow the asynchronous stages in both domains, and all
       synchronous resets and gate overrides come from the last one.
     - bench runs ``test=reset_core`` and ``test=reset_cfg``; the reset
       crossing entries passed on a trial netlist of the top, and the whole
       crossing check has not run on the final netlist yet
   * - S5
     - The top's IR analysis carried no current for the four engines, whose
       cells and ring macros draw through the top's M7 straps.
     - medium
     - The top's IR run loads each engine's supply pins with the engine's
       full-load power, ring macros included.
     - not run yet: the rule stands in the floorplan document (Power grid), and
       the first top-level IR run will apply it
   * - S6
     - A wrapped 8-bit load count made a 512-CTU-old table look current.
     - medium
     - A table-current bit per engine, set by a pass and cleared by the first
       accepted word of any load into its buffer (specification, Context
       switch).
     - bench run ``test=context``: a reload of the table's own buffer while
       the engine is idle, then a block naming it waits for a pass (the run
       fails on a copy of the RTL whose load start does not clear the bit)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The planned decode read two columns a cycle into an output buffer, so a
       block end with three groups due and a regular group read late in the
       ring had only a few cycles of margin against the overwrite at 64. The
       traceback was rebuilt around a trail that carries each column's
       decided state. Cases worked through the new structure: one-coefficient
       blocks ending every cycle (a trace starts every cycle), a block end with
       48 columns due (one trace claims them all, decided by age 53), and a
       column read at age 63 while its address is written at age 64.
     - medium
     - Fixed read age 63, read address one ahead of the write address, both
       copies written alike (specification, Survivor ring and traceback).
     - unit runs of the traceback (1.1 million random blocks of 1 to 1,024
       columns with gaps and resets, exact latency on every level); bench run
       ``test=groups``
