R04: the engine's first clock tree
==================================

The first tree of ``dq_engine`` was built on the placed database of commit
``c9e8eb8`` with the stock tree builder (BUFx4, BUFx8 and BUFx12 in LVT, clock
wires estimated on M5), and the SDC read again on the built tree. Two things
decided the next run.

The registers sit behind two levels of clock gates (the root gate, then a stage
or row gate), so the tree is deep: about 300 ps of insertion at FF and 500 to
600 ps at SS. The tree builder pads the branches that pass one gate, the lane
input and the rate table, with chains of up to 12 delay buffers, and they ended
35 to 60 ps later than the root-gated registers at FF. Trimming or lengthening
those chains by script was tried on a copy and made hold worse (total hold
slack -16.4 ns to -19.7 ns), because the chains are nested, so the stock tree
stands and hold repair pays for the spread.

The root gate is clocked about 350 ps ahead of the registers at SS, and its
enable includes the core reset. ``rst_core_n`` enters with its 600 ps budget
and fans out to every gate override, so the root gate's enable check failed::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: u_root_gate/u_icg (rising clock gating-check end-point clocked by clk_core)
      600.0 1184.7 ^ input external delay
      ...   1444.2   data arrival time
            1290.8   data required time
           -153.3   slack (VIOLATED)

The top now hands each engine the first plain flop of its core reset
synchronizer, and the engine registers it once (commit ``ae09ac7``), so the
fan-out starts from a flop in the engine's stripe and every flop still sees the
reset on the same edge. The bench passed at both levels after the change.

With the change, the run of record (commit ``624d248``):

==================================  ===============  ==================
figure                              first tree       run of record
==================================  ===============  ==================
setup WNS at SS, flow's estimate    -153.3 ps        +8.4 ps
hold WNS at FF, flow's estimate     -109.6 ps        +8.0 ps
endpoints repaired for hold         not repaired     2,553
hold buffers                        0                3,580 (+5.2% area)
ring macro clock lead at FF         -7 ps            +42 ps (estimated)
==================================  ===============  ==================

Most hold endpoints are scan inputs (a flop's ``SI`` from its chain neighbour
in another gated group) and lane inputs, whose minimum input delay of 0 counts
from the mean arrival while their registers are among the latest. Each ring
macro's clock gate was moved up the tree to ``clknet_1_1_0_root_clk``, the net
that gives the nearest lead to the 50 ps target, and the remaining hold at its
pins is repaired with buffers.

Not checked here: extracted parasitics, the fast corner's hold after routing,
and skew as sign-off measures it.
