tb-beat-rule: the spectrum input's beat rule at idle edges and at *e0*
======================================================================

The interface description (section Spectrum input) accepts a beat exactly
when rst_n is sampled 1 at the edge that samples spec_valid 1, and allows
gaps in spec_valid anywhere. The store forms this as ``beat_accepted =
valid_q2 & rst_n`` (``rtl/fdc_store.sv``, line 39). A store with
``valid_q2 | rst_n`` in its place passed every run of CI at ``b10eaa8``.
The RTL is unchanged; the testbench gains the run that was missing.

What the wrong store does
-------------------------

- Outside the core reset it counts a beat at every edge. The beat counter
  still moves only on spec_valid, so while beats 0 to 510 of a block are in
  and the last has not come, every idle edge is a block start. The crossbar
  then reads the buffer of the block before, and the out beats come from the
  edge after the first idle edge, early and with the wrong data. A COMMIT
  pending at that edge is taken early too.
- Inside the core reset it counts every spec_valid edge. The counter is held
  at 0 from the reset's first edge at the store, so only that edge can
  start a block, and only where it takes the last beat of a block, sampled
  at *e0*. The crossbar is held in the core reset at the same edge and does
  not load the set, but its COMMIT acknowledge, formed from the block start
  and PENDING, is not held back by the reset, so PENDING clears and the
  staged set is never loaded.
- Idle-cycle data is written to the address of the next beat of the buffer
  being filled, and that beat overwrites it before the buffer is read. This
  shows at no port; it was worked out from the RTL and not run.

No run had either case. The runs' gaps lie between blocks, except in
``axi_map``, which leaves 74 in 1,000 edges idle at random in four blocks.
A copy of the testbench that printed each idle edge inside a block gave 169
in ``axi_map`` (seed 1), none of them before a last beat. No run cut a block
at its last beat: ``core_reset`` cuts at about beat 300, and the driver
dropped a block at the edge before *e0*, so it never drove the beat sampled
at *e0*.

Changes
-------

=================================  ===============================================
File                               Change
=================================  ===============================================
``tb/fdc_ref_pkg.sv``              A block holds ``hold_cycles`` idle cycles before
                                   beat ``hold_beat``.
``tb/fdc_tb.sv``                   The driver drives those idle cycles, and with
                                   ``spec_cut_late`` also the beat sampled at the
                                   abort edge, which the reset drops. New run
                                   ``last_beat_gaps``.
``design.json``,                   ``last_beat_gaps`` follows ``cfg_reset`` and
``designs/fdc_top_1200.json``      ``withdraw_cfg_reset`` in the 12 entries.
``eco/negative/``                  New wrong patch ``beat_accepted_without_valid``
                                   (the store above).
``eco/bench.mk``                   The run joins ``make bench-negative``, and the
                                   new patch must fail it alone.
=================================  ===============================================

The run
-------

``last_beat_gaps`` commits a random set with correction bits and sends nine
blocks back to back with the response stream running:

==========  =============================================
Block       Idle cycles
==========  =============================================
0           none
1 to 4      1, 2, 3 and 4 before beat 511
5           1 before beat 510
6           3 before beat 1
7           2 before beat 256
8           600 before beat 511, longer than block 7's out
==========  =============================================

Each block must end at its planned edge, and the output check takes every
out beat at its due edge from the block's last beat, so an out beat in a gap
or a block started early fails. Then a core reset of 12 edges starts at the
edge that samples the last beat of a tenth block, with a COMMIT accepted 200
edges before. That block must be dropped, COMMIT must read PENDING = 1 after
the reset, the staging set must read back unchanged, and the first block
after the reset must take the staged set and be checked beat by beat.

Alone in the simulator the run takes 12,006 edges. In its sign-off entry,
after ``cfg_reset`` and ``withdraw_cfg_reset``, the entry takes 20,848
edges of the watchdog's 60,000 (13,033 before).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run (commit ``03287b5``)
     - Result
   * - ``last_beat_gaps`` on the sources
     - pass
   * - ``last_beat_gaps`` on ``beat_accepted_without_valid``
     - fail at block 1 (a)
   * - the reset part alone (the run with no idle cycles) on
       ``beat_accepted_without_valid``
     - fail (b), then every out beat of the block after the reset
   * - the same on the sources
     - pass
   * - the other 12 runs of ``make bench-negative`` on
       ``beat_accepted_without_valid``
     - pass
   * - ``make bench-negative``
     - 195 of 195 as expected (13 runs on the sources and on 14 patches),
       2 min 26 s
   * - ``signoff run`` of fdc_top with ``--only
       lock,design,bench,coverage,mutants``
     - lock 2 of 2, design 14 of 14, bench 15 of 15, coverage of lines and
       branches 100%, mutants 100% (control 100%), bench_block_cycles 512

First errors::

    (a) ERROR edge 5442 (511548): block 1 bin 0 at edge 5442, due at edge 5443
    (b) ERROR edge 10340 (971960): read 004: 00000000 response 00, expected 00000001 response 00

Sign-off and CI
---------------

A fresh clone of ``03287b5`` ran ``make signoff`` in 42 min 17 s and exited
0: SIGNOFF PASS for fdc_rx and fdc_rx_1200 (29 passed each) and for fdc_top
and fdc_top_1200 (30 passed each). In each configuration bench was 15 of
15, gatesim 24 of 24, coverage of lines and branches 100%, mutants 100% and
record 15 of 15, and every check of ``make checks`` passed. The slack,
power and IR drop figures equal those of the release 1.6.1 run. In
Verilator the sign-off entries took 9.2 s of simulation together for
fdc_top at 941 ps and 10.0 s at 833 ps (``rtl_simulation_s``).

CI on a clean clone of ``03287b5`` with an empty HOME, beside that sign-off
run: 20 passed, 0 failed, in 10 min 36 s (636 s).

Other patches
-------------

The run fails, as it should, on four patches of the phase correction
(``phase_xor_at_block_zero``, ``sign_after_block``, ``negate_even_slots``,
``negation_wraps``), since it corrects random links, runs blocks back to
back and takes a set at block 0 after a core reset. It passes on the
patches of the 1.6 phase rule, the withdraw and the pointer load, whose
cases it does not drive. ``sram_clock_always_on`` fails it on the SRAM
model's clock check, as it fails every run.

The reset part was run alone on a copy of the testbench with every hold set
to 0, so that the first part passes on the wrong store; that copy is not
committed.
