R12: flat timing counts the top's ports from the top's own flops
================================================================

In R08 the flat timing of ``dq_quant`` missed hold by 41.55 ps at SS and
42.02 ps at FF, only on paths from the top's input ports, while the top's own
sign-off met hold on the same ports. This run finds the cause in the port
reference, fixes the flat-timing script and runs ``make flat-timing`` again on
the final databases of R08 with sign-off's parasitics, two sessions at a time.
Before the fix the four sessions gave R08's figures to the last digit.

Cause
-----

Every port delay of the top counts from the register nearest the mean clock
arrival (``at_mean_arrival``). Sign-off takes that mean on the top's layout,
where the engines and the two context buffers are macros, so it counts the
1,553 ``clk_core`` flops of the top. The flat session read the same
constraints on the flat netlist, and there the helper also counted the 18,880
registers inside the engines (18,872 flops and eight register files) and both
context buffers. The engines' registers are clocked earlier than the top's
(682.9 ps against 800.9 ps on average at SS), so the mean moved 109 ps early
and the reference pin moved into an engine.

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - ``clk_core`` reference pin
     - arrival at the pin (ps)
   * - top's sign-off
     - SS
     - ``u_config.g_lambda[52].value[5]$_DFF_P_/CLK``
     - 800.95
   * - flat, R08
     - SS
     - ``u_engine3/u_rate_table/g_row[29].stored[13]$_DFF_P_/CLK``
     - 691.87
   * - top's sign-off
     - FF
     - ``u_config.g_lambda[39].value[14]$_DFF_P_/CLK``
     - 462.14
   * - flat, R08
     - FF
     - ``u_engine0/u_rate_table/g_row[29].stored[25]$_DFF_P_/CLK``
     - 405.64

The arrival is midway between early and late, as the helper ranks it. The
worst flat path of R08 at SS starts its hold check at that engine flop's
early arrival::

    2.57  648.46 ^ u_engine3/u_rate_table/g_row[29].stored[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.00  648.46 v input external delay
    ...
    9.89  811.26 ^ u_config.g_lambda[37].value[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -41.55   slack (VIOLATED)

while the top's sign-off, in its ``sta.tsv`` for ``func`` at SS, reads::

    reference  clk_core  u_config.g_lambda[52].value[5]$_DFF_P_/CLK  0.800950
    slack  min  hold  0  0.062649  u_config.g_lambda[37].value[7]$_DFF_P_/SI  scan_in[16]

In the flat session the arrival at sign-off's pin is also 800.95 ps at SS
and 462.14 ps at FF, and the mean over the top's own flops is 800.92 ps and
462.12 ps. The top's tree is therefore timed alike in both runs, and only the
set of registers differed. The flat side is the wrong one. The outside drives
the ports against one clock edge whichever way we read the block, so the
reference must not move with the view, and the top's sign-off, which judges
the ports, counts from the top's flops. The constraints stay as they are.

Fix
---

``flow/flat_timing.tcl`` now cuts the helper's register list to the top's own
flops each time the constraints source the helper. Registers inside an engine
copy and the macros (``fakeram_256x64``, ``fakeregfile_64x64``) are left out,
as sign-off leaves out the macros of the top's layout. The report lists each
clock's reference pin and the registers counted::

    clock            mean  reference pin and the registers counted
    clk_core       800.92  u_config.g_lambda[52].value[5]$_DFF_P_/CLK
                           1553 of the top, 18872 in the engines left out
    clk_cfg         53.20  u_cfg_reset.release_stage[0]$_DFF_P_/CLK
                           6 of the top, 0 in the engines left out

A session fails if no flop of the top was counted or if a clock's reference
is not a flop of the top. With ``FLAT_PORT_REFERENCE=every`` the old register
list is kept, and ``make flat-timing-broken`` runs that case after the one
with every clock ten times faster. Each of its four sessions must fail hold
with the worst path starting at an input port, since the engine's own misses
at FF would fail hold anyway. The case gave R08's figures again in every
session and passed, and the same test finds 0 of 4 such sessions in the
fixed run. A copy of the script with the cut taken out, run once in ``func``
at SS, failed on both guards::

    FAIL func slow port reference of clk_core: no register of the top counted
    FAIL func slow port reference of clk_core at u_engine3/u_rate_table/g_row[29].stored[13]$_DFF_P_/CLK, not a flop of the top
    FAIL func slow port reference of clk_cfg: no register of the top counted

Results
-------

Worst slack in ps, with the number of failing endpoints:

=========  ==================  ==================  ==================  ==================
session    setup, R08          hold, R08           setup, R12          hold, R12
=========  ==================  ==================  ==================  ==================
func SS    -0.39 (4)           -41.55 (48)         -32.68 (16)         +16.37
func FF    +335.08             -42.02 (90)         +276.07             -3.52 (8)
shift SS   +905.41             -41.55 (48)         +905.41             +16.37
shift FF   +1045.35            -42.02 (90)         +1045.35            -3.52 (8)
=========  ==================  ==================  ==================  ==================

The three worst ports of R08 now read exactly the top's sign-off figures:

==================  ============  ============  ============  ============
hold, ``func``      R08, SS       R12, SS       R08, FF       R12, FF
==================  ============  ============  ============  ============
``scan_in[16]``     -41.55        +62.65        -42.02        +11.97
``ctx_data[34]``    -34.71        +69.49        -38.31        +15.68
``scan_in[17]``     -38.53        +65.67        -36.00        +17.99
==================  ============  ============  ============  ============

The hold misses left at FF are the engine's own two endpoints in each copy,
``u_lane_input/scale_data[13]`` (-3.52 ps) and ``u_rate_table/bin_cost[43]``
(-1.02 ps), with the figures of the engine's sign-off.

Setup on the lane inputs
------------------------

With the reference where sign-off puts it, setup at SS misses by up to
32.68 ps on the lane inputs. Twelve endpoints fail, three in each engine
(``u_lane_input/port_last`` from ``coef_last``, and the enables of the
descriptor and port clock gates), beside the engine's own -0.39 ps on
``u_acs/cost_in[50]`` in each copy. The early reference of R08 had given these
paths 114 ps (``coef_last`` read +81.28 ps there). The top's sign-off reads +18.7 ps for ``coef_last[30]``
into ``u_engine3`` and +7.7 ps for ``coef_ctx[1]`` into ``u_engine1``, with the
same launch (849.24 ps, late, at the reference pin in both runs).

The gap of about 51 ps is the on-chip variation inside the engine. The slow
view gives ``coef_last[0]`` a falling setup of -34.59 ps, and the flat path of
``coef_last[30]`` gives the same figure once its 5% derates are taken off
(494.6 ps of data from the engine's pin, late, and 501.9 ps of clock, early,
become 471.0 ps and 528.3 ps, with 22.65 ps of library setup). The top's
sign-off derates the delay arcs of the view but not its timing checks, so a
lane input carries no variation on the engine's side of its pin there. The
flat figure is the one that counts for these paths. It adds to the shortfall
of the west lane that R11 found with the port buffers in.

Not checked
-----------

The fix was not run on a top with port buffers, since that top has not been
routed (R11). The typical corner was not timed flat. The lane-input miss is
recorded, not repaired, and neither the engine's views nor the lane budgets
were changed. The cut relies on the helper's register list
(``::clock_arrival::latencies``). A later helper without it would leave the
count of the top's flops at 0, which fails every session.
