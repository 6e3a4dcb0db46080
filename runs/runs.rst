Runs
====

One row per run that reached a stage. Slack is at the slow corner (SS) in the
``func`` mode, in ps, and hold at the fast corner (FF). Each run that decided
something has a record in this folder.

``signoff.csv`` holds the main figures of the recorded sign-off runs, against
which every later run is compared within 2%. It is written by
``signoff run --record`` and never by hand. Both levels' rows come from the
passing ``--record`` runs of R35.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - dq_engine
     - 0032f00
     - synthesis at 24, 32, 48 classes
     -
     -
     -
     -
     -
     - 4,624 (C = 24)
     - r01_first_synthesis.rst
   * - R02 run 1
     - dq_engine
     - none (a first engine RTL, never committed)
     - detailed placement
     - -35.1
     - -190.5
     - not run
     - not run
     - not run
     - 5,631
     - r02_engine_placement.rst
   * - R02
     - dq_engine
     - b51cdec
     - detailed placement
     - +49.6
     - 0
     - not run
     - not run
     - not run
     - 5,542
     - r02_engine_placement.rst
   * - R03
     - dq_quant
     - b51cdec
     - detailed placement
     - +185.4
     - 0
     - not run
     - not run
     - not run
     - 43,758 (engines as macros)
     - r03_top_placement.rst
   * - R04
     - dq_engine
     - ae09ac7 (RTL), 624d248 (flow)
     - clock tree
     - +8.4 (flow's estimate)
     - 0
     - +8.0 (flow's estimate)
     - not run
     - not run
     - +5.2% in 3,580 hold buffers
     - r04_engine_clock_tree.rst
   * - R05
     - dq_engine
     - ae09ac7 (RTL), 624d248 (flow)
     - GDS, whole sign-off run
     - +14.1
     - 0
     - +4.2
     - 0
     - 0
     - 5,682 (62.6% of the core)
     - r05_engine_signoff.rst
   * - R06
     - dq_quant
     - ae09ac7 (RTL), 3dc04c0 (flow)
     - GDS, whole sign-off run
     - -26.6
     - -221.5
     - -123.7
     - 0
     - 0
     - 44,061 (engines as macros)
     - r06_top_signoff.rst
   * - R07
     - dq_engine
     - ae09ac7 (RTL), 542ab12 (flow); make signoff on a clean clone
     - GDS, whole sign-off run
     - -0.4
     - -0.4
     - -3.5
     - 0
     - 0
     - 5,650 (62% of the core)
     - r07_engine_release.rst
   * - R08
     - dq_engine
     - 05b1b98; make signoff on a clean clone, 12 threads
     - GDS, whole sign-off run, recorded
     - -0.4
     - -0.4
     - -3.5
     - 0
     - 0
     - 5,650 (62% of the core)
     - r08_release.rst
   * - R08
     - dq_quant
     - 05b1b98; make signoff on a clean clone, 12 threads
     - GDS, whole sign-off run
     - +7.7
     - 0
     - +6.2
     - 0
     - 0
     - 43,971 (engines as macros)
     - r08_release.rst
   * - R09
     - dq_engine
     - 05b1b98, flat synthesis as a trial
     - detailed placement
     - -82.7 (flat), -180.6 (carry-save kept)
     - not read
     - not run
     - not run
     - not run
     - 4,079 synthesized (flat, 28,959 cells)
     - r09_engine_flat_synthesis.rst
   * - R10
     - dq_engine
     - 6b36f47 (timing ECO on R08's database)
     - ECO detailed route, stopped in its third pass
     - not reached
     - not reached
     - not reached
     - 0
     - 542 after two passes
     - 4 buffers added, 3 cells swapped
     - r10_engine_timing_eco.rst
   * - R11
     - dq_quant
     - 60c8441 (port buffers), on R08's engine
     - global route; cut off in detailed route
     - -25.3 (flow's estimate)
     - -234.4 (flow's estimate)
     - 0 violations (flow's estimate)
     - 0
     - not reached
     - not read
     - r11_top_port_buffers.rst
   * - R12
     - dq_quant, flat with the engines
     - 99abdbb (flat-timing script), on R08's final databases
     - flat timing, both modes at SS and FF
     - -32.7 (lane inputs)
     - -352.2
     - -3.5 (the engine's own)
     - not run
     - not run
     - not read
     - r12_flat_timing_ports.rst
   * - R13
     - dq_quant
     - 7a7cc44 (engine clock branch), on R11's placed top and R08's engine
     - global route
     - +14.8 (flow's estimate); lane inputs +103.1
     - 0 (flow's estimate)
     - +8.0 (flow's estimate)
     - 0
     - not reached
     - 17,301 standard cells
     - r13_top_clock_tree.rst
   * - R14
     - dq_quant
     - 6319799 (engine power named), on R08's final top
     - sign-off power and IR drop
     -
     -
     -
     -
     -
     - IR drop 1.18% with the engines loaded
     - r14_top_ir_engines.rst
   * - R15
     - dq_engine
     - 5722515 (twin ECO), on R08's routed engine
     - timing ECO, flow's extraction
     - +13.08
     - 0
     - +5.05
     - 0
     - unchanged (no routing)
     - 8 cells swapped
     - r15_engine_timing_eco.rst
   * - R16
     - dq_engine
     - 5722515 plus a traceback region (not landed)
     - global route, stopped on overflow
     - -10.3 placed; +5.5 after the tree
     - -42.1 placed
     - not read
     - over 100 extra iterations
     - not reached
     - placed HPWL 196,715 um
     - r16_traceback_region.rst
   * - R17
     - dq_quant
     - df8c390 (clock-gate rules as an extra bench)
     - RTL checks only; mutants 27 of 30 and 20 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r17_gate_rules.rst
   * - R18
     - dq_engine
     - db6095b, R08's stages kept and the twin ECO
     - whole sign-off: SIGNOFF PASS
     - +13.1
     - 0
     - +5.1
     - 0
     - clean
     - 5,650 (cells)
     - r18_closure.rst
   * - R18
     - dq_quant
     - db6095b, from the floorplan on the engine of R18
     - whole sign-off: FAIL on one router marker only
     - +28.4
     - 0
     - +6.5
     - 0
     - clean; 1 router marker (M6 short)
     - 1,745 (cells)
     - r18_closure.rst
   * - R19
     - dq_engine
     - R18's sign-off report
     - analysis of the clock tree
     -
     -
     -
     -
     -
     -
     - r19_engine_clock_depth.rst
   * - R20
     - dq_quant
     - 924bb02, on R18's routed top
     - router's checker along the engine edges
     -
     -
     -
     -
     - the short of R18 gone, 74 checker markers with either abstract
     -
     - r20_engine_abstract.rst
   * - R21
     - dq_engine
     - a57eb03, clean clone
     - whole sign-off and release: SIGNOFF PASS
     - +13.1
     - 0
     - +5.1
     - 0
     - clean
     - 5,650 (cells)
     - r21_clean_build.rst
   * - R21
     - dq_quant
     - a57eb03, clean clone; sign-off at cd77056
     - whole sign-off: SIGNOFF PASS; release FAILs on mutants only
     - +51.6
     - 0
     - +5.1
     - 0
     - clean; no router marker
     - 1,751 (cells)
     - r21_clean_build.rst
   * - R22
     - dq_quant
     - 924bb02
     - mutants of the main bench alone
     -
     -
     -
     -
     -
     -
     - r22_top_survivors.rst
   * - R23
     - dq_quant
     - bdc969f
     - mutants of the main bench alone, patience 3, 12 and 48, and with an RTL assertion
     -
     -
     -
     -
     -
     -
     - r23_top_mutants.rst
   * - R24
     - dq_engine
     - 9d2e30e, clean clone; views at d5c5ed1
     - whole sign-off, record and release: SIGNOFF PASS
     - +13.1
     - 0
     - +5.1
     - 0
     - clean
     - 5,650 (cells)
     - r24_models_build.rst
   * - R24
     - dq_quant
     - d5c5ed1, from floorplan in the same clone
     - whole sign-off: SIGNOFF FAIL on signal slew (3 pins) and clock slew at TT (1 pin)
     - +30.2
     - 0
     - +5.4
     - 0
     - clean; no router marker
     - 1,754 (cells)
     - r24_models_build.rst
   * - R25
     - dq_engine
     - 62aa389 to f8227f0 in one clean clone, every stage from e65fbe1 on at f8227f0's scripts
     - whole sign-off, record and release: SIGNOFF PASS
     - +13.1
     - 0
     - +5.1
     - 0
     - clean
     - 5,650 (cells)
     - r25_release_build.rst
   * - R25
     - dq_quant
     - f8227f0, sign-off runs at 15ce34c
     - record run SIGNOFF PASS (29 checks); release run fails on mutants alone (23 of 30 on the main bench)
     - +28.3
     - 0
     - +5.5
     - 0
     - clean; no router marker
     - 1,758 (cells)
     - r25_release_build.rst
   * - R26
     - dq_engine
     - 2e0a6a5 and the stitch hook, on R25's floorplan
     - placement, and the tree stage with the stock tree
     - +9.8
     - 0
     - +8.0
     - n/a
     - n/a
     - 6,093 (cells, after the tree)
     - r26_engine_scan_after_placement.rst
   * - R27
     - dq_engine
     - 2e0a6a5 with CTS_ARGS, on R25's and R26's placements
     - tree stage (seven trees); global route of the tree taken
     - +6.1
     - 0
     - +8.0
     - 0
     - n/a
     - 6,035 (cells, after the tree)
     - r27_engine_clock_tree_power.rst
   * - R28
     - dq_engine
     - 2e0a6a5 and the power ECO, on R25's routed engine
     - power ECO on the routed database (no routing change)
     - +15.1
     - 0
     - +5.1
     - n/a
     - unchanged from R25
     - 5,650 (cells, unchanged)
     - r28_power_eco.rst
   * - R29
     - dq_engine
     - ced56d8 to 7c5f070 in the working copy's build folder
     - GDS through the clock, timing, hold-buffer and power ECOs; SIGNOFF FAIL on slew at 2 pins (322.8 ps at SS)
     - +8.7
     - 0
     - +4.9
     - 0
     - 0
     - 5,662 (cells)
     - r29_engine_power_build.rst
   * - R30
     - dq_quant
     - eca6988 on R29's engine, in the working copy's build folder
     - GDS through the ECOs; power runs afterwards: block cells 38.954 mW at full load, 10.8% under R21; sign-off's clocks and electrical checks pass; no whole sign-off run
     - +16.2 (ECO session)
     - 0
     - +5.0 (ECO session)
     - 0
     - not run
     - n/a
     - r30_top_on_r29.rst
   * - R31
     - dq_engine
     - 1a329f5 (the flow of 91fd5b9) on R29's clock-ECO database, in the working copy's build folder
     - GDS; SIGNOFF PASS with ``--record`` and ``--release``
     - +8.7
     - 0
     - +4.9
     - 0
     - 0
     - 5,662 (cells)
     - r31_power_build.rst
   * - R31
     - dq_quant
     - 1a329f5 (the flow of 91fd5b9) on R31's engine, from the clock tree on, in the working copy's build folder
     - GDS; SIGNOFF PASS with ``--record``; project checks pass; block cells 38.953 mW at full load, 10.8% under R21
     - +15.0
     - 0
     - +4.8
     - 0
     - 0
     - 1,760 (top's own cells)
     - r31_power_build.rst
   * - R32
     - dq_engine
     - 346f86e in a clean clone through detailed route (the passes of R29), then ac77c35 from the clock ECO on, in the working copy's build folder
     - GDS; ECO routes of 5.6 and 3.7 minutes; SIGNOFF PASS with ``--record`` and ``--release``
     - +8.5
     - 0
     - +5.0
     - 0
     - 0
     - 5,662 (cells)
     - r32_fast_eco_routes.rst
   * - R32
     - dq_quant
     - 1c178b2 on R32's committed engine views, from the floorplan on, in the working copy's build folder
     - GDS in 45 minutes; SIGNOFF PASS with ``--record``, FAIL with ``--release`` on the mutants alone; project checks pass; block cells 38.964 mW at full load, 10.8% under R21
     - +15.4
     - 0
     - +5.1
     - 0
     - 0
     - 1,760 (top's own cells)
     - r32_fast_eco_routes.rst
   * - R33
     - dq_engine
     - 7f11dfd (the flow of 1c178b2) in a clean clone, from nothing
     - GDS in 1 hour 54 minutes beside the top; views equal the committed ones; SIGNOFF PASS plain and with ``--release``; every figure equal to R32's
     - +8.5
     - 0
     - +5.0
     - 0
     - 0
     - 5,662 (cells)
     - r33_clean_build.rst
   * - R33
     - dq_quant
     - 7f11dfd in the same clone, on the committed engine views
     - GDS; SIGNOFF FAIL on ``levels`` (the runs of both levels side by side), with ``--release`` also on mutants; figures equal to R32's; project checks pass
     - +15.4
     - 0
     - +5.1
     - 0
     - 0
     - 1,760 (top's own cells)
     - r33_clean_build.rst
   * - R34
     - dq_quant
     - 6ec430b on the engine models with their output nets' resistance, from the clock tree on, in the working copy's build folder and again in R33's clone
     - GDS; SIGNOFF PASS with ``--record``, FAIL with ``--release`` on the mutants alone; ``make check-views`` passes
     - +22.6
     - 0
     - +5.1
     - 0
     - 0
     - 1,761 (top's own cells)
     - r34_engine_model_wires.rst
   * - R35
     - dq_engine
     - 57c978d (the lane input of 9fa793d) from synthesis, then b47d2ee from the timing ECO on, in the working copy's build folder
     - GDS; first build SIGNOFF FAIL on setup (-2.68 ps, ``coef_ctx`` into the port gate) and slew (329.3 ps); after the clock-gate twin and the slew repeater SIGNOFF PASS plain, with ``--release`` and with ``--record``
     - +4.3
     - 0
     - +5.2
     - 0
     - 0
     - 5,726 (cells)
     - r35_pass_request.rst
   * - R35
     - dq_quant
     - 46ad641's flow (the top at d3c783c) on the committed views of R35's engine, from the clock tree on, in the working copy's build folder
     - GDS; SIGNOFF PASS with ``--record``, FAIL with ``--release`` on the mutants alone; project checks pass; block cells 38.819 mW at full load, 11.1% under R21
     - +17.3
     - 0
     - +5.1
     - 0
     - 0
     - 1,750 (top's own cells)
     - r35_pass_request.rst
