spares-1.3: spare cells and the revision field
==============================================

Release 1.3 builds both levels anew from sources that hold the 1.2 function,
with groups of spare cells at both levels and the ID's revision byte on tie
pairs (specification, section Release 1.3). This record gives the counts,
where the groups sit, the layouts that decided the stage, and the figures
against release 1.2. The figures are from the build of commit ``6d55cd3``
under ``build/`` (``make views``, then ``make checks``, ``make
revision-paths`` and ``signoff run ... --record`` on each level); the
release run of the same sources is ``release-1.3.rst``.

Counts
------

==============================  ========================  ========================
Figure (final layout)           fdc_rx                    fdc_top
==============================  ========================  ========================
Groups, all complete            24                        21
Spare cells                     384                       336
Share of standard cells         2.16% (of 17,806)         2.17% (of 15,480)
Spare cell area                 51.1 um2                  44.7 um2
Register to group, Manhattan    max 23.6, mean 8.4 um     max 25.5, mean 9.2 um
clk register to a clk flop      as to a group             max 26.0, mean 9.6 um
cfg_clk register to its flop    no cfg_clk                max 23.4, mean 7.6 um
Least gap to an SRAM            4.016 um                  4.038 um
Spare flops                     48 on clk                 21 on clk, 21 on cfg_clk
==============================  ========================  ========================

The counts and distances are the floorplan and scan check's on the final
DEFs (``make checks``); the placed DEFs give the same groups, since the
spares are fixed from global placement on. The whole chip holds
4 x 384 + 336 = 1,872 spare cells. The revision field reads 8'h03: bits 0
and 1 on their tie-high cells, bits 2 to 7 on their tie-low cells, each pair
abutting in one row and 0.16 to 1.73 um (Manhattan) from the gate that reads
its bit (``make revision-paths``).

Where the groups sit
--------------------

.. image:: fdc_rx_spares.png

The partition: spare groups in red, the registers of the bank queues and
the lane control in blue, other cells grey, the four response SRAMs green
(``make build/fdc_rx/final/fdc_rx_spares.png``). Ten groups were centred on
the blue registers, fourteen on all placed cells.

.. image:: fdc_top_spares.png

The top's band (``make build/fdc_top/final/fdc_top_spares.png``): groups in
red, revision pairs in yellow, the crossbar control, AXI registers, response
pointer and store write control in blue, the store SRAMs and the edges of
the partitions green. Eight groups were centred on the blue registers and
thirteen on all placed cells; the coverage rounds moved three data-flow
groups, in four moves, to registers that lay more than 24 um from every
group, and kept the placement of the fifth round (25.4 um at most on the
group centres of global placement); two groups stand at the west end of the
band beside the first store SRAM.

Layouts that decided the stage
------------------------------

Six layouts decided it (``runs.rst``, rows ``spares-*``).

1. **4 um clear of every macro** (``spares-top-clear``). The top's stage
   stopped with "no site for spare group 0": the band's register strips are
   10.09 um tall between the partitions and the store SRAM row, and 4 um on
   either side left no two free rows. The clearance is meant for the SRAM pin
   edges and the pin channels between SRAM pairs, so it now applies to the
   SRAMs alone; the channels around the partitions have no rows.
2. **Spare flops unclocked, pins from the placer** (``spares-rx-pins``). In
   the first partition layouts the stage skipped every input whose type was
   not SIGNAL, so the flops' CLK pins were left open, and the pin placer put
   the partition's pins where the new netlist wanted them, so that its LEF
   differed from 1.1's. After the clock fix, that layout passed every
   sign-off check of the partition but the record (cell area 2,576.5 um2
   against 2,523.8): setup +26.1 ps, hold +7.1 ps, power 29.07 mW. It was
   not kept, because the LEF must stay 1.1's; the pins now come from the
   1.1 final DEF (``flow/pins/fdc_rx.tcl``) and the LEF is byte for byte
   1.1's.
3. **No coverage rounds** (``spares-top-route``). With groups only where
   k-means put them, 95 top registers at the west end of the band lay more
   than 30 um from a group (35.9 um at most), and that top's detailed route
   left 8 violations (two shorts on M5 at the pin edges of two store SRAMs)
   after eight rip-up passes, so extraction refused it. The stage now moves
   the data-flow group whose move costs least to the farthest register, for
   up to eight rounds, and keeps the best placement; groups no longer keep a
   clearance from taps and halos beyond not overlapping them, so a group
   fits at the band's west end.
4. **A stale abstract** (``spares-top-stale``). A top that routed clean and
   passed every project check had been placed on the partition's abstract
   with the placer's pins: the line that added the pin file to the
   partition's placement stamp stood between the pattern rule and its
   recipe, so the top's placement had no rule and was never redone. The rule
   was mended, and a clean build of both levels in a fresh folder showed the
   partition identical and the top changed.
5. **Eight rip-up passes** (``spares-top-pass``). That clean top kept 32
   violations after eight passes (29 to 50 in each), most of them shorts
   and cut-spacing faults of the store SRAMs' write-data nets at the pin
   edges of the channels between SRAM pairs (x = 42.29, 66.19 and 90.10 um),
   and some in a crowded spot of the band's south strip. Letting wires off
   the tracks changed nothing. Routed first, every signal net on a store
   SRAM pin gives way last, and the same database routed to 0 violations
   on its sixth pass (48, 45, 23, 24, 23, 4, 0 left after the first call
   and each pass).
6. **The kept layouts** (``spares-rx``, ``spares-top``): both levels routed
   clean, and every check passed.

Against release 1.2
-------------------

============================  ======================  ======================
Figure                        1.2 (ECO'd levels)      1.3
============================  ======================  ======================
fdc_rx setup at SS            +34.0 ps                +24.3 ps
fdc_rx hold at FF             +5.7 ps                 +3.7 ps
fdc_top setup at SS           +80.7 ps                +34.1 ps
fdc_top hold at FF            +6.5 ps                 +2.7 ps
Flat setup at SS              +29.5 ps                +19.7 ps
Flat hold at FF               +6.0 ps                 +7.2 ps
Flat skew SS / FF             33.0 / 33.4 ps          37.2 / 32.3 ps
Insertion clk / cfg_clk       417.9 / 422.9 ps        428.1 / 436.8 ps
Partition clock pins          198.2 to 200.4 ps       195.2 to 195.8 ps
Partition SRAM clock pins     +10.4 SS, +5.9 FF ps    +9.2 SS, +4.9 FF ps
Skew in a partition SS / FF   12.0 / 10.3 ps          13.8 / 9.6 ps
Hold buffers (cell area)      2.6% / 3.6%             2.3% / 3.5%
SLVT cells                    14.9% / 0.3%            11.5% / 1.1%
Partition utilization         54.4%                   54.8% (floorplan check)
fdc_rx power                  28.9 mW                 29.0 mW
fdc_top power                 195.0 mW                195.5 mW
IR drop fdc_rx / fdc_top      0.44% / 1.00%           0.35% / 1.00%
fdc_rx cell area              2,524.8 um2             2,582.7 um2
Synthesized cells             15,314 / 10,206         15,314 / 10,222
============================  ======================  ======================

Setup, hold, power, IR drop and cell area are sign-off's; the flat, clock,
hold-buffer and SLVT figures are the project's checks. The hold-buffer and
SLVT shares leave the unused spares out. The partition's setup slack fell by
about 10 ps, with a new placement and tree around 24 fixed groups. The
top's worst hold, +2.7 ps at FF, is an input path in shift mode (axi_wdata[1]
to a staging register); its worst in functional mode is +8.7 ps. Every figure
is inside its target.

What was run and what was not
-----------------------------

Run: ``make views`` from RTL, ``make checks`` (every check passed, among them
the floorplan and scan check with its spare and revision items on the
placed and final DEFs, the scan shift on both routed netlists, the
four-state check on the 1.3 RTL, flat timing, clock budgets, cell mix and
the equivalence of the final partition with the RTL: EQUIVALENT),
``make revision-paths``, the negative tests (64 passed), and sign-off of
both levels with ``--record``. The spare flops are in the final netlists
that sign-off's equiv, rtl and structure checks read, and those passed.

Not run: no metal-only change was made on this base, so no spare has been
used, and the timing of a tie-low bit's released arc was not run on a copy
with its pair swapped; the read gates' outputs have 156.1 to 382.1 ps of
setup slack at SS.
