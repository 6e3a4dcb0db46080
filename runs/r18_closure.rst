R18: both levels after the closure work, with sign-off and the project's checks
===============================================================================

R18 is R08's build folder brought up to commit ``db6095b`` stage by stage: a
stage ran again only where its inputs' content had changed. The engine's
synthesis, placement (identical to R08's to the byte), clock tree and both
routes stayed as they were, and it took the timing ECO of R15 and a new fill
and GDS. The top was built again from its floorplan on, on the final views of
that engine, with the port buffers of the west strip, the clock tree of R13
and repair 20% under the slew limit. Both ran on 6 to 10 threads beside other
work. This is not a ``make signoff`` from a clean clone.

The engine's whole sign-off run ends SIGNOFF PASS, 28 checks. The top's ends
SIGNOFF FAIL on one routing marker alone, with the 28 other checks passing::

    SIGNOFF PASS dq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    FAIL  routing      4 of 5 items passed, 336 s
            fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_engine3 and tbl_data[24] at 242.322 149.904 um
    SIGNOFF FAIL dq_quant (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: r18_top_routed.png

The short
---------

The top's detailed route went from 5,754 markers to 1 by its sixth pass and
kept that one through the remaining 41, until the router stopped after 47. It is an M6
shape of ``tbl_data[24]`` that reaches 0.06 um into ``u_engine3``'s M6
obstruction at the engine's east edge (x = 242.29 to 242.35 um), where the bus
comes down to the engine's M4 pin. The kit's DRC deck and the LVS trace pass
on the merged GDS, but sign-off's router check holds the abstract's
obstruction and counts a short. R08 had none. The bit is now driven by an INVx3, where R08's bus had INVx2
drivers, after the repair 20% under the slew limit, and the bus was routed
afresh. The row
``dq_quant:routing:rules/Short/M6`` in ``signoff/pending`` holds it, and with it
``signoff run --only routing`` on the same database ends with routing open. The fix
is in the engine's abstract, which obstructs M5 and M6 right up to the edge
where its pins are, and so in a new engine view and a new top. A plain cut of
those obstructions back to the engine's core would not do: the engine's M6
supply straps end at the core edge, but its own signal routes use the 0.54 um
band outside the core (56 path points on M5 and 12 on M6 in R18's final
engine), so the band needs the engine's real shapes there, bloated by the
spacing rule.

Figures
-------

================================  ====================  ====================
sign-off figure                   R08                   R18
================================  ====================  ====================
engine setup, SS                  -0.4 ps               +13.1 ps
engine hold, FF / SS              -3.5 / +16.4 ps       +5.1 / +16.4 ps
engine verdict                    OPEN (size, slack)    PASS
top setup, SS                     +7.7 ps               +28.4 ps
top hold, FF / SS                 +6.2 / +18.4 ps       +6.5 / +25.7 ps
top clock latency, SS             800.9 ps              640.6 ps
top clock skew, slew, port skew   108.4, 52.2, 40.7 ps  55.7, 59.8, 15.1 ps
top slew, worst at SS             388.2 ps, 11 over     306.2 ps, none over
ports with no buffer              243                   0
top power, workload, TT           72.0 mW               71.6 mW
top IR drop                       1.18%                 1.06%
top mutants                       23 of 30, 19 of 20    27 of 30, 20 of 20
top DRC, LVS                      clean                 clean
top router markers                0                     1 (the short)
die, top                          273.02 x 177.12 um    277.344 x 177.12 um
================================  ====================  ====================

The project's checks on the R18 databases all pass:

==========================  ======================================================
check                       R18
==========================  ======================================================
``make check-final``        every floorplan rule; block 59.1%; SLVT 26.4% and
                            10.6%; 20,330 of 20,431 flops gated (99.5%)
``make flat-timing``        setup +13.08 ps at SS (the engine's own path), hold
                            +16.37 ps at SS and +5.05 ps at FF, both modes; the
                            lane inputs keep +75.2 ps (``coef_ctx``), against
                            -32.7 ps in R12 on R08's databases
``make scan-sim``           SCAN PASS, all 19 chains
``make power-ratios``       idle 9.55% of standard-cell power (11.66% of all),
                            one engine 30.10% (32.70%), against 10.2% and 30.6%
``make check-views``        every rule, and the plain ``sta`` sessions read setup
                            +31.38 ps and hold +6.55 ps on the views
==========================  ======================================================

The top's own clock tree drew 0.669 mW at full load against 1.022 mW in R08
(``doc/power.rst``), since its registers no longer wait on the engines'
latency through long chains of delay buffers (R13). Hold repair put in 958
buffers at the clock tree and 27 at global route. The top's clock slew is 59.8
ps at TT against a bar of 60 ps, the nearest figure to its limit, on a
``u_config`` lambda row.

``signoff run --release`` on the engine's R18 database also ends SIGNOFF
PASS, 28 checks. Not run: ``make signoff`` from a clean clone, the release run
of the top, and the TT corner in flat timing.
