tb-1.3: testbench and model for release 1.3
============================================

Release 1.3 reads the ID register as 32'h4644_4303, with its low byte on tie
cells in ``fdc_revision``. The testbenches of 1.2 left two rules of the
interface description unchecked, and both are now checked:

* a response word accepted at *e0* is lost (section Core reset),
* from *p0* + 1 of a partition reset, bin_valid is 0 until the first group
  after the reset (section Response words).

Changes against 1.2
-------------------

The base is the 1.2 testbench and model, that is the frozen 1.1 sources
with the 1.2 patches of ``eco/`` applied. The model is unchanged. Its
``written_words`` already loses a word accepted from *e0* to *e1* - 1, and
it has no ID value.

==========================  ===================================================
File                        Change
==========================  ===================================================
``tb/fdc_ref_pkg.sv``       ID_VALUE is 32'h4644_4303
``tb/fdc_tb.sv``            A word accepted at *e0* is kept out of the
                            response log and judged at the first out beat
                            that reads its address. A word accepted at
                            *e0* + 1, and rsp_ready driven 1 at *e0*, now
                            fail. Around a core reset the stream offers a new
                            word at *e0* in place of a copy of the stored one.
                            Each load case of ``reset_load_edge`` adds a word
                            at *e0* and fails if it is not read back as lost.
``tb/fdc_rx_tb.sv``         ``reset_queue`` keeps bin_valid under check
                            through the partition reset, checks that the reset
                            splits the bins of group 62 two before and two
                            after *p0*, and fails if bin_valid was not watched
                            through the reset.
``designs/fdc_rx.json``     the bench lists ``rtl/fdc_revision.sv``
``checks/four_state.sh``    each kit cell that the RTL instantiates is looked
                            up in the PDK's cell models, and a cell without a
                            model fails
==========================  ===================================================

At 1.2 the top testbench let a word at *e0* or *e0* + 1 through as "may be
lost", and only a copy of the word already stored could be sent there, so
that written and lost could not be told apart. The partition testbench
stopped watching bin_valid at *p0* and started again once rw_ready was 1.

Each check seen to fail
-----------------------

Both failing designs are copies of the work tree in a scratch folder with
one line of RTL changed.

**Word at e0 written.** In ``fdc_rsp.sv`` the router's valid no longer
takes ``rst_q1``, so a word whose handshake saw rst_n low goes on to its
partition::

    rw_valid[index] <= word_valid & (word_address[11:10] == index[1:0]);

``signoff run signoff/fdc_top.toml -j 4 --only design,bench`` on that copy
fails in four runs. The 1.2 testbench, with only its ID value changed,
passes on the same copy (bench 15 of 15 items).

::

    FAIL  bench        11 of 15 items passed, 126 s
    ERROR edge 6317 (5944297): word accepted at e0 5689 written to 52b: block 3 bin 43 receiver 1 reads 07020616, expected 0627fdcb
    ERROR edge 10286 (9679126): word accepted at e0 9718 written to a0d: block 6 bin 13 receiver 2 reads 06ebff3a, expected 07bffddb

The first error is from ``core_reset``, the second from
``rsp_load +then=reset_load_edge``. ``core_reset_late`` and ``reset_pulse``
fail in the same way.

**Bin during the partition reset.** In ``fdc_rx.sv`` the serializer's
pending bits of lanes 0 to 2 take their reset from rw_ready, one edge late,
so lane 2's bin of group 62 leaves at *p0* + 1::

    if (!rw_ready) begin

The partition testbench, run alone in the simulator with
``+test=reset_queue +seed=1``, fails in all three resets of the run. The 1.2
testbench passes on the same copy, since it stopped watching bin_valid at
*p0*.

::

    ERROR edge 1551 (1459491): bin_valid 1 at p0 + 1, before the first group after the partition reset
    BENCH FAIL

On the same copy ``signoff run signoff/fdc_rx.toml -j 4 --only design,bench``
also fails ``core_reset``, ``core_reset_late`` and ``reset_pulse`` of the top
testbench ("out beat with no block due"), since the stray bin reaches
out_valid.

Results
-------

Every figure is from the run named in its row, on the work tree with the
1.3 RTL. The sign-off runs were made from the project's root with ``-j 4``
and ``--only lock,design,bench``, and once more with ``mutants`` added for
the mutant rows. At the partition two control mutants were caught by the
partition testbench alone, both in the bank's queue write at
``fdc_bank.sv`` lines 29 and 30 (``rule_edge``), so the top testbench alone
reaches 90% there. At the top every mutant of this draw was caught.

==================================  ==========================================
Run                                 Result
==================================  ==========================================
``signoff run`` of fdc_top          SIGNOFF PARTIAL, lock 2 of 2, design 14 of
                                    14, bench 15 of 15 items
``signoff run`` of fdc_rx           SIGNOFF PARTIAL, lock 2 of 2, design 14 of
                                    14, bench 15 of 15 items
``checks/four_state.sh``            11 passed, 0 failed
``pytest model``                    11 passed
``pytest`` of the four-state check  3 passed
mutants of fdc_rx                   30 of 30 caught, control 20 of 20 (2 and
                                    3 set aside as idle RAM pins or scan mode)
mutants of fdc_top                  30 of 30 caught, control 20 of 20 (1
                                    proved equivalent, 1 set aside)
==================================  ==========================================

In the top's sign-off bench every word sent at *e0* was read back as lost:
one each in ``core_reset``, ``core_reset_late`` and ``reset_pulse``, and nine
in ``rsp_load +then=reset_load_edge``. These runs take the testbench's
default seed 1. The partition testbench ran ``rule_edge`` and
``reset_queue`` with seeds 1 and 2 in the simulator, all BENCH PASS, and
bin_valid was watched at 10 to 18 edges from *p0* + 1 in each reset.

Before its fix ``checks/four_state.sh`` listed only the model file of the
clock gate, and on the 1.3 RTL it failed in the simulator, which found no
module named TIEHIx1_ASAP7_75t_R or TIELOx1_ASAP7_75t_R. It now takes each
kit cell that the RTL instantiates from the PDK's cell models. With a PDK
folder that lacks the simple cells it stops before the simulation::

    FAIL cell model: TIEHIx1_ASAP7_75t_R not found under .../verilog/stdcell
    0 passed, 2 failed

Not run
-------

The ``[[extra_bench]]`` runs of the partition testbench count only in the
mutants and coverage checks, so ``--only bench`` does not run them. They
ran in the simulator and in the partition's mutant run. Gate-level
simulation, coverage and every check after synthesis were not run on the
1.3 RTL. The model's tests are unchanged and were run only as they stand.
