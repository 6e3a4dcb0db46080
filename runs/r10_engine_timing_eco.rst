R10: timing ECO on the routed engine, stopped in detailed route
===============================================================

The engine of R08 misses setup by 0.4 ps on one endpoint and hold by 3.5 ps at
FF on two scan paths. R07 showed that threshold-voltage swaps without new
routing open nets at the swapped pins, so the new stage (``flow/eco_timing.tcl``,
commit ``6b36f47``) routes again every net on a new, resized or moved cell. It
ran on a copy of R08's clock-ECO database and its extraction, read for each
corner, on 3 threads.

The repair itself was small::

    eco timing: before
    worst slack max -0.4
    worst slack min -3.5
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    eco timing: 4 cells added, 3 resized or moved, 14 nets to route again

The detailed router, though, worked through the whole block as if routing it
afresh. Pin access took 17 minutes, and the first two passes:

=====  ==========  ==========  ==============================
pass   time        violations  kinds
=====  ==========  ==========  ==============================
0      65 min      565
1      48 min      542         metal spacing, 154 on M1 and 387 on M2, one short
=====  ==========  ==========  ==============================

The wire length stayed at 220,990 um against 220,986 um routed, so the router
kept the old wires, yet it visited every worker of the block in each pass. The
markers were not read, so it is not known whether the violations lie at the
edited cells. The run was stopped in its third pass, 2 hours after it began,
since two passes had removed only 23 violations.

The stage stays in the flow as ``make eco-timing-engine`` but out of the chain
to GDS, so ``make signoff`` still ends at the clock ECO's database. Its margin
is 5 ps for both checks. An earlier try at 10 ps of hold margin, cut off by a machine stop in
its first routing pass, found 389 endpoints and added 290 buffers (784 nets),
which is why the margin came down.

Not done: reading the violation markers against the edited cells, a run on 12
threads, and any sign-off of an ECO database.
