R01: first synthesis count and the choice of CLASSES
====================================================

The engine was synthesized with the flow's recipe (ORFS on ASAP7, corner WC,
``ASAP7_USE_VT = LVT RVT SLVT``, empty adder map, hierarchy kept so cells can be
counted by unit) at ``CLASSES`` of 24, 32 and 48, from the RTL of commit
``0032f00``. The counts come from ``flow/units.py`` on ``1_2_yosys.v``. Logic
cells leave out buffers and ties, as the size check counts them.

==================  ========  ========  ========
unit                C = 24    C = 32    C = 48
==================  ========  ========  ========
``dq_lane_input``   899       899       899
``dq_candidate``    2,644     2,768     2,823
``dq_rate_table``   6,944     9,489     13,839
``dq_rate``         16,182    16,182    16,472
``dq_acs``          5,419     5,203     5,385
``dq_traceback``    2,175     2,178     2,310
engine, all cells   34,272    36,728    41,737
buffers and ties    1,865     1,941     2,217
engine, logic       32,407    34,787    39,520
flops               4,719     5,537     7,176
==================  ========  ========  ========

Only the rate table scales with ``CLASSES``. The rest of the engine is about
27,000 cells at any size, and the rate stage alone is 16,000: twelve lambda
products with saturation, the rates of five candidate levels for eight
activities, and five squarers. About 5,000 cells are inverters behind the
flops, because the only flops with a scan twin have an inverted output.

We set ``CLASSES = 24``, the value nearest the requirement's size. The engine
is then 32,407 logic cells, against 20,000 planned and at most 30,000 allowed
by the size check. The count stays open in the pending list. We neither pad nor
cut function to reach the figure.

Two other mappings were tried at ``C = 24``. The flow's ABC area script
(``ABC_AREA = 1``) gave 35,962 logic cells, because it maps for delay. Leaving
out ``-noabc`` gave 32,407 against 32,094 with it, so the recipe stays as it
is. A quick synthesis with the kit's full-adder map gave about 30,000 cells,
but its ripple adders lost over 300 ps in the ACS loop, so we did not take it.

Not checked here: timing of the three sizes (only ``C = 32`` was placed before
the choice, see R02).
