rx-lvt-tree: first route of the partition
=========================================

This run took the partition from placement to GDS for the first time. The
clock tree was built of LVT buffers (BUFx4f to BUFx24), the Vt of the
flops, with clock wires estimated on M5 and a skew bound of 40 ps. Hold was
repaired at SS and FF together, with a margin of 10 ps.

Every sign-off group of ``--only timing,layout`` passed. The clock tree,
however, came out faster than the budget. The specification gives the
partition's own tree 180 to 230 ps from its clk pin, and the routed tree
reached the flops at 150.8 ps at SS (144.8 to 156.6 ps) and 89.2 ps at FF.

The tree builder's own estimate at the clock tree stage had been 175 to
183 ps, so the placement estimate overstates the routed tree by about
25 ps. Sign-off read the same arrival (``clock_arrival_clk_func_SS_ns``
0.150).

============================  ==========
Figure                        Value
============================  ==========
Setup slack, SS (ps)          +19.5
Hold slack, FF (ps)           +8.6
Sign-off setup slack (ps)     +26.9
Sign-off hold slack (ps)      +8.3
Insertion at SS (ps)          150.8
Skew at SS (ps)               11.8
Global route overflow         0
Router violations             0
IR drop                       0.60%
============================  ==========

The SRAM clock pins were checked as well. The tree builder put them on the
register tree, 2 to 4 ps before the mean of the flops and inside the flops'
own spread, so no disconnection was needed. Count the run as failed for the
insertion budget. ``rx-lvt-small`` and ``rx-rvt-tree`` follow.
