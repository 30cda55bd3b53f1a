metal-1.4: the withdraw as a metal-only change of the 1.3 top
=============================================================

Release 1.4 adds the withdraw of a pending COMMIT and the ID 32'h4644_4304
(interface description, section Withdraw; specification, section Release
1.4) by rewiring spare cells and tie pairs of the routed 1.3 top, with M5
and above, every cell and its place, the fill and the partition unchanged.
The figures below are from the build of commit ``1edde52`` under
``build/`` (``make views``, which runs ``make eco-metal``, then ``make
metal-paths``, ``make gds-layers`` and ``signoff run
signoff/fdc_top_eco.toml --record``). The release run of ``2c18735``, whose
flow and sources are the same, gave the same routed DEF, the same reports
of ``make metal-paths`` and ``make gds-layers`` and the same sign-off
figures (record ``release-1.4``).

What changed
------------

The patched RTL, synthesized with the settings of 1.3, differs from the
base at two of the 6,765 register inputs and outputs that the flow compares
(scan outputs left out): the D pins of ``u_cfg.commit_pending`` and
``u_cfg.axi_bresp[1]``. The flow writes each new next state as the old one
joined with a correction term over 15 nets of the base layout, 18 gates on
the spare kinds against 28 for the new cones, and proves the patched layout
equal to the patched netlist at both pins. Revision bits 0 and 1 move from
their tie-high to their tie-low cell and bit 2 the other way.

============================  ================================================
Item                          1.4 top
============================  ================================================
Registers rewired             ``u_cfg.commit_pending`` D, ``u_cfg.axi_bresp[1]`` D
Spare gates used              18 of 252 top spare gates, in groups 03, 04, 11 and 15
Spare flops used              none
Hold buffers from spares      none needed
Base gates freed to a tie     none
Revision bits moved           0 and 1 (to tie-low), 2 (to tie-high)
Nets rerouted                 41 by the flow: 30 routed anew, 11 given a branch
Cells added, removed,         0, 0, 0, 0 (sign-off frozen check)
resized, moved
============================  ================================================

Spares used
-----------

Each gate takes the nearest free spare of its kind to the centroid of the
pins that it joins (``build/metal/fdc_top/eco.rpt``):

==================  =====  =========  ======================================
Spare               Kind   Distance   Reads
==================  =====  =========  ======================================
spare_04_inv2       inv    3.3 um     net10141 (PENDING's old next state)
spare_11_nand2_1    nand2  5.1 um     _05669_, _06416_
spare_03_inv4       inv    8.2 um     net6289
spare_03_nor2_1     nor2   8.2 um     net7972, spare_03_inv4
spare_11_inv2       inv    9.0 um     spare_03_nor2_1
spare_11_nor2_0     nor2   3.1 um     spare_11_inv2, spare_11_nand2_1
spare_11_inv4       inv    6.2 um     spare_11_nor2_0
spare_04_nand2_0    nand2  15.5 um    _05628_, net3760
spare_04_nor2_0     nor2   14.3 um    spare_04_nand2_0, spare_11_inv4
spare_04_nor2_1     nor2   6.4 um     spare_04_nor2_0, spare_04_inv2; drives PENDING's D
spare_03_inv2       inv    8.4 um     _05660_
spare_11_nor2_1     nor2   4.7 um     _03217_, _05658_
spare_11_nand2_0    nand2  8.3 um     spare_11_nor2_1, spare_03_inv2
spare_03_nor2_0     nor2   18.0 um    spare_11_nand2_0, spare_11_inv4
spare_04_nand2_1    nand2  13.6 um    _11099_, net3760
spare_15_nand2_0    nand2  23.0 um    spare_04_nand2_1, net8928
spare_03_nand2_1    nand2  16.4 um    spare_15_nand2_0, spare_03_nor2_0
spare_03_xnor2      xnor2  4.5 um     spare_03_nand2_1, _05673_ (bresp[1]'s old next state); drives bresp[1]'s D
==================  =====  =========  ======================================

.. image:: fdc_top_used_spares.png

The picture (``make pictures``) shows the band's west end around the AXI
register block: used spares in red, the other spares in dark red, the cells
whose outputs they read or whose inputs they drive in blue, the two rewired
registers in yellow and the revision pairs in orange, with a line from each
used spare to each cell it joins. The long line to the north-east goes to
the driver of a net whose wire passes the groups. Each of the 11 nets that
only gain a load gets a branch from its nearest wire or pin, 1.2 to 26.4 um
from its new loads (``8_metal_route.log``), not from its driver.

Routing and layers
------------------

The touched nets are routed in a scratch session in which every other net
is held as fixed special wiring, on M2 to M4, and their wiring is then laid
into the patched database. Nets that only gain a load keep their wiring and
get a branch from their nearest wire or pin. The clock trunks' non-default
rule asks for twice the spacing; a first build held them at the layer's
spacing only, and the router's check of the spliced database warned of new
wires inside that spacing at two places beside ``clknet_3_1__f_clk``
(design review W3). Each wire of a net with a rule is now also held as an
obstruction grown by the rule's extra spacing (858 clock wires), and the
check warns of none. The router's check of the whole spliced database finds
no violation and no wiring fault.

New wiring (``eco.rpt``): 128 segments on M2, 162 on M3, 88 on M4, and
131 V1, 125 V2 and 176 V3 vias; nothing on M1 or above M4.

The GDS of the 1.4 top against that of 1.3, layer by layer (``make
gds-layers``, the XOR of each layer flattened below the top cell):

=========  ====  ============  ============  =======
GDS layer  Name  Polygons 1.3  Polygons 1.4  XOR um2
=========  ====  ============  ============  =======
20/0       M2    1,145,000     1,145,123     0.3599
21/0       V1    4,805,279     4,805,301     0.0402
25/0       V2    421,898       421,970       0.0408
30/0       M3    807,814       808,186       1.8159
35/0       V3    163,480       163,646       0.0795
40/0       M4    341,322       341,572       4.9479
=========  ====  ============  ============  =======

The other 37 layers, M1, V4 to V6, M5 to M7, the cell layers and the labels
among them, are the same. A 1.4 part therefore needs new masks for M2, M3,
M4, V1, V2 and V3 only. The partition's cell ``fdc_rx`` in the two top GDS
files is the same on all 43 layers, and the partition's own GDS is the 1.3
file (``build/fdc_rx/final/fdc_rx.gds``), which the 1.4 sign-off reads.

Paths through the change
------------------------

Setup at SS and hold at FF to the two rewired inputs, on the 1.3 top and
on the 1.4 top (``make metal-paths``, the flow's constraints and extracted
parasitics, func mode with scan_en free):

============================  =====================  =====================
Input, check                  1.3                    1.4
============================  =====================  =====================
commit_pending D, setup SS    +328.6 ps              +245.2 ps
axi_bresp[1] D, setup SS      +525.4 ps              +184.3 ps
commit_pending D, hold FF     +28.3 ps               +16.0 ps
axi_bresp[1] D, hold FF       +32.1 ps               +27.0 ps
============================  =====================  =====================

The worst setup path of 1.4 runs from axi_awaddr[2] (940 ps input budget)
through the base's write decode (``_13303_``, ``_13304_``, ``_17966_``,
``_17967_``) and four spares (``spare_04_nand2_1``, ``spare_15_nand2_0``,
``spare_03_nand2_1``, ``spare_03_xnor2``) to bresp[1]; the 78 ps of the
spares, 74 ps of them ``spare_15_nand2_0``, a NAND2x1 driving 10.5 fF, leave
184.3 ps. In 1.3 the worst path to PENDING ran the same decode to
``_17967_`` and a hold buffer. The worst hold path of 1.4 runs from
axi_awaddr[11] through ``_12519_``, ``_12524_`` and three spares of group 04
to PENDING, 16.0 ps with the 8 ps hold uncertainty, where 1.3's shortest
path came from ``commit_done`` through ``_17967_`` and the hold buffer
(28.3 ps). No new path needed a spare hold buffer. The flow's own step
reports the same figures for the paths through the spares.

Sign-off of the 1.4 top
-----------------------

``signoff run signoff/fdc_top_eco.toml --record`` (after ``signoff run
signoff/fdc_rx.toml``, whose run the top's levels and power checks read):
**SIGNOFF PASS**, 30 passed, antenna, rebuilt, faults and record not
applicable (record wrote the figures). The frozen table, as printed::

    PASS  frozen       16 of 16 items passed, 79 s
        pass base_layers: 0 changes
        pass ports: 0 changes        pass pins: 0 changes
        pass pin_order: 0 changes    pass outline: 0 changes
        pass clock_tree: 0 changes
        pass layer/M5 ... layer/M9: 0 changes
        pass layer/V4 ... layer/V8: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

The sign-off counts 38 nets rerouted where the flow counts 41; the flow
also counts the nets that only gained a branch.

=========================  ===================  ===================
Sign-off figure            1.3 top              1.4 top
=========================  ===================  ===================
Setup, SS                  +34.1 ps             +34.1 ps
Hold, FF                   +2.7 ps              +4.9 ps
Power                      195.51 mW            195.51 mW
IR drop, VDD / VSS         0.845% / 1.000%      0.845% / 1.000%
Synthesized cells          10,189               10,318
Wire length                204,579 um           204,862 um
Cell area                  2,287.1 um2          2,287.1 um2
=========================  ===================  ===================

The worst hold path of the 1.3 top, +2.7 ps in shift mode at FF, ran from
the input axi_wdata[1] to ``u_cfg.staged_offset[137]``. The change loads
that input's net with a new branch, which slows it, and the worst hold path
of the 1.4 top is another in the same family, axi_wdata[7] to
``u_cfg.staged_offset[191]``, at +4.9 ps. The patched netlist has 129 more
synthesized cells than the 1.3 netlist, because synthesis maps the new
next-state logic afresh; the equiv check proves the final 1.4 netlist
equal to it at every register.

The project's checks on the 1.4 top (``make checks``, which now judges the
levels that ship): the floorplan and scan check finds the three moved
pairs reading 8'h04 from the patched RTL, 18 of the 336 top spares used and
1,854 of the chip's 1,872 free, none of the partitions' spares used, and no
base gate freed; the scan shift simulation shifts every chain with the
lengths of 1.3; flat timing, clock budgets and cell mix give the figures of
1.3 (the release record has them). ``make revision-timing
REVISION_LEVEL_DIR=build/metal/fdc_top`` times every revision bit's read arc
(record ``revision-timing``).

Tests
-----

The three withdraw runs fail on the 1.3 RTL and pass on the patched RTL
(``make bench-negative``, record ``tb-1.4``):

=======================  =========  ===========  ===================  =============
Run                      1.4 RTL    1.3 RTL      ignores block start  ignores copy
=======================  =========  ===========  ===================  =============
``withdraw_edge``        pass       fail         fail                 fail
``withdraw_core_reset``  pass       fail         fail                 fail
``withdraw_cfg_reset``   pass       fail         fail                 fail
=======================  =========  ===========  ===================  =============

The sign-off bench of the 1.4 top runs them on the patched copy, and its
gatesim runs the bench on the final 1.4 netlist.

The top's setup slack from 1.2 to 1.3
-------------------------------------

The 1.4 top keeps the +34.1 ps of setup slack at SS that the 1.3 top has,
where the 1.2 top had +80.7 ps and the flow's own report of the 1.3 layout
gave +88.9 ps. The record ``top-slack-1.3`` gives the cause from the
reports of both releases. The worst path is the same in both, from the
input rsp_valid through the response pointer's increment enable (a chain of
twelve AND2 gates in the synthesized netlist) to ``u_rsp.pointer``. Of the
46.6 ps lost, 32.9 ps is the data path, which the timing repair at
placement rebuilt into 14 cells in the 1.3 layout against 9 in the 1.1
layout, and 11.1 ps is the input budget's reference pin, 13 ps later on the
new clock tree. The +88.9 ps was the final stage's first path group
(cfg_clk, a scan_en path that sign-off does not time in functional mode);
its clk group gave +52.4 ps, and the rest of the gap is the reference pin,
which the final stage picks before extraction. The change of 1.4 does not
touch that path.

What was run and what was not
-----------------------------

Run: ``make eco-metal`` from the 1.3 databases (52 s once the patched
netlist exists), the sign-off of the 1.4 top, ``make metal-paths``, ``make
gds-layers``, ``make pictures`` for the used-spares picture, and the
release run (``release-1.4.rst``). Not run: the metal-only mode on the
partition; the flow's hold mending with spare buffers and the tie-off of
freed gates on a real change, since this one needed neither (both ran on
trial settings while the flow was written); a block start between an
accepted withdraw and the clearing edge of a cfg reset (design review W1).
The tie-high cell's count as an added cell was seen in a trial of the flow
and then probed on the 1.4 top: a net on ``spare_00_tiehi``'s output alone,
with no load and no wire, made ``signoff run ... --only frozen`` report
``cells_added=1``.
