tb-4305: testbench runs before the testbench freeze
====================================================

The sources hold the 1.4 withdraw folded in and read ID 32'h4644_4305. Two
runs were added to the top testbench before it is frozen. ``withdraw_cfg_clear``
puts a block start between an accepted withdraw and the clearing edge of a
cfg reset (design review, W1). ``load_pair`` sends the two words of a
response-address load to one bank while the bank is read, which is the only
way the top can fill a bank's queue, and it catches one of the two queue
mutants of the partition that the top testbench left alive (design review,
M18). A third run of the bank property check proves that the other one
cannot show under the top's traffic (run record ``bank-rule``). The RTL is
unchanged.

Changes against 1.4
-------------------

============================  ===================================================
File                          Change
============================  ===================================================
``tb/fdc_tb.sv``              Runs ``withdraw_cfg_clear`` and ``load_pair``,
                              both also taken by ``+then``. A write can hold
                              bready high, so that a response before the
                              clearing edge is not lost. The random sequence of
                              the other runs is unchanged.
``design.json``               ``reset_pulse`` is followed by
                              ``withdraw_cfg_clear``, and ``rsp_timing`` by
                              ``load_pair``. The bench keeps its twelve entries.
``eco/negative/``             ``withdraw_keeps_pending.patch`` and
                              ``withdraw_held_by_cfg_reset.patch``, new
``eco/bench.mk``              ``withdraw_cfg_clear`` joins the runs of ``make
                              bench-negative``, and a wrong patch may name the
                              runs that must fail on it, the others then
                              having to pass
``designs/fdc_rx.json``       ``rsp_timing`` is followed by ``load_pair`` in
                              the partition's sign-off bench too
``checks/bank_property.py``   The traffic rule ``pairs`` (at most two words to
                              one bank in four consecutive edges) with its
                              lemma, and ``--differs`` for a mutant that must
                              show under the rule
``checks/property.mk``        A third run, with ``--rule pairs``
``doc/design_review.rst``     W1 and M18 name the new runs
============================  ===================================================

Runs
----

=======================  ======================================================
Run                      Cases
=======================  ======================================================
``withdraw_cfg_clear``   A COMMIT of a changed set is withdrawn at *h* = *f0*,
                         the edge that first samples cfg_rst_n low, and block
                         *m* starts at *S_m* = *f0* - 2 to *f0* + 4, the
                         clearing edge. The withdraw gets SLVERR up to *S_m* =
                         *h* and OKAY after it. Block *m* and the block after
                         it are read with the committed set for *S_m* <= *h*
                         and with the old set for *S_m* > *h*, through the out
                         beats against the reference. After the reset PENDING
                         and every LINK register read 0.
``load_pair``            For every bank of every receiver, an RSP_ADDR load at
                         *L* = *W* + 1 sends the words accepted at *W* and *W*
                         + 1 to one bank, and a block reads that bank at *W* +
                         3, when the second word arrives. Each receiver takes
                         two blocks, with the first word in queue entry 1 and
                         then in entry 0. The two words go to complement bank
                         addresses that the block reads far from the pair, so
                         a stray bit between the entries changes the next
                         block's out beats.
=======================  ======================================================

Both runs follow a run that leaves the fabric idle. Alone they start from
reset and fill the response memory first. In the sign-off bench of fdc_top
the twelve runs now take 2.7 s of simulation together (1.5 s before).

Wrong patch
-----------

``withdraw_keeps_pending.patch`` drops ``~write_cancel`` from the next state
of PENDING, so a withdraw is answered OKAY but the COMMIT stays pending
until a block takes it or a cfg reset drops it. In ``withdraw_cfg_clear`` the
block that starts after the withdraw then reads the committed set. ``make
bench-negative`` ran the four withdraw runs on the sources and on each of the
four wrong patches, 20 of 20 as expected (lines of the first three patches)::

    withdraw_cfg_clear    withdraw_ignores_block_start  fail    as-expected
        ERROR edge 9295 (873730): withdraw at edge 9293 answered OKAY, expected SLVERR
    withdraw_cfg_clear    withdraw_ignores_copy         fail    as-expected
        ERROR edge 6011 (565034): withdraw at edge 6009 answered OKAY, expected SLVERR
    withdraw_edge         withdraw_keeps_pending        fail    as-expected
        ERROR edge 5765 (541910): read 004: 00000001 response 00, expected 00000000 response 00
    withdraw_cfg_clear    withdraw_keeps_pending        fail    as-expected
        ERROR edge 10960 (1030240): block 7 bin 0 receiver 0: expected 0169f185 seen fb79f815
    bench-negative: PASS

Block 7 is the first block that starts after the withdraw (*S_m* = *f0* +
1). The two earlier patches fail the new run on the bresp at *S_m* = *f0*
and *S_m* = *f0* - 2.

A narrower wrong patch, ``withdraw_held_by_cfg_reset.patch``, in which a
withdraw accepted while cfg_accept is 0 leaves PENDING set
(``~(write_cancel & cfg_accept)``), is a fault that none of the older
withdraw runs shows. ``make bench-negative`` lists ``withdraw_cfg_clear`` as
the one run that must fail on it, and the three others must pass. The
target then ran 20 of 20 as expected::

    withdraw_edge         withdraw_held_by_cfg_reset        pass    as-expected
    withdraw_core_reset   withdraw_held_by_cfg_reset        pass    as-expected
    withdraw_cfg_reset    withdraw_held_by_cfg_reset        pass    as-expected
    withdraw_cfg_clear    withdraw_held_by_cfg_reset        fail    as-expected
        ERROR edge 10960 (1030240): block 7 bin 0 receiver 0: expected 0169f185 seen fb79f815
    bench-negative: PASS

Queue mutants
-------------

At the top level no mutant of ``fdc_bank.sv`` survives. Its draw has one on
line 30 (bit 9 of the entry address inverted) and four on lines 49 and 76,
all caught before and after the change. The two survivors on lines 29 and
30 are in the partition's draw, where the top testbench runs with the
partition at ``dut.u_rx0`` to ``dut.u_rx3`` and only the partition
testbench catches them:

======  ============================================  ===========================
Mutant  Change (``fdc_bank.sv``)                      Answer
======  ============================================  ===========================
90      line 30, bit 2 of queue entry 1 written with  ``load_pair`` catches it
        every word, in ``g_lane[1].u_bank``
97      line 29, the tail entry's data written in     proved invisible under the
        every cycle, in ``g_lane[3].u_bank``          top's traffic
======  ============================================  ===========================

Each was run on the sign-off's own mutant build of the testbench from the
run below, from the project's root (``mutants/bench0/obj/bench
+verilator+seed+1 +verilator+rand+reset+1 +test=... +period_ns=0.941
+signoff_mutant=N``):

============================================  =========  =========  =========
Runs                                          no mutant  90         97
============================================  =========  =========  =========
``+test=rsp_timing +then=load_pair``          pass       fail       pass
``+test=rsp_load +then=reset_load_edge``      pass       pass       pass
``+test=rsp_timing``                          pass       pass       pass
============================================  =========  =========  =========

::

    ERROR edge 8511 (8008851): block 5 bin 45 receiver 0: expected fa01fdb4 seen 05b6ffd3

Bin 45 is lane 1, and block 5 is the block after the first pair of loads.
``reset_load_edge`` also sends a load pair against a read, but to one bank
chosen at random, so it misses a mutant of one lane. Mutant 97 needs three
words to one bank at consecutive edges, which the top never sends, and the
new run of the property check proves it equal to the RTL under the top's
traffic (run record ``bank-rule``). Copies of the RTL with the property
check's mutants 90 and 95, which change every bank, gave the same verdicts
with ``load_pair`` in the simulator of ``make bench-negative``. With every
bank changed, ``reset_load_edge`` also fails on mutant 90.

The partition's sign-off bench lists its own twelve runs in
``designs/fdc_rx.json``. In a trial on a copy of the work tree, with
``+then=load_pair`` added after ``rsp_timing`` in that file, the top
testbench caught mutant 90 and the figure rose from 90% to 95%, and the
file now has that run::

    90,control,caught,"test=rsp_timing,then=load_pair","rtl/fdc_bank.sv:30: bit 1 of 'queued_address[tail] <= ...
    97,control,caught,"fdc_rx_tb.test=rule_edge,seed=1","rtl/fdc_bank.sv:29: g_lane[3].u_bank.write_request ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

Results
-------

The runs before the change were made on a copy of the work tree taken
before it, with the same RTL and a build folder of its own, and without the
lock check, since the lock is found beside the project's root. The runs
after it were made in the work tree. Every sign-off run used ``-j 4``. The
four-state check and the model self-test read none of the changed files.

==============================  ===================  ===================
Check                           Before               After
==============================  ===================  ===================
fdc_top bench                   15 of 15 items,      15 of 15 items,
                                1.5 s simulated      2.7 s simulated
fdc_top coverage                lines 313 of 313,    lines 313 of 313,
                                branches 80 of 80    branches 80 of 80
fdc_top mutants                 30 of 30, control    30 of 30, control
                                20 of 20             20 of 20
fdc_rx bench                    15 of 15 items       15 of 15 items
fdc_rx coverage                 lines 99 of 99,      lines 99 of 99,
                                branches 29 of 29    branches 29 of 29
fdc_rx mutants                  30 of 30, control    30 of 30, control
                                20 of 20 (90% by     20 of 20 (90% by
                                the top testbench    the top testbench
                                alone)               alone)
``make bench-negative``         9 of 9               20 of 20
``make property-bank``          6 passed             10 passed, 37 s
four-state check                11 passed            11 passed
model self-test                 12 passed            12 passed
==============================  ===================  ===================

At fdc_top one control mutant is proved equivalent and one set aside, and at
fdc_rx two of the other draw and three control mutants are set aside, before
and after alike. The lock check passed at both levels (2 of 2). The commands
were these:

::

    signoff run signoff/fdc_top.toml -j 4 --only design,bench,coverage,mutants --out .../tbw/top-before
    signoff run signoff/fdc_rx.toml -j 4 --only design,bench,coverage,mutants --out .../tbw/rx-before
    signoff run signoff/fdc_top.toml -j 4 --only lock,design,bench,coverage,mutants --out .../tbw/top-after
    signoff run signoff/fdc_rx.toml -j 4 --only lock,design,bench,coverage,mutants --out .../tbw/rx-after
    make bench-negative BUILD=.../tbw/build
    make property-bank BUILD=.../tbw/build
    bash checks/four_state.sh --work .../tbw/four_state
    /usr/bin/python3 -m pytest -q -p no:cacheprovider model
    /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/checks/test_bank_property.py

The folder ``.../tbw`` is a cache folder outside the work tree, and
``BUILD`` was set so that nothing was written under ``build/``. The trial
ran ``signoff run signoff/fdc_rx.toml -j 4 --only
design,bench,coverage,mutants`` on its copy. The sign-off summaries after
the change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 316 s
    PASS  bench        15 of 15 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 462 s
    SIGNOFF PARTIAL fdc_top (not signed off): 5 passed; not run: gatesim, ...

    PASS  mutants      2 of 2 items passed, 352 s
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL fdc_rx (not signed off): 5 passed; not run: gatesim, ...

Not run
-------

Gate-level simulation and every check after synthesis were not run. The
negative runs and the module-wide mutant copies ran only in the simulator
of ``make bench-negative``, and with the default seed. The sign-off mutant
check ran with its default draw only, so the entry 0 half of ``load_pair``
was seen to fail only on a copy of the RTL in which bit 5 of entry 0 takes
every word. The figures of the partition's sign-off bench with
``load_pair`` in ``designs/fdc_rx.json`` are those of the sign-off run of
the next base (run record ``base-4305``).
