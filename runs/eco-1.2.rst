eco-1.2: the core-reset fix as a functional ECO
================================================

Release 1.1 lost a response word in one case of a core reset: after a load
at *L* = *e0* - 1 the words accepted at *e0* - 2 and *e0* - 1 reach one bank
at *e0* and *e0* + 1, the bank is read at *e0* + 1 and *e0* + 3, and the
queue was cleared at *e0* + 3 with the second word still in it. Release 1.2
takes each bank queue's reset from the rw_ready register, one edge later,
and the ID register reads 32'h4644_4302 (specification, section Release 1.2
ECO). The change is made on the signed-off 1.1 databases, which make still
rebuilds from the frozen sources.

What changed
------------

Both netlists were simulated on 4,096 random values at every register,
port and SRAM output, a third of them mostly 0 and a third mostly 1 so that
wide decodes are hit. Of 3,104 inputs of the partition's registers, SRAMs
and clock gates, 16 changed: head, tail and occupancy[1:0] of the four bank
queues. Of the top's 6,785, two changed: axi_rdata[1:0].

=====================  ============  ============
Figure                 fdc_rx        fdc_top
=====================  ============  ============
Changed inputs         16            2
Cells added            31            3
Cells removed          23            0
Cells moved            0             0
Cells resized          0             0
Nets rerouted          116           7
=====================  ============  ============

The counts are the sign-off frozen check's, from the release 1.2 run. In
the partition the patch is 16 gates, one for each changed input, on nets that the
database already had: the new queue logic differs from the old in its last
gate alone, and everything before it was found in the database by its
values and reused. Repair then added eight buffers for slew on the nets that
gained loads (the rw_ready net gained twelve) and seven buffers and
inverters for setup on one occupancy path, which the new gates' estimated
wires put 27 ps short before routing. The 23 removed gates are the old last gates and the
inverters and buffers that drove only them. At the top the read data of the
ID register is mended by one gate on each register input's present net:
bit 0 by an AND with the inverted ID-read term, bit 1 by an OR with it. The
partition's LEF is byte for byte that of 1.1.

How the patch was reached
-------------------------

Six layouts of the partition and two patches of the top decided it
(``runs.rst``, rows ``eco-*``).

1. **The whole cone copied** (``eco-rx-cone``). The 62 gates of the 16
   changed cones were copied from the new netlist, 16 matched gates of the
   database by structure, and 46 were placed at the mean of every pin on
   their nets. Setup failed by 627 ps at SS, TNS -2,134.9 ps: a chain of two
   full adders (FAx1) from the rw_addr port to occupancy[1] drove 7.8 and
   9.2 fF, where the database's own chain drove 1.5 and 1.1 fF. The mean of
   all pins put the gates near the far ends of the queue's wide nets.
2. **Anchored places and repair** (``eco-rx-hold``). Each gate went to the
   mean of its input drivers and output loads, and repair ran with the
   start cells dont_touch. Setup improved to -78 ps, but hold repair at the
   flow's 10 ps margin padded 887 scan hops that the change does not touch,
   since 1.1 meets hold at FF by 5.7 ps.
3. **Nets reused by value** (``eco-rx-reuse``). A gate of the new cone whose
   value the database already computes is taken from there: 33 nets
   were found and 16 gates were left to add. Hold repair at a margin of 0
   still padded 41 hops that met narrowly.
4. **Hold margin just under 0** (``eco-rx-margin``). No hold buffer, 25
   cells added, TNS 0 at both corners. Flat timing gave +20.5 ps at SS,
   down from +29.6 at 1.1: a new gate on the rw_ready net had been pulled
   towards that net's driver, and the full adder feeding it drove 4.1 fF.
5. **No anchors from nets of more than eight pins** (``eco-rx-anchor``).
   Flat setup is +29.5 ps, on the lane path of 1.1. But the frozen check
   failed: repair's own legalizer had moved one start cell (input1503) by
   0.108 um to make room for a buffer, since the start cells were locked
   only for the final legalization.
6. **Kept: start cells locked from the repair on** (``eco-rx``). Frozen
   placement passes with the 23 removed gates excepted by name, and flat
   setup stays at +29.5 ps.

At the top the cone copy with reuse needed 66 gates against the goal of at
most 40, because the new read multiplexer was built differently from the
old one. The one-gate mend that the patch tool tries first found a net of
the database (the read of address 0) that makes each changed input with
one gate: three cells.

Paths
-----

``make eco-paths`` times the moved inputs on both databases:

=============================  ==========  ==========
Worst path to a moved input    1.1         1.2 ECO
=============================  ==========  ==========
fdc_rx setup, SS               +163.7 ps   +96.4 ps
fdc_rx hold, FF                +31.9 ps    +28.2 ps
fdc_top setup, SS              +184.0 ps   +153.1 ps
fdc_top hold, FF               +46.1 ps    +58.3 ps
=============================  ==========  ==========

The level's worst paths did not move (flow reports on extracted
parasitics, before and after): fdc_rx setup +29.5 ps on a lane multiplier
path and hold +5.9 to +6.0 ps, fdc_top setup +66.7 ps from scan_en and hold
+7.1 ps.

Tests
-----

The testbench patch sets the expected ID to 32'h4644_4302 and adds two
directed runs. The top testbench allows twelve runs, all taken, so the top
run follows rsp_load (``+test=rsp_load +then=reset_load_edge``), whose own
part runs as before.

``reset_load_edge`` (top) sends two consecutive words to one bank through a
load, resets the core, and checks each word in the first block after the
reset, at the out beat that the word sets. It first checks that the beat
would differ without the word, so a lost word cannot pass unseen. Each case
prints *e0*, *e1*, *L*, the accept edges and the bank reads that the
schedule puts around the reset. The cases: a load at *e0* - 1 with reads at
*e0* + 1 and *e0* + 3 and a reset of two edges, with the pair's first word
in queue entry 1 and then entry 0; reads at *e0* + 1 alone and at
*e0* + 3 alone; resets of one and of twelve edges; a word at *e0* - 3 ahead
of the pair; a load at *e0* - 2; and a reset of one edge followed by a
second from *e1* + 1 while the queue still holds the word.

``reset_queue`` (partition) sends words to one bank at *p0* - 2 and
*p0* - 1 with reads at *p0* - 1 and *p0* + 1, holds rst_n low for 2, then 1,
then 9 edges, and reads every bank address back in the next block. Its
bank model clears the queue where rw_ready is sampled 0, and it checks that
rw_ready is 0 from *p0* + 2 to *p1* + 1.

On the 1.1 RTL (testbench patch applied, RTL patch not), both runs fail on
their own checks as well as on the ID read:

.. code-block:: text

   reset_load_edge, e0 6185, L 6184, reads at 6186 and 6188:
   ERROR edge 7195: word feb accepted at edge 6184 lost: block 2 bin 235 reads 0a61f981, expected 0fabf98d
   reset_queue:
   ERROR edge 2017: word 78 of bank 1 taken at edge 1549 lost: bin_data feb7071a, expected fe660446

Six of the nine top cases fail there: both main cases, the resets of one
and of twelve edges, the word at *e0* - 3 and the second reset. Reads at
*e0* + 1 alone, at *e0* + 3 alone and the load at *e0* - 2 pass on 1.1 too,
as its rule says. Over seeds 1 to 20 (top) and 1 to 30 (partition) the runs
failed on 1.1 every time and passed on 1.2 every time. The model's new
function ``written_words`` states which accepted words a core reset keeps,
and its self-test passes (11 tests).

The queue mutant of ``fdc_bank.sv`` line 30 (a stray write of one address
bit of an entry), which survived the top testbench at 1.1, is now caught by
reset_load_edge, once the pair's first word sits in entry 1 and the two
addresses differ in bit 2. The mutant of line 29 (the data entry written at
every edge) still survives it: it only shows with three words to one bank
at consecutive edges, since with two the head is written at the edge that
the mutant overwrites it, and the top sends at most two. The partition
testbench (rule_edge) catches it. The partition's control mutants stand at
19 of 20 by the top testbench alone (18 of 20 at 1.1).

What was run
------------

The six partition layouts and the top's patches were run through the ECO
stage and the final stage with the flow's timing on extracted parasitics;
the kept ones also through ``make eco-paths``, the project's checks and the
sign-off command, first with ``--record`` and then in the release run
(``release-1.2.rst``), where all four configurations gave SIGNOFF PASS. The
sign-off of ``eco-rx-margin`` ran in full but for the bench, which then
lacked the testbench patch, and the frozen and slack checks of
``eco-rx-anchor`` were run alone. The failed layouts were judged by the
flow's reports and flat timing, not signed off. The top's cone-copy patch
was not laid out, since its 66 gates exceeded the goal before placement.
The ECO's own scripts are not tested apart from the flow: the sign-off
frozen and equiv checks and the project's equivalence check judge what they
produce.
