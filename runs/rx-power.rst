rx-power: gated clocks of the response SRAMs
============================================

Release 1.0 signed the partition off at 36.6 mW on the workload run: 20.6 mW
from its instances and 16 mW that sign-off adds for the specification's
4 mW a response SRAM. The four SRAM views took 12.05 mW of the 20.6, and
11.47 mW of that was clock-pin energy (1.345 pJ at each edge, whatever the
enables do), while the workload enables a response SRAM in 33% of its
cycles (``top-power.rst``). Release 1.1 sets a target of 30.0 mW for the
partition and 200 mW for the top with its four partitions.

RTL
---

Commit ``a70d307`` clocks each response SRAM through the project's clock
gate wrapper (``fdc_clock_gate``), enabled when the bank reads or writes
(the macro's own ``ce_in``), with scan_en on the gate's test pin, as the
store SRAM ports are since ``8762ae5``. The locked testbench, the design,
bench and coverage checks pass unchanged. Synthesis gives 15,144 cells,
four of them clock gates (15,234 at 1.0, where a different run of the
multiplier mapping gave 90 more).

The clock structure
-------------------

A gate adds some 50 ps into the SRAM's 25 fF clock pin at SS. Balanced like
a register, it would clock its SRAM that much after the flops; hung from
the tree's upper levels it can come before them. The partition's rule is
that no SRAM clock pin comes before the earliest flop. Four layouts decided
the structure. Each was judged at the clock tree on placement estimates,
and the last three after routing on extracted wires as well.

1. **Gates hung straight from the tree's nets** (the 1.0 trial's scheme,
   with a choice of twelve ways a gate). The flops spread from 7.8 ps
   after the tree builder to 43.5 ps after the SRAMs were hung. Cause, found
   in the database: the tree is three levels deep here, and the ways one
   and two levels above the leaves are the root net and the clk port's
   net. The gates' wires to the SRAMs loaded the root net, which spans the
   die, and the upper leaf buffers' inputs came 40 ps after the lower
   ones'. Not routed.
2. **A tap buffer for each gate**, placed beside the pin of the chosen
   tree net nearest the gate, so that the tree's nets get no new wire.
   Flops 208.4 to 218.0 ps at the tree. After routing, the north SRAMs came
   19.4 and 15.7 ps before the flop mean at SS, 12.9 and 9.2 ps before the
   earliest flop, and the post-route stage, whose cells were all RVT
   already, had no slower flavour to offer. Cause, found in the routed
   database: the legaliser had moved the north gates 26 and 10 um from the
   spots chosen by their SRAM pins, which lie in the crowded top row, so a
   36.6 um and a 16.7 um wire ran from the gates into their 25 fF pins. The placement estimate put
   31.4 ps on the longer of them, extraction 16.7 ps; on the 102 um tap
   wire in front of it, 19.2 ps against 11.3 ps.
3. **Gates locked in the row of their SRAM's clock pin**, and the branch
   built on LVT, the middle flavour, so that the post-route stage can make
   a cell slower as well as faster. The post-route stage brought every SRAM pin to
   +1.5 to +4.6 ps from the flop mean at SS. But the flops came 177.8 to
   186.8 ps after the clk pin, under the plan's window of 180 to 230 ps:
   without the SRAMs on it, the register tree is one level shallower than
   1.0's (three against four).
4. **A buffer at the clk port** (BUFx8, RVT), kept. Routed flops 200.1 to
   212.0 ps at SS (mean 206.9), 112.4 to 122.7 ps at FF (mean 117.4).

The kept structure (``flow/fdc_rx/clock_tree.tcl``): each gate locked by
its SRAM's clock pin; a tap buffer (BUFx6f) beside the nearest pin of a
tree net, one of the leaf buffers' input net nearest the gate and the two
nets above it; up to three BUFx4f beside the gate. Each of the twelve ways
is built for all four gates at once, measured at SS and FF against the
registers' mean, and taken down again; the way with the least miss from
+3 ps (SS) and +2 ps (FF) is kept. The south gates took the tree's root
net (the output of its first buffer) with one buffer; the north gates took
the net of the port buffer, in front of the tree's root, with two. The
gates' output wires are 1.5 to 2.5 um long in the routed partition.

The post-route stage (``flow/clock_eco.tcl``) times the routed partition on
extracted wires, one SPEF per corner, and swaps the threshold voltage of
the cells on each SRAM's own branch (gate, tap, chain), which share one
layout, so no wire changes and the registers' tree is not touched. It
tries every flavour on every cell and keeps the least miss with the fewest
swaps, then fails if any SRAM pin still comes before the earliest flop.

Early pins in the kept structure, before the correction
-------------------------------------------------------

In the routed database of the kept structure, before the swaps, the north
SRAM pins came 15.8 and 15.4 ps before the flop mean at SS (7.5 and 7.2 ps
at FF), so about 9 ps before the earliest flop, and the south ones 2.0 and
2.2 ps before it. The cause is the north branches' tap wire, 138 and 141 um
from the tap beside the tree's root buffer, low in the core, to the north
SRAMs. Lane 2 at the clock tree's estimate (``make branch-delays-rx
BRANCH_DB=6_cts.odb``, placement parasitics) and after routing
(``BRANCH_DB=8_route.odb BRANCH_EXTRACT=1``, extracted wires); the flop
means come from the tree stage's clock report and the post-route stage's:

=====================================  ==========  =========  ======
Lane 2, SS, midway early to late       Estimate    Routed     Change
=====================================  ==========  =========  ======
Tap buffer input                       51.8 ps     47.8 ps    -4.0
Tap buffer, driving the 138 um wire    37.7 ps     29.3 ps    -8.4
The 138 um wire                        29.1 ps     16.2 ps    -12.9
Two chain buffers                      50.4 ps     44.9 ps    -5.5
Clock gate into the SRAM pin           53.7 ps     53.3 ps    -0.4
SRAM clock pin                         222.7 ps    191.5 ps   -31.2
Flop mean                              226.9 ps    207.2 ps   -19.7
=====================================  ==========  =========  ======

The estimate overstates the delay of one long clock wire and its driver
(66.8 ps against 45.5 ps) far more than it overstates the tree's shorter
nets (19.7 ps over the whole tree). The south branches, with 40 um tap
wires, moved with the flops (-19.6 against -19.7 ps). The post-route stage
corrected the north SRAMs with four swaps each: gate to SLVT, tap and both
chain buffers to RVT. No setting was changed for it.

Result
------

``make sram-paths-rx`` and the flow's final clock report on the routed
partition, midway between early and late:

===========================  ===============  ================
SRAM clock pin               SS               FF
===========================  ===============  ================
Flops                        200.1 to 212.0   112.4 to 122.7
Flop mean                    206.9 ps         117.4 ps
Lane 0 SRAM                  +4.2 ps          +1.3 ps
Lane 1 SRAM                  +4.0 ps          +1.2 ps
Lane 2 SRAM                  +3.6 ps          +0.9 ps
Lane 3 SRAM                  +4.2 ps          +1.3 ps
===========================  ===============  ================

Worst paths through the SRAMs and their gates, by ``make sram-paths-rx`` on
the final database of 1.0 (release build at ``778d2df``) and of 1.1:

==================================  ===========  ===========
Paths, slack                        1.0          1.1
==================================  ===========  ===========
SS setup into the SRAMs             +218.2 ps    +196.8 ps
SS setup from the SRAMs             +588.0 ps    +576.9 ps
FF hold into the SRAMs              +12.2 ps     +13.4 ps
FF hold from the SRAMs              +176.3 ps    +181.5 ps
SS setup into the gate enables      none         +178.1 ps
FF hold into the gate enables       none         +118.4 ps
==================================  ===========  ===========

Worst paths of the partition by sign-off (1.0: release run; 1.1: sign-off at
commit ``a5b5a6b``, with ``--record``):

=======  ==========  =======================================================  ========
Release  Check       Path                                                     Slack
=======  ==========  =======================================================  ========
1.0      SS setup    samples_d3[86] to lane 3 product_re_re[22]               +27.9 ps
1.0      FF hold     scan_in[1] to xb_bin_q[17] (scan input)                  +3.2 ps
1.1      SS setup    lane 1 product_im_im[0] to accumulator_re[24]            +34.0 ps
1.1      FF hold     lane 2 response_word[4] to lane 0 queued_address[0]      +5.7 ps
                     (scan hop)
=======  ==========  =======================================================  ========

Power by group from the sign-off power reports (``power/instances.tsv``,
TT, workload run), summed by ``flow/power_groups.py``:

======================  ===============  ===============
Group                   1.0              1.1
======================  ===============  ===============
SRAM views (4)          12.05 mW         4.37 mW
Registers (2,506)       4.02 mW          4.01 mW
Clock gates             none             0.02 mW (4)
Clock tree buffers      1.57 mW (105)    1.51 mW (111)
Combinational logic     2.96 mW          3.01 mW
Instances, total        20.59 mW         12.92 mW
With the SRAMs' 16 mW   36.59 mW         28.92 mW
======================  ===============  ===============

The partition meets its 30.0 mW target with 1.08 mW to spare. The SRAM
views still take 4.37 mW, the clock energy of the cycles that use them.

Both levels were signed off with ``--record`` at ``a5b5a6b``, because
their power, setup and hold slack, cell counts and wire length moved by
more than the record check's tolerance; ``signoff.csv`` holds the new
figures, against which the release run of 1.1 compared.

The top
-------

The top was rebuilt on the new partition views, its tree lined up with the
partition's routed flop mean of 206.9 ps (200.9 ps at 1.0), and signed off
with ``--record`` at ``a5b5a6b``. The partition's clk pin now drives one
buffer, so its pin capacitance in the SS view fell from 2.41 to 0.95 fF.
The flat figures come from ``make checks`` on the same build.

=============================  ===========  ===========
Figure                         1.0          1.1
=============================  ===========  ===========
fdc_rx power                   36.6 mW      28.9 mW
fdc_top power                  225.9 mW     195.0 mW
Top's own cells                39.6 mW      39.4 mW
fdc_rx setup at SS             +27.9 ps     +34.0 ps
fdc_rx hold at FF              +3.2 ps      +5.7 ps
fdc_top setup at SS            +68.2 ps     +80.7 ps
fdc_top hold at FF (func)      +6.4 ps      +6.5 ps
fdc_top hold at FF (shift)     +5.5 ps      +6.5 ps
Flat setup at SS               +23.1 ps     +29.6 ps
Flat hold at SS, FF            +17.5, +7.9  +14.7, +5.9
Flat skew at SS, FF            30.2, 41.1   33.0, 33.3
Partition clk pins (SS)        206.8-207.7  198.2-200.4
fdc_rx IR drop                 0.63%        0.44%
fdc_top IR drop                0.85%        1.00%
=============================  ===========  ===========

Both levels meet their power targets: fdc_rx 28.9 mW against 30.0 mW and
fdc_top 195.0 mW against 200 mW. The top's IR drop rose although its power
fell: its worst point moved from a row end at the die's west edge (8.1,
198.7 um) to the middle of the band (91.5, 199.3 um). There, by the
sign-off's VSS voltage report, a short row segment starts at 91.26 um in
the 7.16 um pin channel between store SRAMs 6 and 7 (east edge of SRAM 6
at 90.10 um), and the rebuilt top's repair placed four buffers
(``rebuffer1567``, ``1572``, ``1575`` and ``1581``) at its west end. The
rebuilt top's placement is not 1.0's (971 fewer
combinational cells). The drop stays under the top's 1.5% share. The
partition's pins in the flat check are the port buffer's input
(``u_rxN/clock_root/A``), which the clk pin now drives alone.

Not checked: the SRAM views are typical only and their energy is not
characterised against any silicon, so every power figure is an estimate.
