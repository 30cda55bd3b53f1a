tb-4307: testbench runs of the two faults of release 1.6
=========================================================

The RTL of release 1.6 (``b8e9b55``) has two faults that show at the top's
ports, and ``0500544`` mends both (ID 32'h4644_4307). The top testbench
passed on the faulty RTL, so each fault now has a run of its own that fails
on ``b8e9b55`` and passes on ``0500544``, and the reference follows the
corrected phase rule.

The first fault is an RSP_ADDR load whose acknowledge was lost. The router's
load_done was cleared by the core reset while the cfg side's load_request
survived it. A write at *W* = *e0* of a one-edge reset was loaded at *e0* +
1, load_done was cleared at *e0* + 2 before any cfg_clk edge had sampled it,
and the load was made again at *e0* + 3. bvalid then came one cfg_clk cycle
late and the pointer kept the written value after the reset, where the
interface description (section Response address load) gives 0. The fix holds
load_done until the request falls, like commit_done of the COMMIT handshake.

The second fault is in the phase rule itself. The kept half of an
overlap-save block (samples 128 to 255) starts with the factor (-1)^d(m), so
block *m* needs the sign (-1)^(e (d(1) + ... + d(m))). Release 1.6 used the
parity of *d(0)* to *d(m* - 1), which differs by *d(0)* + *d(m)*, so every
block whose offset differed in parity from block 0's was negated. Constant
offsets give the same signs under both rules, which is why the 1.6 runs
passed. The crossbar now XORs, at every block start after block 0, bit 0 of
the offset that the block start loads.

Changes
-------

==============================  =====================================================
File                            Change
==============================  =====================================================
``tb/fdc_ref_pkg.sv``           ID_VALUE 32'h4644_4307. ``next_phase`` XORs in the
                                offsets of the block's own set and leaves block 0
                                at 0. T_LOAD, T_LOAD_RESET and T_LOAD_B as in the
                                interface description.
``tb/fdc_tb.sv``                The block start applies a COMMIT before it updates
                                the phase bits. ``steer_phase`` aims at the block
                                that reads the steered set. New runs
                                ``reset_load_start`` and ``phase_track``, a monitor
                                of the edge at which bvalid rises, and ``+then``
                                takes a comma list.
``design.json``,                ``phase_track`` follows ``axi_map``, and
``designs/fdc_top_1200.json``   ``reset_load_start`` follows ``rsp_load`` and
                                ``reset_load_edge``, in the 12 entries
``eco/negative/``               phase_from_loaded_offset removed. New
                                phase_from_active_offset, phase_xor_at_block_zero
                                and load_done_cleared_by_core_reset. The others
                                rebased on ``0500544``.
``eco/bench.mk``                The two new runs join ``make bench-negative``, and
                                each new patch lists the runs that must fail on it
==============================  =====================================================

With only the ID changed in the reference, ``phase_resets``,
``phase_full_scale``, ``phase_steps`` and ``phase_back_to_back`` failed on
``0500544`` and the other runs passed. With the new rule all 12 entries pass.

New runs
--------

==================  ===========================================================
Run                 Drives and checks
==================  ===========================================================
reset_load_start    Form (a): RSP_ADDR = 0xe0e with every wstrb bit 1 and its
                    handshake at *W* = *e0* of a one-edge core reset. Form (b):
                    RSP_ADDR = 0x00f at *W* = *e0* + 1 of resets of one to
                    three edges, so that *L* = *e1* + 2, then a second reset
                    from *e1* + 1 of one to three edges or a one-edge reset at
                    *e1* + 2 (12 cases). Each case checks that bvalid rises at
                    the first cfg_clk edge at or after *L* + T_LOAD_B, that
                    RSP_ADDR reads 0 after the resets, and that the first two
                    words after them are found at addresses 0 and 1 in the out
                    beats of the next block. A sweep puts *W* at every cfg_clk
                    edge from *e0* - 4 to *e1* + 3 of resets of one to three
                    edges (24 cases) and checks bvalid and RSP_ADDR. *W* =
                    *e1* + 1 and *e1* + 3 are never cfg_clk edges, since the
                    divider restarts at *e1*.
phase_track         S0 = (1024, 0) at every bin of link (0, 0), with *e* = 1,
                    *w* = 0 and *c* = 0, and 0 in every other response word.
                    After a core reset transmitter 0 sends blocks 0 to 7, the
                    256-point transforms of samples 128 *m* to 128 *m* + 255 of
                    one complex signal (random, up to 32 in each component),
                    and transmitters 1 to 7 send 0. A COMMIT before each block
                    start sets the offset. Track 1 is 4, 4, 5, 5, 6, 7, 7, 8.
                    Track 2 is 3, 5, 4, 7, 9, 10, 255, 1, with steps of both
                    parities at odd and at even blocks.
==================  ===========================================================

``phase_track`` transforms receiver 0's 256 beats of each block back with a
direct DFT, keeps samples 128 to 255 and fits them by least squares to the
input samples shifted continuously, from phase 0 at block 0 and at each
block's own offset. Every block must give the ratio of block 0, and block 0
must give 0.5. The tolerance comes from the rounding. Each out bin is within
0.75 of half the exact shifted bin in each component (0.25 from the rounded
input bin, 0.5 from the fabric's round half up), so by Parseval the kept
half is off by at most 0.75 sqrt(2) in the 2-norm, and the ratio by at most
0.75 sqrt(2) / \|z\|, which is 0.0033 to 0.0037 here. The largest bin
component is 1,116 (1,082 in the sign-off entry), so nothing saturates. The beats are also compared with
the reference, as in every run.

On the 1.6 RTL
--------------

Each new run was made alone in the simulator on ``b8e9b55``'s rtl/ with
``+id=46444306``, and in its sign-off entry as well.

=====================================  ===============  ===============
Run                                    ``b8e9b55``      ``0500544``
=====================================  ===============  ===============
``reset_load_start``                   fail             pass
``phase_track``                        fail             pass
entry of ``rsp_load``,                 fail             pass
``reset_load_edge``,
``reset_load_start``
entry of ``axi_map``, ``phase_track``  fail             pass
=====================================  ===============  ===============

First errors::

    reset_load_start
    ERROR edge 5464 (513616): RSP_ADDR = e0e at W = e0, reset of 1: bvalid at edge 5460, expected 5458 (L = e0 + 1)
    ERROR edge 5470 (514180): RSP_ADDR = e0e at W = e0, reset of 1: RSP_ADDR reads 00000e0e response 00 after the reset, expected 000
    phase_track
    ERROR edge 6028 (566632): block 2 bin 0 receiver 0: expected ff3a0128 seen 00c7fed8
    ERROR edge 9211 (865834): track 1 block 2, offset 5 after 4: kept half -0.5000+0.0000j of the continuous shift, block 0 0.5000+0.0001j

On ``b8e9b55`` bvalid rose at *L* + 4 in form (a), and at *L* + 4 to *L* + 6
in form (b), and RSP_ADDR read the written value after the resets in all 13
cases. The sweep failed only at *W* = *e0* of a one-edge reset. In
``phase_track`` the ratio was -0.5 in blocks 2, 3, 5 and 6 of track 1 and in
blocks 2 and 5 of track 2, and 0.5 in the others. The continuity verdicts
are printed past the error print limit.

Negative runs
-------------

``make bench-negative`` gave 168 of 168 as expected (12 runs on the sources
and on 13 patches) in 4 min 5 s.

===================================  ======  ==  ==  ==  ==  ==  ==  ==  ==
Patch                                W       wl  st  bb  rs  fs  pt  rl  rx
===================================  ======  ==  ==  ==  ==  ==  ==  ==  ==
sources                              pass    p   p   p   p   p   p   p   p
phase_from_active_offset (a)         pass    p   F   p   F   F   F   p   p
phase_xor_at_block_zero (b)          pass    F   F   F   F   p   F   p   p
load_done_cleared_by_core_reset (c)  pass    p   p   p   p   p   p   F   p
sign_after_block                     pass    F   F   F   F   p   p   p   p
negate_even_slots                    pass    F   F   F   F   F   p   p   F
negation_wraps                       pass    F   F   F   F   F   p   p   F
phase_kept_by_core_reset             pass    p   p   p   F   p   p   p   p
phase_cleared_by_cfg_reset           pass    p   p   p   F   p   p   p   p
sram_clock_always_on                 fail    F   F   F   F   F   F   F   F
withdraw_ignores_block_start         fail    p   F   p   p   p   p   p   p
withdraw_ignores_copy                fail    p   p   p   p   p   p   p   p
withdraw_keeps_pending               fail    p   F   p   p   p   p   p   p
withdraw_held_by_cfg_reset           1 of 4  p   p   p   p   p   p   p   p
===================================  ======  ==  ==  ==  ==  ==  ==  ==  ==

W stands for the four withdraw runs, wl for ``workload``, st, bb, rs and fs
for ``phase_steps``, ``phase_back_to_back``, ``phase_resets`` and
``phase_full_scale``, pt for ``phase_track``, rl for ``reset_load_start``
and rx for the partition's ``negate_slots``.

(a) The phase bits take the active set's offsets before the load, the rule
of release 1.6. The workload and ``phase_back_to_back`` never change the
parity of a corrected link's offset, so they pass.

(b) The started flag is ignored, so block 0 after a core reset XORs in its
own offsets. ``phase_full_scale`` starts on the cleared set, whose offsets
are even, and passes. In ``phase_track`` every block of track 2 (from *d* =
3) reads -0.5.

(c) The load acknowledge of release 1.6, ``load_done <= load_request &
rst_q2``.

First errors of the new patches::

    phase_track           phase_from_active_offset          fail    as-expected
        ERROR edge 6028 (566632): block 2 bin 0 receiver 0: expected ff3a0128 seen 00c7fed8
    phase_back_to_back    phase_xor_at_block_zero           fail    as-expected
        ERROR edge 4904 (460976): block 0 bin 0 receiver 0: expected 0cb60adc seen f224f079
    phase_track           phase_xor_at_block_zero           fail    as-expected
        ERROR edge 10004 (940376): block 8 bin 0 receiver 0: expected fff0fffa seen 00110006
    reset_load_start      load_done_cleared_by_core_reset   fail    as-expected
        ERROR edge 5464 (513616): RSP_ADDR = e0e at W = e0, reset of 1: bvalid at edge 5460, expected 5458 (L = e0 + 1)

``phase_track`` passes on phase_kept_by_core_reset, because the offsets of
track 1 after block 0 sum to 42, so track 2 starts from phase 0 either way.
``phase_resets`` covers that patch.

Results
-------

==========================================  ====================================
Run                                         Result
==========================================  ====================================
12 entries of the sign-off bench in the     12 of 12 pass, at 941 ps and 833 ps
simulator, on ``0500544``
``signoff run`` of fdc_top,                 design 14 of 14, bench 15 of 15,
``--only design,bench``                     bench_block_cycles 512
``signoff run`` of fdc_top_1200,            design 14 of 14, bench 15 of 15
``--only design,bench``
``make bench-negative``                     168 of 168 as expected, 4 min 5 s
==========================================  ====================================

In Verilator the 12 runs took 8.7 s of simulation together at 941 ps
(``rtl_simulation_s``) and 7.4 s at 833 ps. The entry of ``rsp_load``,
``reset_load_edge`` and ``reset_load_start`` is now the longest, with 42,335
edges of the watchdog's 60,000, and that of ``axi_map`` and ``phase_track``
has 22,581.

Coverage, mutants, gate simulations and the partition's sign-off were not
run. The RTL change adds the started flag and a new load_done term, so the
mutant draw of fdc_top can change.

The first CI of release 1.6.1
-----------------------------

CI on a clean checkout of the 1.6.1 sources failed after 2,038 s in ``make
bench-negative``, and passed on two later clean checkouts of the same
commit. Its last 25 lines held only as-expected rows, so the run that failed
was not shown. Two changes followed, and neither touches the RTL, the
layouts or what a run checks.

**The judge of a run.** A run is judged ``fail`` when its log has an
``ERROR`` line that is not the bench's own. The judge was ``grep "^ERROR"
LOG | grep -qv "bench:"`` in a shell with ``pipefail``. The second grep
stops at its first match, so the first can die of SIGPIPE while it still
writes, and the pipeline then fails. Only the runs of
``sram_clock_always_on`` have enough errors for that: their logs hold 160
model errors. On one of those logs the old pipeline failed 4 of 300 tries.
With the second grep reading all of its input (``grep -v "bench:" >
/dev/null``) it failed none.

A loop of the target on a clean checkout beside a CI run showed the same
failure. ``phase_back_to_back`` and ``reset_load_start`` on
``sram_clock_always_on`` were judged ``broken``, with exit status 1 and the
model's errors in the log. After the change, two runs of the target in that
checkout gave 168 of 168 as expected. The target now also lists each
unexpected run after the table, with its exit status and the last lines of
its log, and the four-state check no longer ends a pipeline early.

**The testbench's build in Verilator.** That CI also took 34 min, against
about 10.5 min at release 1.6, and most of it went to the sign-off
command's C++ builds of the top testbench (bench, coverage and mutants of
both levels). Verilator inlines every task and function into its caller and
unrolls loops of constant bounds. Every run was called from two places,
the first run's case and the ``+then`` case, and all of them sat in the one
initial process. The build came to 167.5 MB of C++, nearly all of it in two
functions of 86 and 82 MB. Two changes cut it:

- Each run is now a process of its own. ``run_named`` starts it by number
  from one call site and waits for it to end.
- A ``/* verilator unroll_disable */`` comment stands before each of the
  testbench's 130 loops that start a line.

============================================  ==========  ==========
Top testbench, sign-off's Verilator options    before      after
============================================  ==========  ==========
C++ written                                   167.5 MB    22.9 MB
Largest file                                  86 MB       3.7 MB
Verilation                                    102 s       12 s
C++ build, 4 jobs, idle machine               --          121 s
Sign-off bench of fdc_top in CI               1,642 s     247 s
Sign-off mutants of fdc_top in CI             --          643 s
============================================  ==========  ==========

The "before" build and bench times come from the CI run on a clean checkout
of ``02203a4``. The "after" build and bench times come from ``4cee4cf``. A
build of the 86 MB file alone ran more than 11 min before it was stopped.

The 12 entries of the sign-off bench print the same lines in Verilator as
before the change, with only the simulator's own report lines dropped from
the comparison. The same holds in the simulator of ``make
bench-negative`` for all 24 runs, for a ``+then`` chain and for an unknown
run name.

CI on a clean clone of ``4db0017`` with an empty HOME, alone on the
machine: 20 passed, 0 failed in 16 min 11 s (971 s). The sign-off bench of
fdc_top ended 219 s and its mutants 544 s after the start of its function checks, beside the flow.
