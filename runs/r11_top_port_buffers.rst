R11: the top with port buffers, to global route
===============================================

This is the top of commit ``60c8441`` on the final engine of R08, in the clone
of R08 on 10 threads, with the west strip and every switching port buffered. The engine was
not rebuilt: only the top's stage manifests changed, from its floorplan on. The
run went on into detailed route and was cut off at the end of the session.

Global route meets hold and overflows nothing, but setup misses on the lane
inputs, which now pay for their port buffer::

    [INFO RSZ-0094] Found 20 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.

    coef_ctx[3] (in)                        4.30 1361.47 v
    input98/Y (BUFx3_ASAP7_75t_SL)         18.56 1380.03 v
    u_engine3/coef_ctx (dq_engine)          0.24 1380.27 v
                                                -25.31   slack (VIOLATED)

=========================================  ====================  ==================
flow's estimate at global route            R08 (no port buffer)  R11 (port buffers)
=========================================  ====================  ==================
setup WNS                                  -10.5 ps              -25.3 ps
setup TNS                                  -33.9 ps              -234.4 ps
hold violations                            0                     0
slew violations                            not read              7
=========================================  ====================  ==================

On the same path sign-off read +7.7 ps in R08 where the flow read -10.5 ps,
so the top may still meet at sign-off, by about 7 ps less. The lane input has
no logic to repair: the port, one buffer and the engine pin. Its budget is the
engine's 550 ps of input delay against the top's mean clock arrival, which
the tree puts at about 886 ps, while the engine's clock pin is reached at about
190 ps. The 80 ps that Timing constraints (Engine budgets) sets aside for the
buffer, the route and that offset is what runs short. Re-budgeting the lane inputs between the levels, or placing the top's
registers earlier on the tree, is the next step.

Not reached: detailed route, GDS and sign-off.
