R08: make signoff from a clean clone, both levels
=================================================

This is ``make signoff`` on a clean clone of commit ``05b1b98``, with no build
folder, on a machine whose build cache was empty, with ``THREADS=12`` and
``SIGNOFF_JOBS=6``. Nothing was restarted or moved. The RTL is that of
``ae09ac7``. The engine's flow is that of R07 (``542ab12``) but for the stage
manifests, so the engine was built again from scratch, and the top was built on
the views of that engine, the first time with the wire delay in them.

Engine
------

The engine came out exactly as in R07, at 12 threads where R07 had 8. The
detailed router met the same 11,680 violations in its first pass, and the
whole sign-off run gave the same figures to the last digit::

    OPEN  size         32093 cells (at most 30000), buffers and ties aside; 20000 planned
    OPEN  slack        setup/func/SS: -0.000388 ns, u_rate/branch_first$_DFF_P_/QN to u_acs/cost_in[50]$_DFF_P_/D
                       hold/func/FF: -0.003523 ns, u_traceback/g_trail[8].last$_DFF_P_/QN to u_lane_input/scale_data[13]$_DFF_P_/SI
    OPEN  record       runs/signoff.csv has no row for dq_engine
    SIGNOFF OPEN dq_engine (not signed off): 24 passed; open: size, slack, record

Seven checks were not applicable, among them the lock, which has nothing to
compare against in a clone. On this evidence the engine does not depend on the
machine or the thread count, and R07's engine figures stand for R08.

The stage times of R08, from the clone's own logs, were:

========================  ===============
stage                     R08, 12 threads
========================  ===============
synthesis to placement    15 min
clock tree                8 min
global route and repair   23 min
detailed route            1 h 19 min
ECO, fill, GDS, views     10 min
whole sign-off run        19 min (6 jobs)
========================  ===============

The router's first pass alone took 3 h 16 min of CPU time for 43,071
instances, and its second 4 h 17 min, at about ten busy threads. On 8 threads R07's
detailed route took 2 h 14 min, so the router scales with the threads, and it
is still the longest stage of ``make signoff``.

Top
---

.. image:: r08_top_routed.png

The top was placed while the engine routed, on the placed engine's views, and
its clock tree, global and detailed route (1 h 3 min) ran on the final views
of the same run. Its tree delays the top's registers to meet the engines' own
clock latency, with chains of delay buffers (23 ``BUFx8`` in series on the path
to a ``u_config`` register in the global-route report). The top's mean clock
arrival is 800.9 ps at SS. An engine's clock pin is reached at about 186 ps,
and its registers see another 522.4 ps inside.

Every slack of the top meets, for the first time. R06's misses of up to
-197 ps came from views without wire delay. The sign-off run ended FAIL only
because pending rows that no longer matched a miss were still listed::

    fail pending/setup/*: nothing fails under the pending row dq_quant:slack:setup/*: remove the row
    fail pending/hold/*: nothing fails under the pending row dq_quant:slack:hold/*: remove the row
    fail pending/output_hold/*: nothing fails under the pending row dq_quant:slack:output_hold/*: remove the row
    fail pending/slew/*: nothing fails under the pending row dq_quant:clocks:slew/*: remove the row
    SIGNOFF FAIL dq_quant (not signed off): 23 passed; failed: slack, clocks; open: mutants, electrical, levels, record

With those rows taken out of ``signoff/pending``, ``--only
slack,clocks,electrical,record`` on the same database passes slack and clocks
and leaves electrical and record open (SIGNOFF PARTIAL).

==================================  ===========================  ===========================
top figure                          R06                          R08
==================================  ===========================  ===========================
setup slack, func, SS               -26.6 ps                     +7.7 ps (``coef_ctx[1]`` to
                                                                 ``u_engine1``)
hold slack, func, FF                -123.7 ps                    +6.2 ps
hold slack, func, SS                -197.4 ps                    +18.4 ps
output hold, SS                     -199.3 ps                    meets
clock latency, SS                                                800.9 ps
clock skew                                                       108.4 ps
clock-pin slew, TT (bar 60 ps)      71.4 ps                      52.2 ps
port register skew, SS                                           40.7 ps
signal slew over 320 ps at SS       31 pins, worst 348.8 ps      11 pins, worst 388.2 ps
ports with no buffer                252                          243
power, workload, TT                                              72.0 mW (70.5 mW in macros)
static IR drop (bar 1.5%)           passes                       1.18%
DRC, LVS                            clean                        clean
mutants                             23 of 30, 19 of 20           23 of 30, 19 of 20
==================================  ===========================  ===========================

Five of the eleven slew misses, the worst among them, are drivers of
``tbl_data`` bits, the rate-table write bus that the shared part sends to all
four engines. The port buffers are missing because the flow of ``05b1b98``
still sets ``DONT_BUFFER_PORTS``. The west strip of rows that takes them landed
after this run (commits ``70aa900`` to ``7c8d0ab``) and has been checked at
placement only.

The project's checks
--------------------

``make check-final`` passed every rule: block utilization 60.1%, SLVT 26.4% of
the engine's cells and 11.1% of the top's, 99.5% of flops behind a clock gate
(20,330 of 20,431), and four engine chains and three top chains stitched.
``make scan-sim`` shifted through all 19 chains of the block (SCAN PASS).

``make flat-timing`` on both final netlists with sign-off's parasitics:

======  ======  ===================  ==============================
mode    corner  setup                hold
======  ======  ===================  ==============================
func    SS      -0.39 ps, 4 ends     -41.55 ps, 48 ends
func    FF      +335.08 ps           -42.02 ps, 90 ends
shift   SS      +905.41 ps           -41.55 ps, 48 ends
shift   FF      +1,045.35 ps         -42.02 ps, 90 ends
======  ======  ===================  ==============================

The setup misses are the engine's own -0.39 ps path in each of the four
copies. Every hold miss starts at a top input port. The worst, at both
corners, is ``scan_in[16]`` into ``u_config.g_lambda[37].value[7]``, and the
next are ``ctx_data[34]`` and ``scan_in[17]`` into ``u_context.write_word``. Across the engine
boundaries, hold meets on every pin but the clock, whose -3.52 ps is again the
engine's own scan path.

``make power-ratios`` on the final netlists with gate-level activity, at TT:

===================  ========  =========  ========  ==============================
run                  cells     macros     total     ratio (bar)
===================  ========  =========  ========  ==============================
full load            43.96 mW  42.42 mW   86.38 mW
idle                 4.49 mW   5.86 mW    10.35 mW  10.2% of cells, 12.0% (15%)
one engine busy      13.46 mW  15.00 mW   28.46 mW  30.6% of cells, 33.0% (40%)
===================  ========  =========  ========  ==============================

The whole of ``make signoff`` took 4 hours 33 minutes. It exits with an error,
as it must while a sign-off run or a project check fails (here the top's
stale pending rows and flat timing).

Not checked here: the top's port buffers and the timing ECO, which landed
after ``05b1b98``, and the top's recorded figures.
