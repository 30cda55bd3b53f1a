==========================
Gyongyos-FDC design review
==========================

The architecture plan was reviewed before design work, against the
requirements, by working concrete cases through it. A second review of the
revised plan found four more cases (S1 to S4), and tests and the power report
of the first signed-off layout found M17 to M20. The core-reset rule of
release 1.2 and its ECO plan were reviewed in the same way (E1 to E8, at the
end), and writing its tests found E9 and E10. The spare cells and revision
field of release 1.3 were reviewed in the same way, with the placed layouts
(T1 to T15), and the withdraw rule and metal-only ECO of release 1.4 with the
routed ECO database (W1 to W6). The 1.2 GHz grade of release 1.5 was reviewed
with the first layouts built at 833 ps (G1 to G9), the phase correction
of release 1.6 with its first RTL (P1 to P7), and two faults of release 1.6
and a gap in the 1.6.1 testbench (Q1 to Q3, at the end). Every fix below
is in the specification and the interface description, or, where a row says
so, in the testbench patch, the flow, the checks or the make rules; the rows
of 1.3, 1.5 and 1.6 that stay open say so.

Bench runs are named by their testbench run names, model tests by their
function in the model's self-test, and runs by the project's own scripts or
the sign-off check that covers them.


Serious findings
================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The PDK's model of the response SRAM ORs each write into an array that
       starts at X, so a word written 0x0F0 and then 0x00F reads 0x0FF, and
       its output is lost on the write cycle after a read.
     - serious
     - Own simulation models of both macros with plain overwrite, given to
       sign-off. The lane registers the word read at the even slot.
     - rsp_timing
   * - R2
     - rsp_ready, counted as 420 ps of insertion plus clock to output, misses
       a 443 ps window by 47 ps.
     - serious
     - None, because port budgets are counted from the mean clock arrival of
       the port registers, which sit at their pins on the ordinary tree.
     - flat timing at SS and FF to rsp_ready, out_data and from spec_data,
       sign-off clocks check (port register spread)
   * - R3
     - With a two-stage reset pipe, beat 0 sent in the first cycle after
       rst_n rises is dropped, beat 1 is stored as beat 0 and every later bin
       is wrong.
     - serious
     - spec\_ passes through as many registers as the reset pipe, and a beat
       is accepted when rst_n is sampled 1 at the same edge.
     - core_reset, core_reset_late
   * - R4
     - The cfg_clk toggle register never leaves X, so cfg_phase and every
       axi\_ output stay unknown in a four-state run.
     - serious
     - The toggle is loaded with 0 at the release edge of the core reset, and
       rst_n is released first at power-up.
     - four-state simulation, core_reset
   * - R5
     - A response pointer in the cfg domain is held at 0 by a cfg reset while
       rsp_ready stays high, so every word lands in word 0.
     - serious
     - One pointer on clk in the response router, cleared only by the core
       reset and loaded over AXI with priority over a handshake in the same
       cycle. The words lost at a core reset are stated.
     - cfg_reset, core_reset
   * - R6
     - Partition flops at 180 to 230 ps and a response SRAM clocked 40 ps
       early put sinks at 140 to 230 ps, 90 ps against the 80 ps limit.
     - serious
     - No clock advance inside fdc_rx, with hold repaired by one or two
       buffers an input. The store SRAM clock pins may be up to 30 ps early.
     - skew script, flat timing (FF hold into the SRAMs), hold-buffer area
   * - R7
     - The band between the north and south partitions is wider than a 12 um
       channel.
     - serious
     - None as a change of floorplan, because the band is the top's placement
       region and carries all east-west top wiring. The band is about 54 um,
       derived from the SRAM row and its register strips, and the real
       channels are held to 12 um (9.5 to 9.9 um).
     - channel widths (floorplan check), global route of the top (runs
       top-first-route and top-band)
   * - S1
     - A block start that falls between a COMMIT and the next LINK writes
       copies a set that mixes two configurations, and software cannot tell
       which one was used.
     - serious
     - Writes to LINK registers and to COMMIT get SLVERR and change nothing
       while PENDING reads 1.
     - commit_edge, axi_map
   * - S2
     - An RSP_ADDR write during a core reset returns OKAY, but the router is
       in reset and the load is lost, so the next words go to address 0.
     - serious
     - The write response is held back until the router has loaded the
       pointer after the reset.
     - core_reset_late
   * - S3
     - The top IR analysis loads only the top's own cells and SRAMs, although
       the top's M7 straps feed all four partitions, so it understates the
       drop.
     - serious
     - Each partition instance is loaded with its full power, its four 4 mW
       SRAMs plus its logic power from the sustained workload.
     - top IR run (sign-off ir of fdc_top, run top-ir)
   * - S4
     - The lane needs the current-slot bit of link (*r*, *t*) to pick S_cur,
       but no partition port carries it, so a snapshot can never be advanced.
     - serious
     - The xb_cur port carries the bit with each lane beat, through the same
       stages as the weight.
     - snapshot


Minor findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1
     - The double-buffer margin was given as zero, for the wrong reason.
     - minor
     - The margin is one cycle, shown with *d* = 252 on link (1, 1).
     - offsets, test_double_buffer_margin
   * - M2
     - A snapshot rewrite spans about eight blocks, so a block can mix old and
       new words under one weight.
     - minor
     - Current-slot bit per link, flipped by COMMIT with *w* = 0.
     - snapshot
   * - M3
     - Full-scale inputs overflow a 27-bit sum and wrap at 16 bits.
     - minor
     - 28-bit accumulator, with rounding and saturation fixed in the
       specification.
     - full_scale, test_full_scale
   * - M4
     - A COMMIT flag on the core side is cleared wrongly by a cfg reset, and a
       copy in the first read cycle leaves slots 0 and 1 on old offsets.
     - minor
     - PENDING lives in the cfg domain, and the copy is made at the block
       start, before the first read address.
     - commit_edge, cfg_reset
   * - M5
     - The outcome of a response write was stated at the SRAM and not at the
       port.
     - minor
     - The outcome is stated from the rsp\_ handshake edge, also for words in
       flight at a core reset.
     - rsp_timing, core_reset
   * - M6
     - Setup and hold were each planned at one corner.
     - minor
     - Both are checked at SS and FF.
     - flat timing, sign-off timing
   * - M7
     - With scan_en held at 1, the flow's timer passes no edge through the root
       gate, so shift paths get no hold repair.
     - minor
     - The flow's constraints leave scan_en free, and sign-off holds it by case
       analysis.
     - sign-off timing in shift mode, scan shift simulation
   * - M8
     - cfg_phase taken near the root is far from the mean arrival of the port
       registers.
     - minor
     - cfg_phase is driven by its own register on the ordinary tree.
     - sign-off clocks check (port register spread)
   * - M9
     - The four-cycle bound had no starting edge.
     - minor
     - It is counted from the SRAM read edge E0 to the lane register E3.
     - workload, flat timing
   * - M10
     - A partition outline sized from the synthesized area misses 54% after
       taps and buffering.
     - minor
     - The outline is sized from the placed area. The partition's height is
       then set by its SRAM stack, which needs more than the cells.
     - utilization
   * - M11
     - cfg_clk insertion had no budget against clk.
     - minor
     - cfg_clk flops are within 30 ps of the clk flops.
     - skew script
   * - M12
     - rw_ready, the partition's rst_n and cfg_phase had no port budget.
     - minor
     - They are given in the budgets of the specification and the
       integration notes.
     - sign-off constraint check
   * - M13
     - M7 straps were planned only over the partitions.
     - minor
     - M7 straps run over the whole die, band included.
     - top IR run
   * - M14
     - SRAM clock to data was quoted at the typical corner.
     - minor
     - 240 ps with the 10% derate and 50 ps setup are used.
     - flat timing (E0 to E1 at SS)
   * - M15
     - An odd bin offset alternates the sign of the shifted signal from block
       to block under a 128-sample hop.
     - minor
     - None in hardware, because the required formula shifts bins only. The
       specification states the property. From release 1.6 each link has a
       phase correction bit *e*, with which its contribution follows a
       continuous shift (specification, section Phase correction, and P1 to
       P7 below).
     - test_odd_offset_sign
   * - M16
     - 512 x 941 ps was given as 481.9 ns instead of 481.8 ns.
     - minor
     - Corrected.
     - none
   * - M17
     - The response banks queue two words each, and no rule bounded the words
       to one bank. Four words to one bank at consecutive edges, with reads at
       the second and fourth, overwrite a queued word.
     - minor
     - The partition ports allow at most *k* + 1 words to one bank in any
       2 *k* consecutive edges, and the bank asserts that no word reaches a
       full queue.
     - rule_edge and rule_break (partition testbench), bank property check
       (run bank-rule)
   * - M18
     - Two mutants of the bank's write queue survived the top testbench, and
       the reason given for it rested on a check outside the project.
     - minor
     - The partition testbench sends words at the rule's limit and catches
       both. The top sends two words to one bank at consecutive edges only
       after a response-address load. The bank property check proves the
       data mutant invisible under that traffic, and the address-bit mutant
       shows there, so the top testbench now times such a load against the
       reads of every bank.
     - rule_edge, load_pair, bank property check (run bank-rule)
   * - M19
     - The scan_en paths are timed with two clk cycles, so the edge between a
       scan_en change and the second edge after it is not timed, but no test
       held a capture to that rule.
     - minor
     - The scan shift check captures once with clk held low for one period
       after each scan_en change, and fails at any clk edge that sees a new
       scan_en less than two periods after the edge before it.
     - scan shift check, test_short_scan_en_lead_fails
   * - M20
     - The store SRAMs were clocked at every edge, and their views charge the
       clock energy whether a port is enabled or not. This was 94 mW of the
       top's own 105 mW.
     - minor
     - Each store SRAM port is clocked through a clock gate enabled by the
       port's enable.
     - sign-off power (run top-power)
   * - M21
     - The response SRAMs were clocked at every edge, enabled in 33% of the
       workload's cycles, and their views charge the clock energy whatever
       the enables do: 11.5 mW of the partition's 20.6 mW of instances.
     - minor
     - Each response SRAM is clocked through a clock gate enabled when the
       bank reads or writes.
     - sign-off power (run rx-power)
   * - M22
     - A gate in front of an SRAM clock pin moves that pin against the
       flops, and a gated branch chosen on placement estimates came out up
       to 13 ps before the earliest flop after routing, against the rule of
       no advance inside the partition.
     - major
     - Each gate gets a branch of its own, chosen on arrivals that include
       the gate, and a post-route stage swaps the threshold voltage of the
       branch's cells on extracted wires. The stage fails if a pin is still
       early.
     - post-route stage report, clock budget check (run rx-power)


Release 1.2 review
==================

The new core-reset rule and the ECO plan were read against the
requirements, and these cases were worked edge by edge on the patched RTL:
resets of one and of several edges, a second reset while the queues still
write, loads at *L* = *e0* - 1, at *e0* and inside the reset, the first word
after the reset, the four-state check, and the partition alone at its ports.
The rule held at the top in every case. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E1
     - The patch changes the ID register but not the testbench's expected
       value, so every testbench run on the patched RTL fails at its first
       ID read (46444302 read, 46444301 expected).
     - major
     - The testbench patch sets the expected ID to 32'h4644_4302.
     - sign-off bench of both ECO configurations
   * - E2
     - No test tells 1.1 from 1.2: words accepted at *e0* - 2 and *e0* - 1
       after a load at *L* = *e0* - 1 reach one bank at *e0* and *e0* + 1,
       the bank is read at *e0* + 1 and *e0* + 3, and 1.1 clears the queue
       at *e0* + 3 with the second word in it. A mutant that puts the old
       reset back would survive.
     - major
     - Directed tests of that case and its neighbours at the top and at the
       partition's ports, run once on the 1.1 RTL, where they fail.
     - reset_load_edge (top), reset_queue (partition)
   * - E3
     - make signoff judged only the 1.1 configurations, and make checks ran
       the four-state, floorplan and equivalence checks on 1.1 alone.
     - major
     - make signoff builds the ECO and judges all four configurations, and
       make checks runs every own check on the ECO'd levels too.
     - make signoff (release 1.2)
   * - E4
     - The specification said the queue's state is unknown until two edges
       after the partition's other registers are reset. It is one edge:
       xb_valid_q is cleared at *e0* + 3 and the queue at *e0* + 4.
     - minor
     - Text corrected, and the reset section says that the queues act four
       edges after rst_n is sampled.
     - four-state check on the patched RTL
   * - E5
     - A word taken at *p0* after words at *p0* - 2 and *p0* - 1, with reads
       at *p0* - 1 and *p0* + 1, is lost although the words ahead of it are
       written by *p0* + 2, as the text then promised.
     - minor
     - The text says that such a word is written only if its bank writes it
       by *p0* + 2.
     - reset_queue (partition)
   * - E6
     - The traffic rule counted every edge outside the partition's reset,
       which leaves out *p0* and *p0* + 1, where rw_ready is 1 and the queue
       takes words. Four words from *p0* - 2 to *p0* + 1 overflow a queue.
     - minor
     - The rule counts every edge at which rw_valid and rw_ready are 1.
     - bank assertion, rule_edge (partition)
   * - E7
     - The note on 1.1 parts was exact at the top only. At the partition's
       ports 1.1 clears from *p0* + 1 and loses a word taken at *p0* + 1,
       and one taken at *p0* - 1 behind two others.
     - minor
     - The note gives both.
     - reset_queue on the 1.1 RTL
   * - E8
     - After a power-up reset of one edge, rsp_ready is unknown at *e1* + 3
       (1.1 and 1.2 alike). The four-state check holds the reset for eight
       edges and does not see it. With both resets low for only two edges
       and cfg_rst_n released four cfg_clk cycles after rst_n, the response
       router can leave its reset before the piped cfg reset has cleared
       load_request, and load the power-up value of load_address into the
       pointer, so the first response words go to that address.
     - major
     - Power-up follows the sequence of the integration notes, section
       Resets and power-up, which holds both resets low for at least 8 clk
       cycles, and the specification cites it.
     - four-state check (eight edges). The pointer case has no test.
   * - E9
     - Found while writing the tests: the interface description said that a
       queue goes on writing until it is cleared, but it also writes its
       oldest word at the first clearing edge (*e0* + 4, *p0* + 2), and the
       mended case rests on that write.
     - minor
     - The text says so at the top and at the partition's ports.
     - reset_load_edge, reset_queue
   * - E10
     - Found while writing the tests: what bin_valid does during a
       partition reset was not stated. The RTL drives no bin from
       *p0* + 1 until the first group after the reset.
     - minor
     - The partition's port section states it.
     - top testbench out beats (core_reset); not checked at the partition's
       ports (open)


Release 1.3 review
==================

The plan was read against the requirements: the section Release 1.3 of the
specification, the ID register and its revision field in the interface
description, the spare cells in the integration notes, the revision wrapper,
the synthesis script, the spare stage and its site choice, and the placed
partition with its spares (the flow was not run for this review; the site
choice was rerun on the top's own dump). These cases were worked: a change of
about ten gates and one flop beside a bank queue (head, tail, occupancy), in
the lane control, at the crossbar's control and in the AXI register block; a
change of every revision bit from 8'h03 to 8'hFC; and the spares' effect on
utilization, cell ceilings, hold buffers, SLVT share, power, IR drop, scan,
the four-state check, equivalence and the sign-off structure check. In the
placed partition the bank-queue and lane-control registers lie within
13.5 um of a group, and the utilization (54.4% at placement, 0.3 points of
it spares), the cell ceilings (the size check counts the synthesized
netlist, which has no spares) and the SLVT share held. The power of 48
clocked spare flops and their leaves was estimated from Liberty at about
0.1 mW, against 1.1 mW of margin. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1
     - The top's spare stage stops with "no site for spare group 0"
       (build/fdc_top/4_spares.log). The band's register strips are 10.09 um
       tall, between the partitions (y 176.58 and 230.36 um) and the SRAM row
       (186.67 to 220.27 um). A 4 um clearance on both sides leaves 2.09 um
       of rows, and a group needs 0.54 um plus 1 um on each side. The gaps
       between SRAM pairs are 7.2 um wide. The site choice, rerun on the same
       dump with 2 um, places all 21 groups and the eight revision pairs.
       With 4 um the pairs were pushed up to 20.1 um from their readers.
     - serious
     - Fixed in the site choice: the 4 um clearance applies to SRAMs only
       (pin channels and pin edges), not to the partitions, whose channels
       have no rows. The specification gives the reason. All 21 groups
       then fit at 4 um.
     - The spare stage of fdc_top (spares-top) and the floorplan check's
       spare items on the placed top. Neither is in CI, which places only
       the partition.
   * - T2
     - No spare flop has a clock. flow/spares.tcl skips every input whose
       signal type is not SIGNAL before it reaches the CLK branch, and the
       kit's LEF gives CLK "USE CLOCK". In build/fdc_rx/4_spares.def,
       5_place.def and final/fdc_rx.def all 48 flops have D, SE and SI on
       their tie nets and CLK on no net, and the final clock report counts
       2,506 flops, the design's alone. A change that uses a spare flop
       would have to add an unbalanced clock branch, and the flops' clock
       inputs float in silicon.
     - serious
     - Fixed in the spare stage: CLOCK inputs are taken too, and CLK goes
       to the chosen clock net. The partition's final clock report counts
       2,554 flops.
     - The floorplan check's "spare flop clocks" item, which reports these
       flops "without a clock". The clock report must count 2,554 flops in
       the partition.
   * - T3
     - At the top, both flops of a group take the clock of the register
       nearest the group. In the 2 um rerun of T1, 9 of the 21 groups are on
       cfg_clk and 12 on clk. A crossbar control register is up to 50.7 um
       (mean 17.0 um) from a group with clk flops, the response pointer
       36.8 um (mean 28.2 um), and an fdc_cfg register 29.3 um from a group
       with cfg_clk flops. A flop on the other clock can't be used. An
       fdc_cfg bit clocked by clk would change twice in each cfg_clk period,
       and an fdc_xbar bit on cfg_clk would hold for two cycles. A new
       fdc_cfg flop also needs cfg_rst_n's piped net, and an fdc_xbar flop
       needs rst_n's, both as a NOR2 before D (the design's resets are
       synchronous).
     - serious
     - Fixed: flop_0 of every group is on clk and flop_1 on the level's
       second register clock, cfg_clk at the top (clk in the partition).
       The floorplan check measures the distance from each top register to
       the nearest spare flop of its own clock (bound 60 um).
     - The floorplan check's distance item by clock, and its test with the
       flop_1 cells moved to clk
   * - T4
     - The distance bound is not enforced, and its metric is not stated.
       checks/floorplan.py sets SPARE_DISTANCE to 1000 um at both levels
       against the specification's 25 um, and measures Manhattan distance.
       On the placed partition the farthest register (xb_bin_q) is 19.8 um
       from a group centre in a straight line and about 27 um Manhattan, so
       the stated bound passes or fails depending on the metric. At the top,
       the 2 um rerun gives 27.2 um Manhattan.
     - minor
     - The specification states Manhattan distance from centre to centre,
       gives the measured figures of both final layouts, and sets the bound
       at 30 um, the check's.
     - The floorplan check's distance item, seen to fail once above the
       bound.
   * - T5
     - The plan's base is for metal-only changes, but no flow can make one.
       The only ECO flow (make eco) copies cones from the patched netlist as
       new cells, makes new TIEHIx1 and TIELOx1 cells for constants, places
       them in gaps, takes the fill out and puts it back, and runs
       repair_design and setup and hold repair, which add buffers. Its
       targets allow 200 and 40 added cells. The plan does not say how a
       change is mapped onto spares, what happens to the inputs of a gate
       that a change leaves without a load, how timing is closed without
       sizing or new cells, or which frozen keys the ECO's sign-off uses.
     - serious
     - Not in release 1.3, whose scope is the base; the metal-only mode
       belongs to the release that first needs it, and the README lists it
       open. That mode maps each new gate and flop onto the nearest free
       spare of the right kind and clock, moves freed inputs onto the
       group's tie nets, reroutes only and repairs nothing, and its sign-off
       keeps the base layers, placement and clock tree frozen with no added
       cells; it is to be proved first on a revision change to 8'h04.
     - Closed by release 1.4: the metal-only mode (``make eco-metal``)
       made the withdraw change on the 1.3 top with 18 spares and no cell
       added, removed, resized or moved. Sign-off of ``fdc_top_eco`` with
       its frozen table, the bench and the floorplan check on its layout
       (run records ``metal-1.4`` and ``release-1.4``).
   * - T6
     - One group does not hold ten gates and a flop. It has nine logic cells
       and two buffers. SDFHx1 has QN alone, so the design puts an INVx1 or
       a NOR2 before each D (start_d3 to start_d4 through INVx1; finish_d2
       through a NOR2x1 with the reset). A new reset state bit next to
       fdc_bank's head or occupancy therefore spends a NOR2 and often an
       inverter, which leaves about seven gates. A change to the 2-bit
       occupancy count needs two XOR terms, and the group has one XOR2.
     - minor
     - An XNOR2x1 joins the mix (16 cells, twelve gates), which leaves
       about ten gates and one flop after a new state bit's reset gate and
       inverter. The counts stay at 24 and 21 groups, 2.2% of each level.
     - The trial ECO of T5 (open).
   * - T7
     - The mix table's reduced forms are swapped. AOI22 with one input tied
       low is a NAND2, and it takes an input on the tie-high cell to make an
       AOI21. OAI22 with one input tied high is a NOR2, and it takes an
       input tied low to make an OAI21.
     - minor
     - Corrected in the specification's mix table.
     - None (a statement of cell functions).
   * - T8
     - Hold can't be repaired with the group's buffers. An LVT BUFx2 or
       BUFx4 delays about 11 or 16 ps at FF (Liberty, 5 ps slew, light
       load). The partition's hold repair placed 1,025 buffers, among them
       326 HB3xp67 and 81 HB4xp67 (RVT, about 26 and 34 ps). A spare flop
       put into a chain by metal adds two shift-mode hops. Its QN also
       inverts the data of the rest of the chain and lengthens it, which the
       scan shift simulation and the chain list must then know.
     - minor
     - No delay cell joins the mix: the specification states that the
       group's two buffers in series give about 27 ps at FF and that more
       takes a second group, and that a spare flop put into a chain adds a
       hop and an inversion that the scan check's chain list must follow.
     - Release 1.4: the flow mends a new path short of hold with the
       nearest free spare buffers by rewiring; the 1.4 change needed none
       (hold through the change +16.0 ps at FF, func mode), so that step ran
       only on trial settings (run record ``metal-1.4``). Sign-off slack of
       ``fdc_top_eco`` in both modes at SS and FF, and the scan shift
       simulation of every chain on the 1.4 top, passed.
   * - T9
     - The reason given for LVT is wrong. The final partition has 6,665 LVT,
       9,147 RVT and 2,230 SLVT cells, and the top (1.2 placement) 4,832 LVT
       and 9,005 RVT. The tree and hold buffers are RVT. Only the flops are
       all LVT.
     - minor
     - The specification gives the reason: the gates match the flops' Vt,
       the faster of the two flavours that the logic mostly uses, since a
       metal-only change can't resize what it lands on.
     - None (a statement in the plan).
   * - T10
     - The timer takes the tie cells as constants and drops the arcs that
       they block (a two-gate trial with TIELOx1 on an AND2 gives "No paths
       found"). With 8'h03, bits 2 to 7 reach the ID read mux on the A2 pins
       of AO221x1 gates (u_cfg, _12789_ and others), so their address-to-
       rdata paths are never timed or repaired. A metal change to 8'hFC makes
       six untimed paths live on cfg_clk.
     - minor
     - Not changed in the constraints. The specification states that the
       released arc runs from the read decode through the same AO221 gates
       as the timed tie-high bits, on cfg_clk at twice clk's period; the
       release record gives the slack of the timed bits. Timing a swapped
       copy stays open, for the first metal-only release.
     - Closed by release 1.4: ``make revision-timing`` times the level as
       built and a copy with every pair swapped, at SS and FF, and fails if a
       bit's read arc is constant in both; all eight arcs are timed on the
       1.3 and the 1.4 top (run record ``revision-timing``).
   * - T11
     - The four-state check can't elaborate 1.3. checks/four_state.sh puts
       only asap7sc7p5t_SEQ_RVT_TT_220101.v ahead of the RTL, and
       TIEHIx1_ASAP7_75t_R and TIELOx1_ASAP7_75t_R are defined in
       asap7sc7p5t_SIMPLE_RVT_TT_201020.v. fdc_revision instantiates them,
       so the run stops and the check fails.
     - serious
     - Fixed: the four-state check reads the kit's SIMPLE models too.
     - Four-state check on the 1.3 RTL, with the ID read after both resets.
   * - T12
     - The revision value is held in four places: REVISION in fdc_cfg.sv,
       ID_VALUE in tb/fdc_ref_pkg.sv, REVISION in checks/floorplan.py and the
       documents. A metal change patches the first two in eco/. The
       floorplan check would still expect 8'h03 on the ECO's layout, as the
       bench did in E1.
     - minor
     - Fixed: the floorplan check reads REVISION from the RTL that the level
       was built from (an option names another RTL folder).
     - Closed by release 1.4: the floorplan check of the 1.4 top reads
       8'h04 from the patched RTL and finds the three moved pairs so.
   * - T13
     - The checkers' view of the spares is not planned. The spare flops are
       registers that neither the RTL nor the synthesized netlist has. The
       project's equivalence check of the placed partition has not been run
       on 1.3 (its last run is of 1.2), and the sign-off configurations
       list no setting or reason for them in equiv, rtl or structure. The
       revision field is in no project equivalence check, since that check
       covers fdc_rx alone.
     - minor
     - The specification says how each check treats the spares, and the
       release record gives the results of the project's equivalence check
       and of the sign-off equiv, rtl and structure checks on both levels
       with their spares.
     - equivalence-rx, equivalence-rx-final, and sign-off equiv, rtl and
       structure of both levels
   * - T14
     - The hierarchy is left out. The four placements share one GDS, so a
       metal change in fdc_rx lands in all four, and no single receiver can
       be changed alone. The chip holds 4 x 360 + 315 spares, while the
       plan counts each level alone. The group list (spares.rpt) stays in
       build/ and is not a hand-off view. The flat names (u_rx0/spare_00_*)
       and their places in the top's frame, R0 or MX, are given nowhere.
     - minor
     - The specification states it. make views writes a spares list for
       each level (flat names, master, group, kind, clock net, place and
       orientation in the level's frame, the top's with every placement of
       the partition), and the integration notes point to it.
     - Closed by release 1.4: the floorplan check counts used and free
       spares per group, per kind, in each of the four placements of the
       partition and over the chip (4 x 384 + 336 cells, 18 used, all at the
       top).
   * - T15
     - checks/cell_mix.py leaves spares out of the hold-buffer and SLVT
       figures for good, even after an ECO wires a spare BUFx2 in as a hold
       buffer. The hold share of an ECO'd layout is then understated.
     - minor
     - Fixed: the cell mix check counts a spare whose output has a load as
       a design cell, and as a hold buffer when it is one.
     - Release 1.4: the cell mix check counts every used spare buffer as a
       hold buffer, and its negative test sees it. The 1.4 change uses no
       spare buffer, so the figure is that of 1.3 (3.5% at the top).


Release 1.4 review
==================

The withdraw rule and the metal-only ECO were read against the requirements:
the sections Withdraw, COMMIT and the block start, Core reset, cfg reset and
Revision field of the interface description, the section Release 1.4 of the
specification, the RTL patch, the new directed tests, the metal-only scripts
and the outputs of one run of them (the gate list and rewiring, the routing
and timing logs, and the routed database ``build/metal/fdc_top/8_route``).
These cases were worked edge by edge on the patched RTL: a withdraw at every
cfg_clk edge from before *S_m* - 1 to after *S_m* + ``T_PEND``, with *S_m* on
a cfg_clk edge and between two, a read of COMMIT at the same edge, a core
reset with *S_m* <= *e0* + 1 and with no block, a cfg reset before and after
*S_m*, and the first access after each reset (*e1*, *e1* + 2 and *f1* +
``T_AXI_ON``). The interface text matched the RTL in each of them, except for
W1. The new runs ``withdraw_edge``, ``withdraw_core_reset`` and
``withdraw_cfg_reset`` pass on the patched RTL and fail on the 1.3 RTL and on
both wrong patches in ``eco/negative/``.

The gate-level change was checked apart from the flow's own proof. The cone
of each changed register input was cut at the registers and ports of the
routed ECO database and proved equal, by SAT on the kit's cell functions, to
the patched RTL's next state of PENDING and of bresp[1], written by hand from
``fdc_cfg.sv``. The same cut of the 1.3 database gives 1.3's equations, and
a version of the equations without the block-start term fails with a withdraw
at *S_m*. With a read of address 0 under way, the inputs of axi_rdata[9:0]
read 10'h304 on the ECO database and 10'h303 on the base, so the three tie
pairs now give 8'h04. The new paths close with no repair: 257.1 ps of setup
slack at SS, on the path that starts at the store's clk register valid_q2 and
reaches bresp[1] on cfg_clk one clk period later through commit_load, and
34.3 ps of hold slack at FF with the 8 ps hold uncertainty. No hold buffer
was used. No spare flop is used, and the rewired pins are functional D
inputs of two scan flops, whose SI and chain order are unchanged. One net
that gained a spare load (commit_done's output) also feeds a chain through a
hold buffer, and the added load only slows that shift path. Every spare gate
lies 3.1 to 19.4 um from its reference point, within the 30 um bound.

The review was made on an earlier run of the metal-only mode (W5), before
its sign-off and the floorplan, cell mix and scan checks had run on an ECO
database. The rows of T5, T8, T10, T12, T14 and T15 give their outcome on
the final 1.4 build. The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - W1
     - The cfg reset section says that a withdraw completing before the
       clearing edge has its effect cleared like any other transfer. A
       COMMIT is pending for block *m*, a withdraw gets OKAY at *h* = *f0*,
       and *S_m* = *f0* + 1. Without the withdraw the clearing edge
       (*f0* + 4) falls after *S_m* and block *m* takes the set. With it,
       PENDING is 0 at *S_m*, so block *m* and the blocks after it read the
       old set, and the reset cannot undo that. bvalid is cleared at the
       clearing edge, so with bready low the master never learns which set
       is active.
     - minor
     - Fixed in the interface description, section cfg reset: an accepted
       withdraw keeps its effect on a block start before the clearing edge,
       its response can be lost like that of any transfer under way, and
       software writes the links and COMMIT again after a cfg reset.
     - ``withdraw_cfg_clear``, which withdraws at *f0* with *S_m* from
       *f0* - 2 to the clearing edge *f0* + 4 (run record ``tb-4305``)
   * - W2
     - The flow's timing step (``flow/metal_timing.tcl``) reports only paths
       through the outputs of used spares, in func mode. It leaves out the
       arc that the revision change releases and the old paths of the 11
       nets that only gained loads. A timing run on the routed ECO database,
       with the flow's extraction and constraints, finds the path from
       axi_araddr through bit 2's read gate (``_12789_`` A1) to axi_rdata[2]
       with 397.5 ps of setup slack at SS and 83.7 ps of hold slack at FF.
       The base has no such path. Old paths through the extended nets lose
       up to 31.3 ps of setup at SS and keep at least 226.8 ps (net8928 to
       the staging registers, 1093.1 to 1061.8 ps, and ``_05628_`` to them,
       242.2 to 226.8 ps). The worst hold path through each of them gets no
       worse at FF, except where it ends at one of the two changed
       registers.
     - minor
     - Not changed in the flow's step, since no path fails. The released
       arcs are timed by ``make revision-timing`` on the 1.4 top (T10), and
       every path of the top, the extended nets' among them, by the sign-off
       slack check.
     - Sign-off slack of ``fdc_top_eco`` in both modes at every corner, and
       ``make revision-timing`` on the 1.4 top (run records
       ``revision-timing`` and ``release-1.4``).
   * - W3
     - The ECO routes signal wires at default spacing beside two clock
       trunk nets that carry the tree's non-default rule (double spacing).
       On M4, ``spare_11_nor2_1_out`` runs beside clknet_2_1_0_clk and
       ``_06416_`` beside clknet_3_1__f_clk, with edges 24 nm apart against
       the rule's 48 nm, over runs of 39 nm. The router's own check of the
       spliced database warns of metal inside a non-default rule's spacing
       at three places, and of none on the base. The splice step counts
       only violations, so it passes. The frozen clock tree keeps its wires
       but not the clearance that the rule gives them.
     - minor
     - Fixed in the scratch route: each wire of a net with a non-default
       rule is also held as an obstruction grown by the rule's extra
       spacing (858 clock wires), so new wires keep the rule's clearance.
       The splice step still stops only on violations and wiring faults.
     - The router's check of the spliced 1.4 database warns of no metal
       inside a rule's spacing (run record ``metal-1.4``).
   * - W4
     - The flow's proof (``flow/metal_patch.py``) takes the revision bits
       as free inputs and compares only the two changed sinks, so nothing
       in the flow proves that the moved tie pairs read 8'h04. The ID's
       value on the layout rests on the sign-off equivalence check and on
       the floorplan check's revision pattern, and neither has run on the
       ECO database.
     - minor
     - Not changed in the flow. The sign-off equiv check proves the final
       1.4 netlist equal to the patched netlist at every register, the
       revision field's read registers among them, and the floorplan check
       reads 8'h04 on the three moved pairs.
     - Sign-off equiv of ``fdc_top_eco`` and the floorplan check of the 1.4
       top (run record ``release-1.4``).
   * - W5
     - The reviewed database ties B1 and B2 of ``spare_11_oai22``, used as
       a NOR2, to group 11's tie-high cell, which thereby gets a new net
       (``spare_11_tie_hi``). The patch script says that nothing may go on
       a tie-high cell, because the sign-off counts the cell as added once
       it gets a connection, against the goal of no added cell. The
       specification's mix table calls the same cell free for a change.
       The script as it now stands writes other patches (17 gates with an
       AOI22 tied low and an XNOR2 in ``metal_patch.tcl``, and 18 gates
       with ``spare_15_nand2_0`` in a fresh run), so the routing, timing,
       DRC and proof results of this review belong to a patch that the
       flow no longer writes.
     - serious
     - Fixed: the specification (section Release 1.4, Spares used) says
       that a metal-only change does not use the tie-high cell and makes a
       constant 1 with a spare inverter, and the flow never connects it.
       The 1.4 top was built again from the final scripts.
     - Sign-off frozen check and goals of ``fdc_top_eco`` (cells added 0),
       the sign-off equiv check and the slack check on that build (run
       record ``release-1.4``).
   * - W6
     - The specification, section Release 1.4, says that the change reads
       three nets that the logic of PENDING and bresp[1] did not read
       before: wdata[1], commit_done and commit_load. PENDING's next state
       already read commit_done in 1.3. At gate level the patch reads 15
       existing nets, which carry among others the block start's terms
       from the store (valid_q2, the beat count and the store's reset) and
       the piped cfg reset.
     - minor
     - Fixed: the specification names wdata[1] and commit_load as new to
       that logic and commit_done as new to bresp[1] alone.
     - None (a statement in the plan).


Release 1.5 review
==================

The 1.2 GHz grade was read against the requirements: the section Release 1.5
of the specification with its stage tables and classes of failing path, the
partition ports, handshakes and resets of the interface description, the port
and clock-latency budgets of the integration notes, the retimed RTL of the
lanes, banks, AXI register block and response router, the constraints with
their two new exceptions, the scan chain order and the sign-off configurations
of both grades. The layouts were those of both levels built at 833 ps from
commit ``b5cff1f``. These cases were worked edge by edge on the RTL: a beat of
an even and of an odd slot from E3 to E9, a beat with xb_valid low between
blocks, the first group after a partition reset, an AXI write whose address
and data valid rise at different edges, a read, a transfer at the first edge
at which each reset lets one through, a cfg reset and a core reset alone, and
a response word accepted at a pointer load. On that build these were run: the
sign-off bench of ``fdc_rx_1200`` and ``fdc_top_1200`` (15 of 15 items each,
512 cycles a block) and their sign-off slack, the four-state check, the
project's flat timing, clock budget, cell mix and floorplan checks of both
levels and the scan shift check of the top, and timing sessions of the routed
levels in OpenSTA and in the layout tool. The mutant, coverage, gate-level,
power and IR checks and the 941 ps configurations were not run for this
review.

Most of the plan held. No port-visible edge moves. Slot 7 at E3 still loads
the serializer at E9, so lane 0's bin stays at E3 + 6, and the lane's new
registers line up with the stage table of release 1.5. The AXI copy taken at
the edge that raises ready equals the ports at the handshake edge, because
valid is sampled at that edge and AXI holds the request until the handshake,
and the router's select gives base + accept as before. The new registers need
no reset. The lane registers carry data only, slot 0 of every group clears the
accumulators through the two start copies, and the AXI copies load at every
cfg_clk edge, the edge that raises ready included. Hold at FF on the new short
paths is at least 19.6 ps in the partition (samples_d2 into the recoded
digits) and 33.3 ps at the top, where each AXI input reaches its request
register through hold buffers. Hold buffers take 2.3% and 4.1% of cell area.
At 1,666 ps the cfg_clk paths keep at least 199.6 ps (the store's beat counter
into bvalid, one clk period), and the AXI input paths 454.2 ps. Across the
boundary the flat design keeps at least 126.4 ps of setup at SS (a partition's
scan_out to the top's port), 189.3 ps on a functional path (rw_ready into
rsp_ready), and 20.4 ps of hold at FF. The worst xb\_ crossing, from
``u_xbar.xb_bin[13]`` into ``u_rx0``, spends 310 ps from the top register's
clock pin to the partition pin, within the top's 333.2 ps share, and 171 ps
inside the partition. The chains start and end beside their ports (692 to 693
flops a chain in the partition, 828 to 829 at the top), and the scan shift
check passes on the new top. The response SRAMs' clock gates have 285.4 ps of
setup on their enables at SS, and the SRAM clock pins come 8.0 ps after the
partition's earliest flop.

The partition's power at 941 ps, 29.78 mW on an earlier candidate of this
layout against the 30.0 mW goal, leaves 0.22 mW. A small margin on a goal that
is met is not a fault. The sign-off power check of ``fdc_rx`` judges it at 941
ps and that of ``fdc_rx_1200`` at 833 ps on every layout, from the workload
run and the SRAMs' typical-only views, so both figures are estimates. The 833
ps grade is closer. The same activity scaled by 941 / 833 gives about 33.65 mW
against 33.8 mW, because that goal was rounded down. G6 shows flops that cost
more than the margin and serve no function. The two mutant survivors have the
reasons given, but neither can be caught by a test that keeps to the
partition's port rules (G6 and G7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1
     - A stage added to any retimed path moves an edge that a port shows: lane
       0's bin from E3 + 6 to E3 + 7 (``T_RX``), the bank read edge and so the
       block that a response word reaches, or an AXI response edge. The locked
       testbenches check these edges in every run, and both grades share one
       netlist, so both grades fail.
     - serious
     - Every fix is a retiming within the existing stages (specification,
       section Release 1.5). The RTL was traced against the stage tables, as
       above.
     - The locked testbenches in the sign-off bench of ``fdc_rx`` and
       ``fdc_top`` at 941 ps and of ``fdc_rx_1200`` and ``fdc_top_1200`` at
       833 ps. At 833 ps on the retimed RTL, 15 of 15 items pass in each, with
       512 cycles a block.
   * - G2
     - A class of failing path hidden behind the 20 worst endpoints gets no
       retiming. The top's worst path at 941 ps, rsp_valid into the response
       pointer (+88.9 ps), falls to about -20 ps at 833 ps and was not among
       the 20 worst, which were all AXI port paths.
     - major
     - The classes were taken from the full list of failing endpoints at 833
       ps on the base-4305 layout, 258 in the partition and 41 at the top
       (specification, section Release 1.5, classes table).
     - Sign-off slack at 833 ps over every endpoint: ``fdc_rx_1200`` +14.6 ps
       setup and +5.4 ps hold, ``fdc_top_1200`` +51.7 ps (rsp_valid into the
       pointer) and +8.1 ps. The flat timing check at 833 ps, +11.5 ps at SS
       and +7.2 ps of hold at FF (G9 for 941 ps).
   * - G3
     - The layout flow leaves scan_en free, and its two-cycle exception named
       only clk as capturing clock. scan_en into the scan enables of the
       cfg_clk registers was therefore timed in one clk cycle, about -19 ps at
       833 ps from the 1.3 figures, a false failure that drives repair.
     - major
     - Multicycles from scan_en to cfg_clk, counted on clk, the launching
       clock (``constraints/fdc_top.sdc``). Their reason holds, since a test
       keeps scan_en stable for two clk periods before a capture edge, and
       every cfg_clk edge is a clk edge. Sign-off holds scan_en by case
       analysis and needs no exception. G4 gives how another timer reads these
       lines.
     - The layout tool's timing of the routed top at SS: scan_en into the
       cfg_clk scan enables +465.1 ps of setup against two clk cycles and
       +101.9 ps of hold. The scan shift check's assertion that a clk edge
       that sees a new scan_en comes at least two periods after the edge
       before it (25 of 25 on the new top).
   * - G4
     - OpenSTA, the timer of OpenROAD and of the project's own timing checks,
       reads the two ``-start`` multicycles to cfg_clk otherwise than the
       layout tool. On the routed top at 833 ps it times setup from the clk
       edge at 833 ps to the cfg_clk edge at 3,332 ps, three clk cycles, and
       hold against a cfg_clk edge at 833 ps, one clk cycle after the launch.
       The 575 scan enables of the cfg_clk registers then fail hold by 437 to
       732 ps at SS (783 ps at FF). The layout tool times the same lines to
       2,499 ps and to the launch edge, as meant. On OpenROAD the flow would
       pad some 730 ps of false hold into the scan_en tree and allow three
       cycles of setup against the test's two.
     - major
     - Fixed. The two multicycles are replaced by ``set_max_delay`` of two
       clk periods and ``set_min_delay 0`` from scan_en to cfg_clk, with the
       same reason. Both timers read these alike. On the routed top of the
       review they gave +464.4 ps (OpenSTA) and +465.1 ps (layout tool) of
       setup, and +100.7 ps and +101.9 ps of hold.
     - Timing sessions of the routed top with the flow's constraints (no
       sign-off mode) in OpenSTA and in the layout tool, on the scan_en paths
       to cfg_clk.
   * - G5
     - The partition's registers and SRAM clock pins come 232.6 to 242.4 ps
       after its clk pin at SS, against the window of 180 to 230 ps in the
       integration notes (section Clock latency), which the clock budget check
       holds. The retiming adds 264 flops (2,818 sinks), and the tree comes 14
       to 18 ps later than the 214.5 to 228.3 ps of 1.3. The check fails on
       this item alone (42 of 43 passed), so ``make checks``, and with it
       ``make signoff``, fails. The partition's clk pins (203.0 to 204.3 ps)
       and the flat insertion (446.7 ps) hold.
     - major
     - Fixed with G6, and the window is kept. Without the 192 idle flops
       the partition has 2,624 sinks, and its tree comes 199.0 to 207.1 ps
       after the clk pin at SS.
     - Clock budget check on the release layout at both periods, 47 of 47
       items each (run record ``grade-1200``).
   * - G6
     - Every valid beat has xb_tx[0] = xb_slot[0] (interface description,
       section Partition ports), so an even transmitter is always read at an
       even slot, where read_pending is 1 and the lane takes the macro output.
       response_word[47:0] is therefore never read. Its 48 flops in each bank
       (192 a partition, 768 on the chip) and their load enables serve no
       function. This is why the mutant of response_word bit 44 stuck at 0
       survives, and no test can catch it without breaking the port rule, so a
       test in the next job cannot close it. OpenSTA's power report of the
       routed partition at TT and 941 ps puts these flops at 0.35 mW (1.7 µW
       each, nearly all clock-pin energy, an estimate), more than the 0.22 mW
       margin.
     - major
     - Fixed. The bank registers response_word[95:48] alone, and the lane
       selects by read_pending alone (read data [47:0] when it is 1, the
       register when it is 0), so odd_d1 and the port register of xb_tx[0]
       go too. The selection stage of the release layout has +47.5 ps at 833
       ps. The ports see no change.
     - The locked testbenches at both grades, the partition's mutant run, and
       sign-off power of ``fdc_rx`` and ``fdc_rx_1200``.
   * - G7
     - response_word is read only at an odd slot, in the cycle after the even
       slot's read loaded it, so its load enable changes no output under the
       port rules. The mutant with the enable held at 1 survives for that
       reason, and no test that keeps to the rules can catch it either.
     - minor
     - Fixed with G6. The register loads at every edge, and the RTL says
       why.
     - The partition's mutant run.
   * - G8
     - The top's constraints now leave the setup of the scan_in ports out of
       functional mode, in the layout flow, in sign-off and in the hand-off
       SDC views. The specification does not mention it (section Release 1.5
       names only the scan_en exceptions and says that sign-off needs
       neither), and the integration notes (section Port budgets) still give
       scan_in 470 ps in functional mode at both grades, a budget that the
       hand-off view does not time.
     - minor
     - Fixed. The specification (section Modes) and the integration notes
       (section Port budgets) state the exception and its reason. The proof
       is the floorplan check's item that every scan_in port reaches only
       scan inputs through buffers and inverters, on both levels, with its
       item that scan_en reaches every scan enable uninverted.
     - Floorplan check of both levels, scan_in and scan enable items, and
       its five negative tests.
   * - G9
     - ``make checks`` runs the flat timing and clock budget checks once, at
       the Makefile's ``CLK_PERIOD`` of 833 ps. No run gives the flat setup,
       hold and skew at 941 ps that the targets of release 1.5 ask for, and no
       document says why one run stands for both.
     - minor
     - Fixed. ``make checks`` runs the flat timing and clock budget checks
       at 941 ps and at 833 ps, each with the period in its session digest
       and an item that checks the period timed.
     - Flat timing check on the release layout: +131.4 ps (941 ps) and
       +23.4 ps (833 ps) of setup at SS, +8.0 ps of hold at FF, skew 26.8 ps
       (SS) and 36.9 ps (FF) at both (run record ``grade-1200``).

G4 to G9 were fixed after the review, on the layout of the release (run
record ``grade-1200``): the RTL of G6 and G7 in commit ``cc51053``, the
constraint of G4 in ``4e568ee``, the documents of G8 in ``491f4d5`` and the
checks of G9 in ``08ae083``. The review's own figures above are those of
the layouts it read, from commit ``b5cff1f``.


Release 1.6 review
==================

The phase correction was read against the requirements: the sections Rounding
and saturation, Offsets and the block hop, Phase correction, Link registers,
Pipeline across the boundary, Clocks and Release 1.6 of the specification
(commit ``4a70a91``, with the stage table of ``bb44dc2``), and the sections
Registers, Phase correction, COMMIT and the block start, Withdraw, Resets, Core
reset, cfg reset, Partition ports and Earlier releases of the interface
description, beside the RTL of release 1.5. The RTL of release 1.6
(``aa27f84``) and the model (``3d33265``) were then checked against the plan.
These cases were worked edge by edge: a COMMIT with its handshake at each edge
from *a_m* - 1 to *a_m* + 3, with the phase bits taken at *S_m* from the
active set before the load; a withdraw accepted at *S_m* - 1 and refused at
*S_m*; a core reset alone with a block start at *S_m* <= *e0* + 1 that takes a
COMMIT, with a COMMIT pending over the reset and with beat 0 at *e1*; a cfg
reset alone before and after *S_m*; offsets 0, 1, 3, 4, 252 and 255, steps of
*d* between 3 and 4 at odd and even blocks, and *e* set and cleared by
COMMITs; back-to-back blocks with gaps of 0 to 3 cycles; the sample -2048
negated; and both saturation limits.

The model's self-test passes (17 of 17), and so does the four-state check on
the RTL of ``aa27f84`` (11 of 11). A copy of the top testbench, kept outside
the project, was given the correction bit in its LINK writes and the phase
rule in its reference. On the RTL of ``aa27f84`` it passes all 12 runs of the
sign-off bench with three seeds each, once with *e* written 0 and once with
*e* random in every LINK write, and a run of ten blocks with gaps of 0, 1, 2
and 3 cycles and four COMMITs under way. It fails on a copy of the RTL that
forms the sign at E2 (P2) and on one that takes *e* from the staging set
(P5), and its reference fails against the RTL when its phase bits include the
loaded offset. Synthesis of ``fdc_rx`` on the RTL of ``aa27f84`` keeps the
ports xb_tx[2:1] and xb_negate under the names that the pin file places.
Synthesis of the top, layout, timing, the scan shift check, equivalence,
power, mutants and coverage were not run for this review.

Most of the plan held. The sign (-1)^(*e* *phi*), with *phi* of block *m* the
parity of the offsets of blocks 0 to *m* - 1, is the hop factor of a
continuous shift, so a Doppler track keeps its phase at every step, and *e*
can be set or cleared at any block start. Block 0 after a core reset has
*phi* = 0, because the reset clears the active set to *d* = 0 before the first
block start updates the phase bits. The fabric counts blocks from the last
core reset and the transform block does not. After a reset that falls *N*
blocks into the transform block's count, an odd-offset link therefore differs
from an uninterrupted run by (-1)^(*d* *N*) in every later block. Every link
restarts at the same block, so the output is still a continuous shift, with
its phase origin at the reset, as section Phase correction states. A term's
real part lies within ±(2^23 - 2^11) whether it is negated or not, and its
imaginary part within [-2^23, 2^23]. The 27-bit real accumulator therefore
holds ±(2^26 - 2^14) (Y.re within ±32,760) and the 28-bit imaginary one
[-2^26, 2^26] (Y.im from -32,768 to 32,768), and -2^26 rounds to -32,768
exactly. With every term negated at full scale the RTL drives 0x8000 in every
receiver's Q. The radix-4 digits of -2048 are five zeros and -2. Inverted,
they are +2 in the top digit and five negative zeros, which the rows and the
ones row of release 1.5 already handle (the bits 111 give one), so the product
is exactly 2048 H. From the structure alone, the new logic at E-1 is an AND of
*e* and *phi* and the slot one-hot AND-OR, a few gates beside the 15-cell read
address path, and it adds four loads to each slot_select bit, which fed 68 in
the RTL of release 1.5. In the partition negate_d2 drives 48 XOR gates, one
gate ahead of the digit sign registers, where the sign was a wire from
samples_d2 in release 1.5. The interpolation stays the longest path of that
stage, and the sign path gains a gate over the 19.6 ps of hold that
release 1.5 measured from samples_d2 into the digits. xb_negate reaches its
port register as xb_cur does, under the same 40% budget. The 80 new flops of
the top and 3 of each partition join the chains by place, and the pin file and
the spare key registers follow the new names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - A sign taken from bit 0 of the committed offset and the block parity
       depends on the present offset alone. A link reads blocks 0 to 4 with
       *d* = 3, and a COMMIT of *d* = 4 applies to block 5. That sign is +1
       from block 5 on, while a continuous shift gives
       exp(j pi (3 x 5 + 4 (*m* - 5))) = -1. Every change of the offset's
       parity at an odd block leaves a step of pi, the fault that the field
       exists to remove.
     - serious
     - Fixed in the plan and in the RTL of ``aa27f84``. A phase bit per link,
       cleared by the core reset, takes its XOR at every block start with
       bit 0 of the offset that the block before was read with (the active
       set before the load), and the sign is *e* AND *phi* (specification,
       section Phase correction).
     - phase_steps (steps 3 to 4 and 4 to 3 at an odd and at an even block),
       model self-test of stepped offsets
   * - P2
     - A sign formed after the beat's block is fixed takes phase bits that
       the block start has already changed. Under back-to-back input *S_m*
       is the edge at which E-1 takes read cycle 511 of block *m* - 1, so a
       sign ANDed in at E2 gives cycles 509 to 511 (group 63, slots 5 to 7)
       the next block's sign. Bins 252 to 255 are wrong in every receiver
       where those slots meet a link with *e* = 1 whose phase bit changes. A
       gap of 1 or 2 cycles leaves two or one such beats, and 3 or more
       none. With the sign formed at E2 in a copy of the RTL, bin 252 of
       block 0 in receiver 0 reads f844fff8 where 05b7feda is due.
     - serious
     - Fixed in the plan and in the RTL of ``aa27f84``. The sign is formed at
       E-1 from the active set and the phase bits of the beat's own block,
       and travels with the beat through E0 to E2, the partition's port
       register and two delay registers to the recode stage (specification,
       sections Pipeline across the boundary and Release 1.6).
     - phase_back_to_back (gaps of 0, 1, 2 and 3 cycles, *e* = 1 on
       odd-offset links met at slots 5 to 7, a COMMIT at *a_m* + 1)
   * - P3
     - The pin of xb_tx[0] now carries xb_negate, while its testbench,
       allowances and two texts keep the release 1.5 meaning. Driven with
       xb_tx = {pair, slot mod 2}, the new partition negates every odd
       transmitter. The partition testbench of release 1.5 checks none of
       the 768 bins of rule_edge on the new RTL, since it leaves xb_negate
       open and its three-bit xb_tx is cut to the two-bit port. The
       ``fdc_rx`` and ``fdc_rx_1200`` configurations allow xb_tx[0] as an
       unread input, a pin that no longer exists, and ``fdc_top`` and
       ``fdc_top_1200`` allow axi_wdata[17] as unread, so a netlist that lost
       the field would pass the structure check. The specification (section
       Release 1.5, Lane stages) cites the interface description for
       xb_tx[0] = xb_slot[0], which it no longer states, and the bank's RTL
       comment still names xb_tx[0].
     - minor
     - Fixed. The partition testbench drives xb_tx[2:1] and xb_negate, with
       xb_negate random on valid beats and applied in its reference. The
       xb_tx[0] allowance is gone from both partition configurations and
       axi_wdata[17] from both top lists. The Release 1.5 paragraph and the
       comment cite the xb_tx row of the partition ports instead ("*t* = 2
       *p* + (*s* mod 2)", so *t* mod 2 = *s* mod 2). The pin file and spare
       key registers are done (``3d33265``).
     - negate_slots (partition testbench, sign 1 on even and on odd slots),
       sign-off structure check of all four configurations
   * - P4
     - The top testbench writes random bits into LINK[31:17] and expects them
       to read 0, and expects the ID 32'h4644_4305. On the RTL of
       ``aa27f84`` all 12 runs of the sign-off bench fail in the simulator at
       the ID read.
       Given the new ID, all 12 still fail: LINK bit 17 reads back 1
       (axi_map reads 00033fff at 0x104, expected 00013fff), and from block
       1 on the links whose random bit set *e* are negated (full_scale, block
       1, bin 0, receiver 2 reads 00004000, expected 00007fff). The bench of
       CI therefore fails on main from ``aa27f84`` until the testbench
       follows.
     - major
     - Fixed. The testbench masks LINK with 32'h0003_3fff, writes *e* only on
       purpose (0 in the runs of release 1.5, as the integration notes ask of
       software), expects 32'h4644_4306 and applies the rule of section Phase
       correction in its reference (run record ``tb-1.6``).
     - every run of the sign-off bench of ``fdc_top`` and ``fdc_top_1200``
   * - P5
     - No planned run reads a block while the staged *e* differs from the
       active one, and none has *e* = 1 across a reset, so the rules that a
       LINK write, a withdraw and a cfg reset leave the active *e* and the
       phase bits alone, and that a core reset clears both, go untested. A
       copy of the RTL whose sign takes *e* from the staging set passes all
       12 runs of the sign-off bench with *e* written 0. With *e* random in
       the LINK writes and the phase rule in the reference, the same copy
       fails cfg_reset, core_reset, core_reset_late, commit_edge,
       reset_pulse, snapshot and workload, and the RTL of ``aa27f84`` passes
       all 12.
     - major
     - Fixed. A run phase_resets with *e* = 1 on odd offsets: a staged *e*
       that differs from the active one while blocks are read, a withdraw of
       a set that changes *e*, a cfg reset alone in mid-traffic (active *e*
       and *phi* kept, staged *e* reads 0), and a core reset alone with a
       block start at *S_m* <= *e0* + 1 that takes a COMMIT with *e* = 1,
       another COMMIT pending over the reset and beat 0 at *e1*, checking
       blocks 0 and 1 after it.
     - phase_resets (top testbench, a new run)
   * - P6
     - The rule of section Clocks on the response SRAM's clock pin shows at
       no port. A copy of the 1.5 partition with the gate's enable held at 1
       clocks each macro at every edge, with ce_in low between reads, and
       passes rule_edge (seeds 1 and 2) and reset_queue, because the odd
       slot takes response_word, which is loaded before the macro output
       goes unknown. The rule also cannot hold before the partition's first
       reset, since the queue's occupancy, and with it the gate's enable, is
       unknown until then.
     - minor
     - Fixed. The project's model of the response SRAM stops the simulation
       with an error at every rising edge of its clk pin with ce_in at 0,
       unless the scan shift check switches it off with a plusarg. It names
       no hierarchy, so it runs on RTL and on every netlist that sign-off
       simulates, in every run of both testbenches. The gate's enable held
       at 1 fails every run (wrong patch ``sram_clock_always_on``). A ce_in
       held at 1 between accesses while the clock is gated shows at no pin,
       and the mutants of that kind are set aside by the sign-off's mutant
       run as equivalent. The specification's rule begins "From the first
       edge after the partition's reset".
     - every run of the top and partition testbenches, ``make
       bench-negative``
   * - P7
     - Section Pipeline across the boundary says that a block start changes
       the phase bits "at the edge at which E-1 takes the last beat of the
       block before". That holds under back-to-back input only. With a gap
       of *g* cycles, E-1 takes read cycle 511 of block *m* - 1 at
       *a_(m-1)* + 514 and the block start is *a_(m-1)* + 514 + *g*.
     - minor
     - Fixed. The sentence reads "Under back-to-back input a block start
       changes the phase bits, and may load a new active set, at the edge at
       which E-1 takes the last beat of the block before, and *g* edges after
       it when the blocks are *g* cycles apart."
     - phase_back_to_back

P1 and P2 are fixed in the plan and the RTL. P3 to P7 needed no change of
the RTL's logic. Their fixes are in the testbenches, the SRAM model, the
sign-off configurations, one RTL comment and two paragraphs of the
specification. Each new run was seen to fail on a wrong patch of the RTL
(run record ``tb-1.6``).

Release 1.6.1 review
====================

Two faults of release 1.6 were found at the top's ports after its release.
Both rules were read again against the requirements' overlap-save spectra
and the interface description's response address load, and every
acknowledge on clk of a request on cfg_clk was read for the same cause as
Q1: the pointer load (load_done) and the COMMIT (commit_done). commit_done
already holds through a core reset until PENDING clears, so only the
pointer load needed the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - Q1
     - An RSP_ADDR write (0xe0e) with its handshake at *e0* of a one-edge
       core reset is loaded at *e0* + 1. The piped reset then clears the
       router's acknowledge at *e0* + 2, before a cfg_clk edge has sampled
       it, so the request, which the core reset does not touch, loads the
       pointer again at *e0* + 3. bvalid comes a cfg_clk cycle late, and
       RSP_ADDR reads 0xe0e after the reset where 0 is due, so the channel
       model's table is stored from 0xe0e with bresp OKAY. A load that a
       second reset starting at *e1* + 1 or *e1* + 2 of the first meets at
       its *e0'* or *e0'* + 1 behaves the same.
     - serious
     - Fixed in the RTL. The acknowledge holds until the request falls,
       whatever the core reset does, as the COMMIT's does.
     - reset_load_start (forms (a) and (b), and the write edge swept from
       *e0* - 4 to *e1* + 3 for resets of one to three edges); wrong patch
       ``load_done_cleared_by_core_reset``
   * - Q2
     - The phase bit of block *m* was the parity of *d(0)* to *d(m* - 1*)*.
       The kept half of block *m* starts with the factor (-1)^*d(m)*, so a
       continuous shift needs the parity of *d(1)* to *d(m)*, and every
       block whose offset differs in parity from block 0's came out negated.
       With link (0, 0) at *e* = 1 and offsets 4, 4, 5, 5, 6, 7, 7, 8 over
       blocks 0 to 7, the kept halves match the continuous shift at +0.5 in
       blocks 0, 1, 4 and 7 and at -0.5 in blocks 2, 3, 5 and 6. The model's
       self-test had judged the first half of each block, which overlap-save
       discards, and so passed the wrong rule.
     - serious
     - Fixed in the plan, the model, the testbench's reference and the RTL.
       Every block start after block 0 XORs each phase bit with bit 0 of the
       offset that it loads, and a started flag, cleared by the core reset,
       leaves block 0 at phase 0 (specification, section Phase correction).
       The model's self-test judges samples 128 to 255 of each block.
     - phase_track (two tracks, steps of both parities at odd and even
       blocks, the kept half of every block fitted to a continuous shift);
       model self-test of the track and of nine stepped tracks; wrong patches
       ``phase_from_active_offset`` and ``phase_xor_at_block_zero``
   * - Q3
     - The spectrum input's rule (interface description, section Spectrum
       input: a beat is accepted exactly when rst_n is sampled 1 at the
       same edge) had no run with an idle cycle right before a block's last
       beat, nor a core reset whose first edge *e0* samples a block's last
       beat. A store that counts a beat at every edge outside the core
       reset and at every spec_valid edge in it (``beat_accepted =
       valid_q2 | rst_n``) passed every run. At the ports it shows in two
       ways. Each idle edge after beat 510 starts a block, so the crossbar
       reads the buffer of the block before and the out beats come early.
       A last beat sampled at *e0* starts a block inside the core reset,
       where the crossbar stays reset but the COMMIT acknowledge is set, so
       PENDING clears and the staged set is never loaded. Its writes of
       idle-cycle data go to the address of the next beat, which that beat
       overwrites before the buffer is read; this was worked out and not
       run. axi_map draws idle cycles at random (74 in 1,000 edges) in four
       blocks, and with its seed none fell before a last beat.
     - test gap
     - None in the RTL, which follows the rule. The testbench drives both
       cases.
     - last_beat_gaps (1, 2, 3, 4 and 600 idle cycles before beat 511, and
       1 to 3 before beats 510, 1 and 256, blocks back to back; then a core
       reset whose *e0* samples a block's last beat with a COMMIT pending);
       wrong patch ``beat_accepted_without_valid``
