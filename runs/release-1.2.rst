release-1.2: release 1.2, clean rebuild and sign-off of all four configurations
=================================================================================

A fresh clone of commit ``a8299bd``, with ``build/`` an empty link under
``/var/cache``, ran ``make signoff SIGNOFF_OPTIONS=--release``: both levels
from RTL to GDS with every hand-off view, the patched sources, the ECO of
both levels on those 1.1 databases with every view (``make views``), then
``signoff run signoff/LEVEL.toml --release`` on ``fdc_rx``, ``fdc_top``,
``fdc_rx_eco`` and ``fdc_top_eco``, whose record checks compared the
figures with ``runs/signoff.csv`` without rewriting it, then ``make
checks`` on the 1.1 and the ECO'd levels. Every step passed on its first
run, and the whole target took 71 min 16 s on four threads a tool. A CI
run of the same commit shared the machine for its first 17 minutes.

================================================  =============  ==========
Step                                              Time           Result
================================================  =============  ==========
Both 1.1 levels to GDS, every view                9 min 5 s      built
ECO of both levels with every view                2 min 33 s     built
Sign-off of ``fdc_rx`` with ``--release``         9 min 39 s     PASS
Sign-off of ``fdc_top`` with ``--release``        14 min 15 s    PASS
Sign-off of ``fdc_rx_eco`` with ``--release``     9 min 49 s     PASS
Sign-off of ``fdc_top_eco`` with ``--release``    14 min 28 s    PASS
Project checks (``make checks``)                  11 min 16 s    all passed
================================================  =============  ==========

The step times are read from the files that each step wrote last. The
routed DEFs of all four levels are byte for byte those of the ``--record``
sign-offs at ``cd2b8c6`` (1.2, recorded in ``a8299bd``) and ``a5b5a6b``
(1.1), and every sign-off figure equals the recorded one (record 15 of 15
at each configuration). The ECO gave 31 cells added, 23 removed and 116
nets rerouted in the partition, and 3 added and 7 nets rerouted at the top,
with no start cell moved or resized (record ``eco-1.2``). At a release the
partition's extra testbench does not count, so its control mutants stand
at 19 of 20 (bar 14), with the queue mutant of ``fdc_bank.sv`` line 29
alive.

Sign-off of the ECO'd partition, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  macros       7 of 7 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 105 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  crossings    2 of 2 items passed, 113 s
    PASS  corners      11 of 11 items passed, 118 s
    PASS  frozen       7 of 7 items passed, 123 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  routing      6 of 6 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  bench        15 of 15 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 191 s
    PASS  exceptions   3 of 3 items passed, 238 s
    PASS  constrained  19 of 19 items passed, 238 s
    PASS  clocks       10 of 10 items passed, 238 s
    PASS  sdc          20 of 20 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  rtl          7 of 7 items passed, 389 s
    PASS  gatesim      24 of 24 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 470 s
    PASS  drc          3 of 3 items passed, 478 s
    PASS  power        3 of 3 items passed, 511 s
    PASS  ir           2 of 2 items passed, 585 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fdc_rx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off of the ECO'd top, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  macros       11 of 11 items passed, 76 s
    PASS  electrical   13 of 13 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  slack        36 of 36 items passed, 92 s
    PASS  crossings    2 of 2 items passed, 104 s
    PASS  corners      11 of 11 items passed, 106 s
    PASS  frozen       6 of 6 items passed, 107 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  rtl          6 of 6 items passed, 162 s
    PASS  bench        15 of 15 items passed, 261 s
    PASS  exceptions   3 of 3 items passed, 274 s
    PASS  constrained  19 of 19 items passed, 303 s
    PASS  clocks       13 of 13 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 313 s
    PASS  sdc          20 of 20 items passed, 314 s
    PASS  routing      6 of 6 items passed, 331 s
    PASS  gatesim      24 of 24 items passed, 333 s
    PASS  power        3 of 3 items passed, 374 s
    PASS  mutants      2 of 2 items passed, 420 s
    PASS  ir           2 of 2 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 444 s
    PASS  drc          3 of 3 items passed, 862 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fdc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The 1.1 base configurations gave ``SIGNOFF PASS fdc_rx: 29 passed`` and
``SIGNOFF PASS fdc_top: 30 passed``, with the same check lists as in
``release-1.1.rst`` (the frozen check has nothing to judge there).

Project checks (``make checks``), the closing line of each:

=========================================  ==============  ==============
Check                                      1.1 levels      ECO'd levels
=========================================  ==============  ==============
floorplan, fdc_rx placed                   27 passed       n/a
floorplan, fdc_top placed                  57 passed       n/a
floorplan, fdc_rx routed                   27 passed       27 passed
floorplan, fdc_top routed                  57 passed       57 passed
scan shift and capture, fdc_rx             9 passed        9 passed
scan shift and capture, fdc_top            25 passed       25 passed
four-state reset check                     11 passed       11 passed
flat timing, SS and FF                     12 passed       12 passed
clock budgets                              43 passed       43 passed
cell mix                                   5 passed        5 passed
equivalence of the final fdc_rx netlist    EQUIVALENT      EQUIVALENT
=========================================  ==============  ==============

The ECO'd levels' scan check simulates the routed netlists, and their
four-state check runs the patched RTL. The equivalence of the ECO'd
partition is against the patched RTL.

Flat timing of the ECO'd levels with extracted parasitics gave setup WNS of
+29.5 ps at SS and +243.2 ps at FF, worst hold +14.7 ps at SS and +6.0 ps at
FF, no negative slack, and a flat skew of 33.0 ps at SS and 33.4 ps at FF
over 13,347 flop and SRAM clock pins. Insertion is 417.9 ps on clk and
422.9 ps on cfg_clk at SS. The partition clock pins are reached at 198.2 to
200.4 ps, the partitions' SRAM clock pins 10.4 ps (SS) and 5.9 ps (FF) after
their earliest flop, the store SRAM clock pins at most 15.1 ps ahead of the
top's flops and the cfg_clk flops within 17.9 ps of them. Skew inside a
partition is 12.0 ps (SS) and 10.3 ps (FF). Hold buffers are 2.6% of the
partition's cell area and 3.6% of the top's, SLVT cells 14.9% and 0.3%, and
the partition's utilization 54.4%.

Against release 1.1 (``release-1.1.rst``):

=============================  ===========  ===========
Figure                         1.1          1.2 ECO
=============================  ===========  ===========
fdc_rx power                   28.917 mW    28.919 mW
fdc_top power                  195.04 mW    195.04 mW
fdc_rx setup at SS             +34.0 ps     +34.0 ps
fdc_rx hold at FF              +5.7 ps      +5.7 ps
fdc_top setup at SS            +80.7 ps     +80.7 ps
fdc_top hold at FF             +6.5 ps      +6.5 ps
Flat setup at SS               +29.6 ps     +29.5 ps
Flat hold at FF                +5.9 ps      +6.0 ps
fdc_rx IR drop                 0.44%        0.44%
fdc_top IR drop                1.00%        1.00%
Synthesized cells              15,144       15,314
                               10,315       10,206
=============================  ===========  ===========

The synthesized counts are those of the patched RTL's own synthesis, which
is the reference of the ECO's equivalence check. The layouts hold the 1.1
netlists with the ECO's changes.

Not run here: nothing of the sign-off command was left out. The DRC deck
ran on a sample of the die's windows, as the command does for a die of this
size, and LVS traced the GDS's metal to the cells' pins, since ASAP7 has no
device-level deck. The bank property check (``make property-bank``) and the
ECO's testbench runs in CI are not part of ``make signoff``; CI ran them on
the same commit (16 passed, 0 failed, 16 min 13 s).
