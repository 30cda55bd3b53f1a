tb-1.6: testbench of release 1.6
=================================

Release 1.6 adds the phase correction bit *e* to each LINK register (bit 17)
and a phase bit per link in the core, and a beat of a corrected link adds
-H X where its phase bit is 1 (specification, section Phase correction).
The top testbench now models the bit, the phase bits and the sign rule in
its reference, and four new runs check them at the edges where the rule can
go wrong. The partition testbench drives the new xb_negate pin, and the
response SRAM model checks the clock rule of section Clocks in every run, on
RTL and on netlists. Every run passes on the RTL of ``aa27f84`` (main at
``dcca291``, which changes one comment of the RTL), and each
of seven wrong versions of the change fails the runs that its fault must
show in, while the others pass.

Changes
-------

================================  ===================================================
File                              Change
================================  ===================================================
``tb/fdc_ref_pkg.sv``             ID_VALUE is 32'h4644_4306 and LINK_MASK
                                  32'h0003_3fff. A link is 18 bits, with *e* at
                                  [17]. ``next_phase`` and ``negated`` give the
                                  phase rule, and each block carries its phase bits
                                  and its index since the last core reset.
``tb/fdc_tb.sv``                  At every block start the reference XORs the
                                  phase bits with bit 0 of the active set's offsets
                                  before it applies a COMMIT, and the block takes
                                  the set and phase bits that stand after that. A
                                  core reset clears both at *e0* + 2. A term of a
                                  link with *e* AND *phi* = 1 is subtracted. LINK
                                  writes carry *e*, and only the new runs,
                                  ``axi_map`` and ``workload`` set it, so the other
                                  runs keep *e* = 0 and their random sequence. Four
                                  new runs, also taken by ``+then``.
``tb/fdc_rx_tb.sv``               The partition gets xb_tx[2:1] and xb_negate. Its
                                  reference negates a beat's terms when xb_negate is
                                  1. The old runs drive 0 on valid beats, and the
                                  new run ``negate_slots`` draws it.
``tb/macros/fakeram_256x128.v``   An edge of clk with ce_in at 0 is an $error,
                                  unless the plusarg ``+fakeram_idle_clock`` is
                                  given
``checks/scan_shift.py``          passes ``+fakeram_idle_clock``, since scan_en
                                  opens the response SRAM clock gates at every edge
``design.json``,                  ``offsets``, ``full_scale``, ``snapshot`` and
``designs/*.json``                ``core_reset_late`` are followed by the four new
                                  runs, and each bench keeps its twelve entries
``signoff/fdc_rx*.toml``          the unread-input allowance of xb_tx[0] is
                                  removed, since the pin is xb_negate now and the
                                  partition reads every input, and ``negate_slots``
                                  joins the partition testbench's runs
``signoff/fdc_top*.toml``         axi_wdata[17] leaves the unread-input list
``eco/negative/``                 seven wrong patches of the change. The four
                                  withdraw patches have their line numbers of the
                                  1.6 RTL.
``eco/bench.mk``                  ``make bench-negative`` runs the withdraw runs,
                                  the workload, the four phase runs and the
                                  partition's ``negate_slots`` on each RTL, and each
                                  patch names the runs that must fail on it
================================  ===================================================

Runs
----

Every block of every run is checked bit for bit at its out beats against
the reference, which has no knowledge of the RTL's stages. The runs check
their own plan too (for example that a COMMIT was accepted at the planned
edge and applied to the planned block), and a plan that fails is a bench
error.

=======================  ======================================================
Run                      Cases
=======================  ======================================================
``phase_steps``          Four links a receiver are tracked. One steps between
                         *d* = 3 and 4 at every COMMIT, one between 4 and 3,
                         one stays at 0 and one takes odd offsets, each with
                         *e* = 1, and the last two have *e* set and cleared.
                         Five COMMITs have their handshakes at *a_m* - 1 to
                         *a_m* + 3 against back-to-back blocks *m* and *m* +
                         1, and the run checks that each applies to block
                         *m* up to *a_m* + 1 and to *m* + 1 after it. Two
                         more are withdrawn, one accepted at *S_m* - 1 and
                         one refused at *S_m*, with the set for block *m* +
                         1 stepped again. The run fails as a bench error
                         unless it has seen steps 3 to 4 and 4 to 3 each at
                         an even and at an odd block. It counts 12 steps of
                         each at even blocks and 16 at odd ones, over all
                         tracked links.
``phase_back_to_back``   The links met at slots 5 to 7 of each receiver get
                         *e* = 1 and odd offsets. Two passes of five blocks
                         follow with gaps of 0, 1, 2 and 3 cycles, and
                         before each of the last four a COMMIT gives those
                         links new odd offsets and moves one of them between
                         *e* = 0 at an even offset and *e* = 1 at an odd one.
                         Each COMMIT is at the last edge that still applies:
                         *a_m* + 1 where that is a cfg_clk edge and *a_m*
                         otherwise, and the two passes take opposite cases,
                         so each gap has a COMMIT at *a_m* + 1 once.
``phase_resets``         Every link has *e* = 1, most at odd offsets. A
                         COMMIT is taken by block *m*, which ends at *e0* - 1
                         and starts at *S_m* = *e0* + 1 in a core reset of 40
                         edges with noise on spec\_ and a response stream.
                         PENDING then reads 0, the set is committed again
                         while rst_n is low, and beat 0 of block 0 comes at
                         *e1*. Block 0 after the reset has *phi* = 0 and
                         block 1 the parity of block 0's offsets. A cfg reset
                         of four cfg_clk cycles comes while block 1 is read,
                         with a LINK read offered at *f1* and accepted at *f1*
                         + ``T_AXI_ON``. After it every LINK reads 0, while
                         the blocks read the active *e* and phase bits that
                         the cfg reset left, until a new COMMIT. The run checks that some corrected link had
                         its phase bit at 1 at each reset, so that a wrong
                         clear shows.
``phase_full_scale``     The response memory holds (-2048, -2048) in every
                         word. A first block takes every phase bit to 1, and
                         even offsets keep them there. With every sample at
                         (-2048, -2048) and every term negated each bin reads
                         (0, -32768). With *e* on 8, 4, 0 and 1 links of
                         receivers 0 to 3 a block reads -32768, 0, 32767
                         (saturated) and 24576. One negated term with its
                         sample at (2047, 2047) beside seven at +2^23 gives
                         acc.im = 2^26 - 4096, which is 32766. Last, one link
                         a receiver is negated in a block of random samples
                         with -2048 in a quarter of the components.
``workload``             As before, 10 blocks in 10,053 edges, with *e* on 15
                         of the 32 links, 10 of them at odd offsets, so that
                         the power run toggles the phase and negate bits.
``axi_map``              LINK written with 32'h0002_0000 reads 32'h0002_0000,
                         with 32'hfffd_ffff reads 32'h0001_3fff, and with
                         all ones reads 32'h0003_3fff. Every other LINK
                         write of the run has a random *e*.
``negate_slots``         Partition testbench: two blocks of beats with
                         xb_negate drawn for each beat, 1 in 254 beats of
                         even slots and 250 of odd ones, and -2048 in one
                         sample component of six; 512 bins checked
=======================  ======================================================

In the sign-off bench the new runs follow ``offsets``, ``full_scale``,
``snapshot`` and ``core_reset_late``, in ``design.json`` and in the three
other designs files. The partition's sign-off configurations list
``negate_slots`` among the partition testbench's runs.

Response SRAM clock
-------------------

The project's model of ``fakeram_256x128`` reports an $error at each rising
edge of its clock pin with ce_in at 0, the first ten of each macro. In functional mode the wrapper's
clock gate must open exactly at the edges at which the bank reads or writes
(specification, section Clocks), and ce_in is 1 at exactly those edges, so
the check holds each of the four macros of every partition to the rule in
every run of both testbenches. It names no hierarchy, and sign-off's gate
simulations use the same model, so it also runs on the synthesized and
routed netlists. A ce_in that is unknown, as in a four-state run before the
partition's reset, is not reported. The scan shift check makes the gates
transparent and gives ``+fakeram_idle_clock``.

With the gate's enable held at 1 (``eco/negative/sram_clock_always_on.patch``,
the mutant of ``.enable``), the out beats are still right, because the odd
slot reads the response register and not the macro, and the model's check is
all that fails. ``signoff run signoff/fdc_top.toml --only bench`` on a copy
of the work tree with that patch failed all 12 runs::

    FAIL  bench        0 of 12 items passed, 129 s
            fail run/test=workload: %Error: fakeram_256x128.v:52: Assertion failed in fdc_tb.dut.u_rx0.g_lane[0].u_bank.u_sram.u_macro: fakeram_256x128 fdc_tb.dut.u_rx0.g_lane[0].u_bank.u_sram.u_macro: clock rose with ce_in 0

The scan shift check of ``fdc_rx`` on the placed DEF of release 1.5 passed
9 of 9 with the plusarg. Its simulation, run again without it, stopped at
8 ns::

    [8000] %Error: fakeram_256x128.v:52: Assertion failed in scan_shift_tb.dut.g_lane[0].u_bank.u_sram.u_macro: ...

Negative runs
-------------

``make bench-negative`` runs ten runs on the sources and on each of the
eleven patches of ``eco/negative/``, each in the simulator alone. A run
fails with BENCH FAIL, or with the simulator's exit status after an $error
of the RTL or a model, and with an error that is not the bench's own. Each
patch names the runs that must fail on it, and the others must pass. The
target gave 120 of 120 as expected in 48 s.

================================  ======  ===  ===  ===  ===  ===  ==
Patch                             W       wl   st   bb   rs   fs   rx
================================  ======  ===  ===  ===  ===  ===  ==
sources                           pass    p    p    p    p    p    p
phase_from_loaded_offset (a)      pass    F    F    F    F    F    p
sign_after_block (b)              pass    F    F    F    F    p    p
negate_even_slots (c)             pass    F    F    F    F    F    F
phase_kept_by_core_reset (d)      pass    p    p    p    F    p    p
phase_cleared_by_cfg_reset (e)    pass    p    p    p    F    p    p
negation_wraps (f)                pass    F    F    F    F    F    F
sram_clock_always_on (g)          fail    F    F    F    F    F    F
withdraw_ignores_block_start      fail    p    F    p    p    p    p
withdraw_ignores_copy             fail    p    p    p    p    p    p
withdraw_keeps_pending            fail    p    F    p    p    p    p
withdraw_held_by_cfg_reset        1 of 4  p    p    p    p    p    p
================================  ======  ===  ===  ===  ===  ===  ==

W stands for the four withdraw runs, wl for ``workload``, st, bb, rs and fs
for ``phase_steps``, ``phase_back_to_back``, ``phase_resets`` and
``phase_full_scale``, and rx for the partition's ``negate_slots``.
``withdraw_held_by_cfg_reset`` fails ``withdraw_cfg_clear`` alone, as
before.

The patches:

(a) The phase bits take bit 0 of the offset that the block start loads, so a
block's phase includes its own offset. Every run with corrected odd-offset
links fails at block 0 or 1.

(b) The sign is taken at E1 from the phase bits as they stand then, with
*e* carried from E-1. By the edges of section Pipeline across the boundary,
read cycles 510 and 511 of a block followed back to back, and 511 after a
gap of one cycle, get the next block's sign.

(c) The partition's xb_negate register loads only at even slots, so an odd
slot takes the bit of the even slot before it.

(d) The phase register has no reset (a power-up value of 0 in the patch, so
that the first block is right).

(e) The phase bits are also cleared by the piped cfg reset.

(f) The lane negates the 12-bit sample before its recode in place of
inverting the digits' signs, so -2048 stays -2048.

(g) The response SRAM clock gate's enable is held at 1 (read_enable
stuck at 1).

First errors::

    phase_full_scale      phase_from_loaded_offset          fail    as-expected
        ERROR edge 4926 (463044): block 0 bin 0 receiver 0: expected 00007fff seen 00008000
    phase_back_to_back    sign_after_block                  fail    as-expected
        ERROR edge 6644 (624536): block 1 bin 252 receiver 0: expected fcbb031e seen f939027d
    rx.negate_slots       negate_even_slots                 fail    as-expected
        ERROR edge 1053 (98982): lane 0, group 0: bin_data 03720712, expected fd3a06ab
    phase_resets          phase_kept_by_core_reset          fail    as-expected
        ERROR edge 7297 (685918): block 4 bin 0 receiver 0: expected ffe8016a seen 05bcf84f
    phase_resets          phase_cleared_by_cfg_reset        fail    as-expected
        ERROR edge 7913 (743822): block 5 bin 52 receiver 0: expected f6ee0a05 seen 08580538
    phase_full_scale      negation_wraps                    fail    as-expected
        ERROR edge 6192 (582048): block 1 bin 0 receiver 0: expected 00008000 seen 00007fff
    workload              sram_clock_always_on              fail    as-expected
        ERROR: tb/macros/fakeram_256x128.v:52: fakeram_256x128 fdc_tb.dut.u_rx0.g_lane[0].u_bank.u_sram.u_macro: clock rose with ce_in 0
    bench-negative: PASS

Bin 252 is lane 0 of group 63, whose slots 6 and 7 (read cycles 510 and
511) meet corrected links in ``phase_back_to_back``. Block 4 of
``phase_resets`` is block 0 after the core reset, and block 5 is block 1,
which is being read when the cfg reset clears the phase bits in patch (e).
The workload, ``phase_steps`` and ``phase_resets`` also have back-to-back
blocks and so fail (b), and their random samples put -2048 on negated links,
so they fail (f) as well. ``phase_steps`` withdraws at *S_m*, which
``withdraw_ignores_block_start`` and ``withdraw_keeps_pending`` answer with
OKAY. ``phase_full_scale`` reads gapped blocks only and passes (b).

On the RTL of release 1.5 (``+id=46444305``, before ``aa27f84`` was merged)
a draft of the testbench passed the 16 older runs, which keep *e* = 0, and
failed the four new runs, the workload and ``axi_map``.

Mutants
-------

=======  ======================  ======================  ==================
Level    All                     Control                 Coverage
=======  ======================  ======================  ==================
fdc_top  30 of 30 caught         20 of 20 caught (1      lines 364 of 364,
                                 proved equivalent, 1    branches 87 of 87
                                 set aside)
fdc_rx   30 of 30 caught (2      20 of 20 caught (3 set  lines 125 of 125,
         proved equivalent, 1    aside)                  branches 31 of 31
         set aside)
=======  ======================  ======================  ==================

No mutant survives at either level. Two of the top's draw lie in the new
logic of ``fdc_xbar.sv`` and both were caught: the AND of the slot select
and *e* stuck at 0 in receiver_negate, and the block start stuck at 1 as the
enable of the phase bits. At fdc_rx the control mutant of the gate's enable
(read_enable inverted on line 24) was caught. The four mutants set aside are
the chip enable of ``.ce_in`` stuck at 1 in three banks and a clock gate's
test pin stuck at 0. A chip enable held at 1 meets no clock edge between
accesses, since the gate is closed then, so no check at the macro's pins can
show it, and sign-off sets it aside as a change of a RAM's idle pins. The
two mutants proved equivalent at fdc_rx are in the lane's digit recode, and
the one at fdc_top is in the partition select of the response router.

Results
-------

===========================================  ================================
Run                                          Result
===========================================  ================================
``signoff run`` of fdc_top,                  design 14 of 14, bench 15 of 15,
``--only design,bench,coverage,mutants``     coverage 3 of 3, mutants 2 of 2,
                                             bench_block_cycles 512
``signoff run`` of fdc_rx, the same          design 14 of 14, bench 15 of 15,
                                             coverage 3 of 3, mutants 2 of 2
``signoff run`` of fdc_top_1200 and          design 14 of 14, bench 15 of 15
fdc_rx_1200, ``--only design,bench``         each
``make bench-negative``                      120 of 120 as expected, 48 s
scan shift check of fdc_rx                   9 passed, 0 failed
four-state check                             11 passed, 0 failed
``tests/checks/test_bank_rule.py``,          7 passed
``test_four_state.py``
===========================================  ================================

The 12 runs of the top's sign-off bench took 3.0 s of simulation together
(2.7 s in run record ``tb-4305``). The new runs add 5,242 to 13,268 edges to
the run that they follow, and the longest run is still ``commit_edge +then=
withdraw_edge`` with 32,267 edges.

Every sign-off run was made from the project's root with ``-j 3`` or ``-j
4`` and an ``--out`` folder of its own in a cache folder outside the work
tree. The scan shift check ran on the placed DEF of the release 1.5 build,
since no 1.6 layout exists yet, and it exercises only the macro model and
the plusarg.

Findings
--------

The RTL of ``aa27f84`` agrees with the specification and the interface
description in every run, and no test was weakened.

A bin with a negated term cannot reach +32768 before saturation. A negated
term's imaginary part is at most 2^23 - 4096 (H = (-2048, -2048) and X =
(2047, 2047)), because -2^23 is reached only as -H X with H = X = (-2048,
-2048) (specification, section Rounding and saturation). Seven terms at
+2^23 and that one give 2^26 - 4096, or 32766. The saturation at 32767
therefore needs every term plain, and ``phase_full_scale`` checks it in a
block in which other receivers are negated, and checks 32766 as the largest
sum with a negated term.

The specification asks that the chip enable be high at exactly the edges
of an access. The model check covers the clock pin, and the out beats cover
a missing access, but a chip enable that is high between accesses while the
clock is gated shows at no pin, which is why sign-off sets those mutants
aside.

Not run
-------

Gate-level simulation and every check after synthesis were not run, so the
model's clock check has run on RTL alone (in ``make bench-negative``,
sign-off's bench, coverage and mutants, and the four-state check), apart
from the scan shift simulation of the release 1.5 netlist without the
plusarg. The
lock check was not run in the work tree. ``make ci`` was not run as a
whole, so its time is not measured. Of its steps, ``make bench-negative``
now makes 120 runs in 48 s in place of 20, and the function checks, which
CI runs beside the flow, took 8 min 11 s for fdc_top and 7 min 4 s for
fdc_rx here, run side by side with three threads each.
The negative runs used the default seed only. The partition testbench's
``rule_edge`` and ``reset_queue`` keep xb_negate at 0 on valid beats.
