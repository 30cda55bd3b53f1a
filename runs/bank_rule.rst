bank-rule: the response-word rule of the partition
===================================================

Each response bank of ``fdc_rx`` queues incoming words in two entries and
writes the oldest one into its SRAM at every edge without a read. A word
that arrives while both entries are full and the bank is read overwrites a
queued word. Nothing stated or checked how many words one bank may take.

The rule follows from the queue. Since a bank is never read at two
consecutive edges, it writes at least *k* words in any 2 *k* consecutive
edges, so the queue holds at most two words exactly when one bank gets at
most *k* + 1 words in any 2 *k* consecutive edges. The interface
description now states it at the partition ports, with examples. The
earlier wording, no three words to one bank within three edges, was wrong
both ways. Three words at consecutive edges are safe, and pairs such as
*e*, *e* + 1, *e* + 3, *e* + 4, *e* + 6, *e* + 7 keep it and still lose a
word.

The bank now has one immediate assertion. Out of reset it fails when a word
arrives with two words queued and no write at that edge, which is the read
case. Synthesis ignores it, and the netlist of ``make BUILD=build/rule
synth-rx`` is identical to that of the unchanged RTL:

=====================  ==============  ==============
Cell count             RTL unchanged   with assertion
=====================  ==============  ==============
Logic                  12,728          12,728
Registers              2,506           2,506
Standard cells         15,234          15,234
=====================  ==============  ==============

Both levels' sign-off benches pass with it, each with all twelve runs::

    PASS  bench        15 of 15 items passed, 112 s     (fdc_top)
    PASS  bench        15 of 15 items passed, 120 s     (fdc_rx)

Partition testbench
-------------------

``tb/fdc_rx_tb.sv`` drives the partition's ports alone, keeps its own model
of the banks and of the lane arithmetic, and compares every bin. It fills
all four banks, then runs three blocks of reads. In the first two it sends
words at the rule's limit to random banks, timed against the read edges,
and the third reads every word back. Run ``rule_break`` sends four words to
one bank at consecutive edges, with reads at the second and the fourth.

===============  ===========================================================
Run              Result (seed 1)
===============  ===========================================================
``rule_edge``    BENCH PASS, 337 words after the 1,024 that fill the banks,
                 768 of 768 bins checked, 35 to 48 reads per bank with two
                 words queued
``rule_break``   the assertion fails at the fourth word, in
                 ``g_lane[1].u_bank``
===============  ===========================================================

``tests/checks/test_bank_rule.py`` repeats both runs in the simulator and
also runs ``rule_edge`` on the two queue mutants described below, which
must fail.

Queue mutants and the property check
------------------------------------

Two control mutants of the bank survived the partition's mutant check:
90 (bit 2 of queue entry 1 written with every word) and 95 (the tail entry's
data written in every cycle). Both are visible within the rule.
``rule_edge`` catches them, and with the partition bench added as an extra
bench the mutant check of ``fdc_rx`` catches 20 of 20 control mutants
(18 of 20 before) and 30 of 30 of the other draw::

    32:90,control,caught,"fdc_rx_tb.test=rule_edge,seed=1",...
    37:95,control,caught,"fdc_rx_tb.test=rule_edge,seed=1",...

An extra bench does not count at a release, where the bar is met by the top
bench alone.

``make property-bank`` runs ``checks/bank_property.py`` twice. It proves
with SymbiYosys (k-induction to depth 12, from zeros with rst_n low in the
first cycle) that the bank never takes a word into a full queue while the
traffic keeps to the rule, and shows a counterexample once the rule is left
out. The second run builds a miter of the RTL and each mutant, with the
SRAM wrapper cut out at its pins, and compares the read and write enables,
the address while either is set, the write data while writing and the
response word, under the narrower traffic of no two words to one bank at
consecutive edges. Both mutants are proved equal there, and a last case
without that limit must fail. Output of ``make property-bank`` at commit
``ef638d9``, which added it::

    PASS traffic rule: proved, k-induction to depth 12, 1.7 s
    PASS traffic rule left out: fails as expected, counterexample with ...
        reset at steps 0, words at 1,2,3,4, reads at 2,4
    2 passed, 0 failed
    PASS traffic rule: proved, k-induction to depth 12, 1.6 s
    PASS mutant 90: proved, k-induction to depth 12, 11.9 s
    PASS mutant 95: proved, k-induction to depth 12, 14.9 s
    PASS mutant 95 without the rule: fails as expected, counterexample with ...
        reset at steps 0,5, words at 0,1,2,3, reads at 2,4
    run time 30.0 s
    4 passed, 0 failed

The whole target takes 33 s, and CI runs it. Under the interface rule
itself the mutants are visible: each gives a counterexample of three words
at consecutive edges after reset (``--rule window`` with the mutants, 6.6 s):

=====================  =========  ================================================
Case                   Verdict    Detail
=====================  =========  ================================================
mutant 90              differs    words at steps 1 to 3, read at 3, SRAM address
                                  differs
mutant 95              differs    words at steps 1 to 3, reads at 2 and 4, SRAM
                                  write data differs
=====================  =========  ================================================

So the mutants show only when two words reach one bank at consecutive edges.
The top sends that only after a response-address load, and the top bench
does not time a load against the reads so as to fill a queue, which is why
only the partition testbench catches them. The claim of an earlier README,
that no traffic within the rule reaches them, was wrong and is withdrawn.

Not checked
-----------

The property check starts from zeros, as the sign-off mutant proofs do,
and takes the read data as a free input common to both copies. The
partition bench runs at one clock and one seed per run in sign-off.

The top's traffic
-----------------

The partition's draw of the folded sources (ID 32'h4644_4305) makes the
same two changes, now numbered 90 and 97. Both are caught by the partition
testbench alone (``signoff run signoff/fdc_rx.toml -j 4 --only
lock,design,bench,coverage,mutants``)::

    90,control,caught,"fdc_rx_tb.test=rule_edge,seed=1","rtl/fdc_bank.sv:30: bit 1 of 'queued_address[tail] <= write_address'
        stuck at 1 as the condition of 'queued_address[tail] <= write_address', in the logic of g_lane[1].u_bank.queued_address
        (Yosys's $bwmux, pin S, bit 10 of 16)"
    97,control,caught,"fdc_rx_tb.test=rule_edge,seed=1","rtl/fdc_bank.sv:29: g_lane[3].u_bank.write_request stuck at 1 as the
        condition of 'if (write_request) begin', in the logic of g_lane[3].u_bank.queued_data"

Mutant 90 writes bit 2 of entry 1 with every word, as the property check's
mutant 90 does, and mutant 97 writes the tail entry's data in every cycle,
as its mutant 95 does. Each sits in one bank of the partition. The proof
above allows no two words to one bank at consecutive edges, but the top
sends two such words after a response-address load, so it did not show that
either mutant stays hidden under the top's traffic.

``make property-bank`` now has a third run that takes the top's traffic
instead: at most two words to one bank in any four consecutive edges, as the
interface description states for the top. Such traffic also keeps the
window rule, and both are assumed. The induction needs one more lemma, that
the queue is full only just after an edge with a read and with words at
that edge and the one before, so that the next edge writes the oldest word.
Mutant 95 is proved equal to the RTL. Mutant 90 is named with ``--differs``
and must give a counterexample, which is the load pair with a read at the
second word::

    PASS traffic rule: proved, k-induction to depth 12, 0.9 s
    PASS mutant 90: fails as expected, counterexample with 'if (original_read_enable || original_write_enable)
        assert (original_address == mutant_address);' fails, reset at steps 0,6, words at 0,1,4,5, reads at 2,5 (...)
    PASS mutant 95: proved, k-induction to depth 12, 15.0 s
    PASS mutant 95 without the rule: fails as expected, counterexample with ... reset at steps 0,5,
        words at 0,1,2,3, reads at 2,4 (...)
    run time 19.0 s
    4 passed, 0 failed

The run was seen to fail with the roles swapped (``--rule pairs --differs
"mutant 95"``): mutant 90 gives a counterexample and mutant 95 is proved
although it must fail, 2 passed, 2 failed, exit 1. A name that matches no
mutant fails at once. The existing negative tests of the check still pass
(``tests/checks/test_bank_property.py``, 6 passed), and the whole target
takes 37 s.

So mutant 97 cannot show under the top's traffic, and only a testbench that
sends three words to one bank at consecutive edges, as the partition
testbench does, reaches it. Mutant 90 can show at the top, and the top
testbench run ``load_pair`` catches it (run record ``tb-4305``). The earlier
statement that the proof covers the line 29 mutant under the top's traffic
rested on the narrower rule, and it holds only with this third run.
