==========================
Gyongyos-FDC design review
==========================

The architecture plan was reviewed before design work, against the
requirements, by working concrete cases through it. A second review of the
revised plan found four more cases (S1 to S4), and tests and the power
report of the first signed-off layout found M17 to M20. The core-reset rule
of release 1.2 and its ECO plan were reviewed in the same way (E1 to E8,
at the end), and writing its tests found E9 and E10. Every fix below is in
the specification and the interface description, or, where a row says so,
in the testbench patch or the make rules.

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
       specification states the property.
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
       both. The bank property check proves them invisible while no two
       words reach one bank at consecutive edges, which is why the top
       testbench misses them.
     - rule_edge, bank property check (run bank-rule)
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
       edges and does not see it.
     - minor
     - A power-up reset must last at least two edges, and the specification
       says so.
     - four-state check (eight edges)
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
