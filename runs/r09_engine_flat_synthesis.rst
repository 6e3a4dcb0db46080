R09: flat synthesis of the engine, against the size bar
========================================================

The engine is 32,093 logic cells with every module kept as its own hierarchy
(R01), and the size check allows 30,000. Of its 33,968 cells, 5,078 are
inverters, most of them behind the scan flops, whose only output is QN. An
inverter at a module's output port cannot be folded into the logic of the
unit that reads it, so we synthesized the engine flat and with parts of the
hierarchy kept, and placed each netlist with the flow of commit ``05b1b98`` on
two threads. The hierarchical row is the engine of R08, placed on twelve.
Nothing here was routed.

.. list-table::
   :header-rows: 1

   * - synthesis
     - all cells
     - inverters
     - area (um2)
     - worst setup slack, placed (ps)
     - shortest period, placed (ps)
   * - hierarchy kept (R08)
     - 33,968
     - 5,078
     - 4,586
     - +24.4
     - 1,151.6
   * - flat
     - 28,959
     - 1,971
     - 4,079
     - -82.7
     - 1,258.7
   * - flat, ``dq_carry_save`` kept
     - 28,741
     -
     - 4,223
     - -180.6
     - 1,356.6
   * - kept above 500 gate equivalents
     - 34,600
     -
     - 4,510
     - not placed
     -
   * - kept above 5,000 gate equivalents
     - 33,625
     -
     - 4,397
     - not placed
     -

The flat netlist passes the size check (``synth_cells=28959``, with buffers
and ties inside that figure), so flattening alone would close the size row.
It loses 107 ps of setup at placement, though. Both flat worst paths run from
``u_acs.activity`` through four placement buffers (the flat netlist shares
more logic, so the activity flops drive larger fanouts) into a branch cost of
``u_rate``. With the carry-save modules kept, their three levels stay as
XNOR pairs, but the final adder behind them comes out as a ripple of ``MAJx2``
cells, 14 levels long::

    u_rate.g_origin[2].u_odd.g_fifth_row.u_level3/_046_/Y (XNOR2x1_ASAP7_75t_R)   564.03
    _29971_/Y (MAJx2_ASAP7_75t_R)                                                755.12
    ...
    _29981_/Y (MAJx2_ASAP7_75t_SL)                                              1071.26
    u_rate.branch_cost[173]$_DFF_P_/D                                           1269.80 arrival, -180.64 slack

The kept hierarchy maps the same sum as a carry-save tree and a short final
adder, +24.4 ps. ABC's delay target made no difference: the flat netlists at
950 ps and 1,050 ps were identical to the one at 1,176 ps, cell for cell.
Keeping only the larger modules (ORFS ``SYNTH_MINIMUM_KEEP_SIZE``) adds cells
instead of removing them, because the small modules inlined into their parents
still meet kept boundaries on every side.

We keep the hierarchy. The stages after placement have never won slack back
on this engine: the hierarchical netlist places at +24.4 ps and signs off at
-0.4 ps (R07), so a flat one that places 107 ps worse cannot be expected to
close. The size row stays open with 32,093 cells.
A flat synthesis whose final adders keep a parallel-prefix form is the next
thing to try.

Not run: routing, sign-off or the bench on any of the flat netlists.
