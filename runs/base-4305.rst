base-4305: the next base at 941 ps, and its timing at 833 ps
=============================================================

The sources after release 1.4 hold its withdraw and read ID 32'h4644_4305.
A fresh clone of commit ``96bca7e``, with ``build/`` an empty link under
``/var/cache``, ran ``make signoff``: both levels from RTL to GDS with every
view, then ``signoff run signoff/LEVEL.toml`` on ``fdc_rx`` and ``fdc_top``,
whose record checks compared the figures with ``runs/signoff.csv``, then
``make checks``. Every step passed on its first run, and the target took
23 min 9 s (exit status 0). A CI run of the same commit shared the machine
for its first 8 min 24 s (15 passed, 0 failed).

=====================================  ===========  ==========================
Step                                   Time         Result
=====================================  ===========  ==========================
``fdc_rx`` to GDS, every view          1 min 7 s    built
``fdc_top`` to GDS, every view         2 min 28 s   built, 0 DRC
Sign-off of ``fdc_rx``                 7 min 48 s   PASS, record 15 of 15
Sign-off of ``fdc_top``                7 min 50 s   PASS, record 15 of 15
Project checks (``make checks``)       3 min 56 s   all passed
=====================================  ===========  ==========================

The step times are read from the files that each step wrote last. The
partition's sources are those of 1.3, and its final DEF is byte for byte
that of the 1.3 build, so its figures equal the recorded 1.3 ones. The
top's figures were recorded first by ``make signoff
SIGNOFF_OPTIONS=--record`` on a build of the same sources in the build
folder of release 1.4 (commit ``96bca7e`` holds them), and the top's final
DEF of that build is byte for byte the one of the fresh clone. Before that
record, a sign-off of that build failed only the record check, on setup
slack (0.0889 ns against the 1.3 top's 0.0341 ns), as a new layout must.

Verdicts, as printed::

    SIGNOFF PASS fdc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At this commit the partition's sign-off bench runs ``load_pair`` too, and
its control mutants stand at 95% by the top testbench alone (90% at 1.4);
the queue mutant of ``fdc_bank.sv`` line 29 is the one left (run record
``tb-4305``).

Sign-off at 941 ps
------------------

================================  ==============  ==============  ==============
Figure                            fdc_rx          fdc_top 1.3     fdc_top next
================================  ==============  ==============  ==============
Setup, SS                         +24.3 ps        +34.1 ps        +88.9 ps
Hold, FF and SS, both modes       +3.7 ps         +2.7 ps         +7.9 ps
Power (workload, TT)              29.0 mW         195.5 mW        195.4 mW
IR drop, worst rail               0.35%           1.00%           1.14%
Cells (synthesis)                 15,314          10,318          10,318
================================  ==============  ==============  ==============

The top's worst setup path is no longer rsp_valid into the response
pointer (record ``top-slack-1.3``), which now has +88.9 ps. The project's
checks on the new top:

- Flat timing: setup +19.7 ps at SS (the partition's lane paths), hold
  +24.2 ps at SS and +7.2 ps at FF, skew 26.9 ps (SS) and 38.1 ps (FF).
- Clock budgets: insertion 424.6 ps on clk and 417.7 ps on cfg_clk at SS,
  partition clock pins 194.0 to 197.3 ps, store SRAM clock pins 4.4 ps
  (SS) and 10.3 ps (FF) before the top flops' mean (bound 30 ps).
- Cell mix: hold buffers 4.0% of the top's cell area, SLVT 0.4% of its
  cells and 9.5% over the whole design.
- Floorplan 100 of 100 on the placed and the final top, scan 25 of 25,
  four-state 11, and the partition's routed netlist EQUIVALENT to the RTL.
- ``make revision-timing``: all eight revision bits timed on tie-high and
  tie-low at SS and FF, worst hold +53.8 ps (bit 0 at FF).

The flow's final stage now times each mode and corner in a session of its
own, with the constraints read on the extracted wires, and gives the worst
of every path group (``final/timing.rpt``):

===========  =========  =========  =========  =========
Level        func SS    func FF    shift SS   shift FF
===========  =========  =========  =========  =========
fdc_rx       +19.4      +319.7     +2,587.2   +2,755.1
  hold       +24.9      +6.0       +24.9      +6.0
fdc_top      +88.0      +250.8     +2,240.8   +2,607.3
  hold       +23.1      +8.1       +24.3      +8.1
===========  =========  =========  =========  =========

For the top it is within 1 ps of sign-off on setup and 0.2 ps on hold. For
the partition it reads setup 4.9 ps low and hold 2.3 ps high; where the two
timers differ there has not been looked into. The old report gave the first
path group alone, +88.9 ps for the 1.3 top against sign-off's +34.1 ps.

Timing at 833 ps
----------------

``make speed-timing`` copied the constraints to ``build/speed/`` with the
functional clk period at 833 ps (cfg_clk follows at 1,666 ps) and every
other value as it stands. The partition's port budget, which the file
derives from the period, was kept at 40% of 941 ps (376.4 ps), and the top's
I/O delays (380, 470 and 940 ps) are fixed numbers. Sessions timed the
partition alone, the top with the partition's SS view, and the flat
design, at SS in functional mode on the routed databases above. Nothing
committed changed for it.

=========  ========  ===========  ==========
View       WNS       TNS          Failing
=========  ========  ===========  ==========
fdc_rx     -88.6 ps  -12,961.4    258
fdc_top    -44.0 ps  -916.9       41
flat       -88.6 ps  -52,768.8    1,069
=========  ========  ===========  ==========

The 20 worst endpoints of the partition, and so of the flat design (five
paths in each of the four copies), are all lane multiply and accumulate:
products and accumulators fed from the lane input registers
(``samples_d3``, ``start_d4``, ``complement_d2``) or the response
registers. Those of the top are all port paths into the AXI registers
(axi_araddr into axi_rdata, axi_awaddr into the staged offsets and
weights), whose 940 ps input budget leaves 726 ps of the 1,666 ps cfg_clk.

Worst path of each group, among the 1,000 worst endpoints of each path group
and the 1,000 worst paths from SRAM outputs (depth counts the cells between
launch and capture; share is the SRAM clock-to-output over the data
arrival):

=============================  =========  ======  =====  ======================
Group (view)                   Slack      Depth   Share  Path
=============================  =========  ======  =====  ======================
Lane multiply and accumulate   -88.6 ps   24      none   samples_d3[39] to
(fdc_rx)                                                 product_im_re[22]
Port paths (fdc_top)           -44.0 ps   12      none   axi_araddr[8] to
                                                         axi_rdata[10]
Crossbar (fdc_top)             +4.0 ps    15      none   slot_select[0] to
                                                         read_address[11]
Response path (fdc_top)        +56.7 ps   5       none   rw_ready of u_rx3 to
                                                         rsp_ready
Port paths (fdc_rx)            +43.8 ps   7       none   rw_addr[9] to a queue
                                                         entry
Store SRAM reads (fdc_top)     +352.8 ps  1       30%    store SRAM 3 read
                                                         data to the crossbar
Response SRAM reads (fdc_rx)   +465.4 ps  1       46%    response SRAM read
                                                         data to response_word
AXI, internal (fdc_top)        +1,203 ps  4       none   read_ready to
                                                         axi_rdata[23]
=============================  =========  ======  =====  ======================

The SRAM reads have room at 833 ps. Their clock-to-output (239.8 ps) is a
third to a half of the data arrival, and rests on the typical-only SRAM
views derated by 10%. The speed job is therefore the lanes' arithmetic (24
cells deep, 89 ps short), the AXI port budgets at the shorter cfg_clk, and
the crossbar's address path, which has 4 ps left.

Not run: hold, FF and shift mode at 833 ps, and the top with partition
views written at 833 ps (the views are those of the 941 ps constraints,
whose arcs do not depend on the period). The flat session reads the top's
constraints, so its partition paths are timed without the partition's port
budgets, as in the flat timing check.
