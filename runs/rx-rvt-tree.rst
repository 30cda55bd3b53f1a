rx-rvt-tree: RVT clock tree
===========================

The tree is now built of RVT buffers, BUFx4f to BUFx24. The tree builder
picks RVT on its own when no buffer list is given, and the slower buffers
put the routed tree near the middle of its window without cells added for
delay alone. Nothing else changed. The partition went from placement to GDS
and its views in about 65 s. The clock tree stage took about 25 s, global
route 13 s, detailed route 9 s, fill and extraction 7 s, the GDS merge 12 s
and each corner's view a few seconds.

The routed tree sits in the middle of its window::

    SS clk: 2506 flops, arrival 199.4 to 213.1, mean 209.3, spread 13.7 ps
    SS clk: g_lane[3].u_bank.u_sram.u_macro/clk at 204.2 ps, -5.1 from the flop mean
    FF clk: 2506 flops, arrival 113.6 to 122.1, mean 118.7, spread 8.4 ps

The four SRAM clock pins lie inside the flops' spread at both corners, so
the SRAMs get no advance.

``signoff run signoff/fdc_rx.toml --only timing,layout,decks`` then gave
16 groups passed, antenna not applicable, and no failure.

============================  ===========  ===========
Figure                        rx-lvt-tree  rx-rvt-tree
============================  ===========  ===========
Insertion at SS (ps)          150.8        209.3
Insertion at FF (ps)          89.2         118.7
Skew at SS (ps)               11.8         13.7
Setup slack, SS (ps)          +19.5        +16.3
Hold slack, FF (ps)           +8.6         +9.6
Sign-off setup slack (ps)     +26.9        +20.7
Sign-off hold slack (ps)      +8.3         +8.3
Sign-off insertion, SS (ps)   149.9        210.4
Sign-off skew (ps)            12.0         11.5
Sign-off port skew (ps)       6.4          7.5
Hold buffers, share of area   n/a          4.8%
Router violations             0            0
DRC markers beyond stock      n/a          0
IR drop                       0.60%        0.63%
Utilization                   52.4%        52.4%
============================  ===========  ===========

Not checked in this run: the bench, coverage, mutants, equivalence and
the other design groups of sign-off, which run in the full sign-off. The
partition's utilization is 52.4%, under the 54% of the specification,
because its height is held by the two stacked response SRAMs and its width
by the top's 2:1 outline.
