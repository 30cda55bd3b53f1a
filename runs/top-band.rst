top-band: 54 um band, top to GDS
================================

This run is the top's layout as handed off. The band was raised from 50 to
54 um so that the strips above and below the SRAM row have room for the
crossbar and the wires to the partitions' port edges, and the outline grew
to 203.472 x 406.944 um, still exactly 2:1. The channels beside the
partitions are 9.504 um at the die edges and 9.936 um between them, the
SRAM pin channels 7.19 um. Placement stood at 61.4% of the band's rows.
The detailed router closed after four rip-up passes (``top-channels``).

The flow's final report, on extracted parasitics, lists the worst
endpoint of each group at SS and FF::

    u_cfg.staged_weight[129]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L) 2170.0 2080.6   89.4 (MET)
    u_rsp.pointer[11]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1273.0 1180.3   92.7 (MET)
    u_rsp.word_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  241.9  248.5    6.6 (MET)

``signoff run signoff/fdc_top.toml --only timing,layout`` gave 14 groups
passed, antenna not applicable, and no failure.

================================  ==========  ========
Figure                            Flow        Sign-off
================================  ==========  ========
Setup slack, SS (ps)              +89.4       +97.6
Hold slack, FF (ps)               +6.6        +6.6
TNS, setup and hold (ps)          0           n/a
Partition clk pins, SS (ps)       205 to 206  n/a
Top registers, SS (ps)            389 to 411  398.5
cfg_clk registers, SS (ps)        387 to 391  387.7
Store SRAM lead, SS (ps)          6 to 24     n/a
Skew of the top's registers (ps)  21.8        22.8
Port skew (ps)                    n/a         11.6
Global route overflow             0           n/a
Router violations                 0           0
Hold buffers, share of area       3.9%        n/a
IR drop                           n/a         1.20%
Power (mW)                        n/a         291.3
================================  ==========  ========

Sign-off times the partitions by their Liberty views, so its figures
leave out paths inside them, and its skew counts the top's own registers
alone. The flat skew across both levels and the SRAMs, from the two
levels' clock reports, is 35 ps at SS. Not checked in this run: the
bench, coverage, mutants, equivalence, the design groups of sign-off,
the levels check, which needs the partition's full sign-off, and flat
timing across both levels.
