rx-lvt-small: slower LVT trees
==============================

To raise the insertion of ``rx-lvt-tree`` into its window of 180 to 230 ps
without adding cells for delay alone, the tree was rebuilt three times
with LVT buffers, each run taken to the final stage.

==================================  ======  =========  ==========  ==========
Tree                                Levels  Insertion  Setup (ps)  Hold (ps)
                                            SS (ps)    SS          FF
==================================  ======  =========  ==========  ==========
BUFx4f to BUFx24 (``rx-lvt-tree``)  3       150.8      +19.5       +8.6
BUFx4f, BUFx6f and BUFx8            4       177.8      +22.5       +9.6
BUFx4f and BUFx6f                   5       178.1      +15.3       +9.5
BUFx4f to BUFx8, slew aim 50 ps     4       174.9      +14.2       +8.7
==================================  ======  =========  ==========  ==========

Each tree reached every flop within 15 ps and routed with no violations,
but none reached 180 ps. In each run the tree builder's own estimate was 25
to 37 ps above the routed figure, and it balanced the tree to that estimate.
The LVT tree was dropped for an RVT one (``rx-rvt-tree``).
