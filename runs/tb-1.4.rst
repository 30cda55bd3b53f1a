tb-1.4: testbench and model for release 1.4
============================================

Release 1.4 adds the withdraw of a pending COMMIT (a COMMIT write with
wdata[1:0] = 2'b10, interface description, section Withdraw) and reads ID as
32'h4644_4304. The top testbench now checks the withdraw at every cfg_clk
edge around a block start, with nothing pending, through a core reset and a
cfg reset, and the LINK and COMMIT writes that follow it. Each of the three
new runs passes on the patched RTL and was seen to fail on the 1.3 RTL and
on two wrong versions of the change.

Changes against 1.3
-------------------

The 1.3 testbench and model stay as they are. The changes are the patches
``eco/tb.patch`` and ``eco/model.patch``, which ``make metal-src`` applies
with the RTL patch to the copy under ``build/metal/src``.

==========================  ===================================================
File                        Change
==========================  ===================================================
``tb/fdc_ref_pkg.sv``       ID_VALUE is 32'h4644_4304, and T_AXI_ON (3) is
                            added
``tb/fdc_tb.sv``            A withdraw is judged at its handshake edge by the
                            bench's own model: OKAY if a COMMIT is pending and
                            no block start has taken it at or before that edge,
                            which then drops the COMMIT from the model, and
                            SLVERR otherwise. Three new runs use it.
                            ``axi_map`` writes 32'hffff_fffc as its
                            no-effect COMMIT and expects SLVERR for
                            32'hffff_fffe, which is now a withdraw with
                            nothing pending. ``+then`` takes the new runs,
                            and ``+id`` sets the expected ID for runs on the
                            RTL of another release.
``model/fdc_model.py``      ``Fabric.withdraw`` drops a COMMIT that no block
                            has taken and returns whether there was one, with
                            a self-test of its own
``eco/fdc_top.json``        the new runs follow ``commit_edge``,
                            ``core_reset`` and ``cfg_reset``, since the
                            bench has its twelve runs already
==========================  ===================================================

Every existing run and check is kept. The only existing expectation that
changed is the ``axi_map`` write of 32'hffff_fffe to COMMIT, whose outcome
the change itself moves from OKAY to SLVERR.

Tests
-----

Every withdraw is checked for its bresp, and every block that follows for
the active set that it was read with, through the out beats against the
bench's reference. A read of COMMIT at the withdraw's own handshake edge
checks that PENDING read 1 up to *S_m* + ``T_PEND``.

=======================  ======================================================
Run                      Cases
=======================  ======================================================
``withdraw_edge``        A withdraw with nothing pending gets SLVERR. A COMMIT
                         written as 2'b11 sets PENDING, and 2'b11, 2'b00 and
                         four withdraws with partial wstrb then get SLVERR
                         and leave PENDING at 1. A withdraw with no block
                         coming gets OKAY, a second one SLVERR, and the
                         corrected set is committed and read. Then for each
                         *h* from *S_m* - 5 to *S_m* + 4 a COMMIT is
                         withdrawn at *h*, four LINK writes correct the set
                         and a new COMMIT applies it. Block *m* is read with
                         the old set up to *S_m* - 1 and with the committed
                         set from *S_m* on, and block *m* + 1 with the
                         corrected set.
``withdraw_core_reset``  A COMMIT is withdrawn, corrected and committed again
                         while rst_n is low. Withdraws at *e1* - 1, *e1* - 2,
                         *e1* + 2 and *e1* (with *e1* between two cfg_clk
                         edges and on one) each have a read at the same edge.
                         A block with *a_m* = *e0* - 1 starts in the reset,
                         against a withdraw at *S_m* - 1, *S_m*, *S_m* + 1 or
                         *S_m* + 2. The first block after each reset is read
                         with the expected set.
``withdraw_cfg_reset``   A withdraw comes just before a cfg reset. A cfg
                         reset drops a COMMIT, and a withdraw offered in its
                         last cfg_clk cycle is accepted with a read at *f1* +
                         ``T_AXI_ON`` and gets SLVERR. After the reset,
                         withdraws at *S_m* - 1, *S_m* and *S_m* + 2 follow
                         the usual rule.
=======================  ======================================================

In the sign-off bench the three runs follow ``commit_edge``, ``core_reset``
and ``cfg_reset`` (``+then``), and the bench's twelve runs take 1.7 s of
simulation together.

Negative runs
-------------

``make bench-negative`` runs each new test alone in the simulator on four
RTL folders: the patched RTL, the 1.3 RTL (with ``+id=46444303``, so that
the ID read does not decide the run), and the patched RTL with each patch of
``eco/negative/`` on top. ``withdraw_ignores_copy.patch`` drops
``~commit_done`` from withdraw_allowed, and
``withdraw_ignores_block_start.patch`` drops ``~commit_load``. A run counts
as failed only with BENCH FAIL and an error that is not a bench error, and
the target passes only if every run on the patched RTL passes and every run
on the others fails.

=======================  ===========  ===========  ================  ==========
Run                      patched RTL  1.3 RTL      ignores block     ignores
                                                   start             copy
=======================  ===========  ===========  ================  ==========
``withdraw_edge``        pass         fail (7443)  fail (1)          fail (2)
``withdraw_core_reset``  pass         fail (4880)  fail (1)          fail (2)
``withdraw_cfg_reset``   pass         fail (1027)  fail (1)          fail (1)
=======================  ===========  ===========  ================  ==========

The figures in brackets are the errors of each run. On the 1.3 RTL the first
error is the first withdraw's bresp (OKAY for 2'b10 with nothing pending, or
SLVERR where the withdraw must be accepted), and the blocks then read the set
that was not withdrawn. On the wrong patches the only error is the bresp at
*h* = *S_m* or at *h* = *S_m* + 1 and *S_m* + 2, because the block start
takes the set in every case and the out beats stay right::

    withdraw_edge         withdraw_ignores_block_start  fail    as-expected
        ERROR edge 15747 (1480218): withdraw at edge 15745 answered OKAY, expected SLVERR
    withdraw_edge         withdraw_ignores_copy         fail    as-expected
        ERROR edge 17397 (1635318): withdraw at edge 17395 answered OKAY, expected SLVERR
    bench-negative: PASS

The target itself was seen to fail twice. With a wrong patch that changes
only a comment, its three runs passed and were reported as WRONG. With the
simulator command pointed at a missing file, all twelve runs were reported
as broken, so a run that cannot start fails the target on every RTL.

Results
-------

Every figure is from the work tree with ``eco/`` as it stands, after ``make
metal-src``. The sign-off runs were made from the project's root with
``-j 4``.

===========================================  ================================
Run                                          Result
===========================================  ================================
``signoff run`` of fdc_top_eco,              SIGNOFF PARTIAL, lock 1 of 1,
``--only lock,design,bench``                 design 14 of 14, bench 15 of 15
                                             items, bench_block_cycles 512
``signoff run`` of fdc_top_eco,              coverage: lines 313 of 313,
``--only coverage,mutants``                  branches 80 of 80, mutants 30 of
                                             30 caught, control 20 of 20
                                             (1 proved equivalent, 1 set
                                             aside)
``make bench-negative``                      12 of 12 runs as expected
four-state check, ``--rtl`` of the copy      11 passed, 0 failed
model self-test of the patched copy          12 passed
===========================================  ================================

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 88 s
    figures: bench_block_cycles=512
    SIGNOFF PARTIAL fdc_top_eco (not signed off): 3 passed; not run: coverage, mutants, ...

Three mutants of the draw lie in the new withdraw logic of ``fdc_cfg.sv``,
and all were caught: ``~axi_wdata[0]`` of write_withdraw stuck at 1 by
``commit_edge +then=withdraw_edge``, the address compare of write_withdraw
stuck at 0 by ``axi_map``, and the enable of write_cancel stuck at 1 by
``cfg_reset +then=withdraw_cfg_reset``.

The four-state check already had its ``--rtl`` option, and it reads the
patched copy with it unchanged. Pointed at an empty folder it fails on the
missing files (0 passed, 15 failed).

Not run
-------

Gate-level simulation and every check after synthesis were not run on the
patched RTL. The negative runs were made only in the simulator of
``make bench-negative``, not in the sign-off bench, and with the default seed
alone. The four-state bench does not write to COMMIT, so it does not reach
the withdraw logic. The model has no cycle timing, so its withdraw knows
only whether a block has taken the COMMIT, and the edge rule is checked by
the testbench alone.
