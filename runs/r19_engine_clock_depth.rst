R19: what sets the engine's clock latency
=========================================

The engine's tree is 522.4 ps deep at SS on sign-off's mean (R08 and R18),
with 124.0 ps of skew. We read it on the clock path of the engine's worst
setup endpoint in R18's sign-off report, which is typical of the registers
behind two levels of gating:

=====================================================  ==========  ===========
segment                                                arrival     segment
=====================================================  ==========  ===========
``clk_core`` pin, east edge                            18 ps
two wire buffers to the tree's root (``wire6368/7``)   85 ps       67 ps
three levels to the root gate (``u_root_gate``)        229 ps      144 ps
three levels of the root gate's tree                   367 ps      138 ps
unit gate (``u_branch_gate``) and three levels         505 ps      138 ps
=====================================================  ==========  ===========

So the depth comes from three trees in a row: the port's tree down to the
root gate and the unit gates outside it, the root gate's tree, and each
unit gate's own tree. The tree builder balances every other branch to that
depth. The lane input's leaf gates, which hang on the port's tree, get a
chain of twelve delay buffers for it (``delaybuf_44`` to ``delaybuf_55``,
about 170 ps at FF), and the trail and rate-table flops near the west end are
padded in the same way. The 67 ps between the pin and the root come from the
pin's place on the east edge, 118 um from the middle of the stripe.

Two changes would cut the depth, and neither was made here. Gating the unit
clocks straight from the port's tree, with the root gate's enable folded into
each unit gate's enable, removes one tree (about 140 ps) but is an RTL change
to the gating levels of the specification. Moving ``clk_core`` to the middle
of the engine's north edge would save most of the 67 ps, but the top's branch
would then have to reach the middle of each stripe over the engine, and both
levels would be built again. Since R13 the top no longer chains delay
buffers to the engines' latency (24 delay buffers in place of 177), so most
of the clock power that the depth cost at the top is already back.

Not run: either change.
