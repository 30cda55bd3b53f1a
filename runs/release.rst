release: release 1.0, clean rebuild and sign-off of both levels
===============================================================

A fresh clone of commit ``778d2df``, with ``build/`` an empty link under
``/var/cache``, ran ``make signoff SIGNOFF_OPTIONS=--release``: both levels
from RTL to GDS with every hand-off view (``make views``), then
``signoff run signoff/LEVEL.toml --release`` on the partition and on the
top, whose record check compared the figures with ``runs/signoff.csv``
without rewriting it, then ``make checks``. Every step passed on its first
run, and the whole target took 41 min 37 s on four threads a tool.

================================================  =============  ==========
Step                                              Time           Result
================================================  =============  ==========
Both levels to GDS, every view (``make views``)   7 min 53 s     built
Sign-off of ``fdc_rx`` with ``--release``         10 min 19 s    PASS
Sign-off of ``fdc_top`` with ``--release``        16 min 56 s    PASS
Project checks (``make checks``)                  6 min 29 s     all passed
================================================  =============  ==========

The layouts are those of the sign-off at ``8762ae5`` recorded in
``top-power``: the routed DEF of the top is byte for byte the same, and
every sign-off figure equals the recorded one. At a release the partition's
extra testbench does not count, so its control mutants stand at 18 of 20
(bar 14), with the two queue mutants of ``bank-rule`` alive.

Partition sign-off, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  crossings    2 of 2 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  electrical   13 of 13 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  corners      11 of 11 items passed, 130 s
    PASS  macros       7 of 7 items passed, 136 s
    PASS  bench        15 of 15 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 226 s
    PASS  routing      6 of 6 items passed, 251 s
    PASS  rtl          7 of 7 items passed, 314 s
    PASS  exceptions   3 of 3 items passed, 326 s
    PASS  clocks       10 of 10 items passed, 326 s
    PASS  constrained  19 of 19 items passed, 326 s
    PASS  sdc          20 of 20 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 469 s
    PASS  mutants      2 of 2 items passed, 476 s
    PASS  drc          3 of 3 items passed, 520 s
    PASS  power        3 of 3 items passed, 538 s
    PASS  ir           2 of 2 items passed, 617 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fdc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top sign-off, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  macros       11 of 11 items passed, 80 s
    PASS  crossings    2 of 2 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 97 s
    PASS  slack        36 of 36 items passed, 98 s
    PASS  corners      11 of 11 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  rtl          6 of 6 items passed, 126 s
    PASS  bench        15 of 15 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  routing      6 of 6 items passed, 173 s
    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  clocks       13 of 13 items passed, 332 s
    PASS  constrained  19 of 19 items passed, 337 s
    PASS  sdc          20 of 20 items passed, 340 s
    PASS  gatesim      24 of 24 items passed, 357 s
    PASS  power        3 of 3 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 458 s
    PASS  ir           2 of 2 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 483 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks (``make checks``), the closing line of each:

=========================================  ==============
Check                                      Result
=========================================  ==============
floorplan, fdc_rx placed                   26 passed
floorplan, fdc_top placed                  56 passed
floorplan, fdc_rx routed                   26 passed
floorplan, fdc_top routed                  56 passed
scan shift and capture, fdc_rx             9 passed
scan shift and capture, fdc_top            25 passed
four-state reset check                     11 passed
flat timing, SS and FF                     12 passed
clock budgets                              43 passed
cell mix                                   5 passed
=========================================  ==============

Flat timing across both levels with extracted parasitics gave setup WNS of
+23.1 ps at SS and +208.0 ps at FF, worst hold +17.5 ps at SS and +7.9 ps at
FF, no negative slack, and a flat skew of 30.2 ps at SS and 41.1 ps at FF
over 13,347 flop and SRAM clock pins. Insertion is 415.7 ps on clk and
407.1 ps on cfg_clk at SS. The partition clock pins are reached at 206.8 to
207.7 ps, the store SRAM clock pins at most 3.9 ps ahead of the top's flops
and the cfg_clk flops within 11.0 ps of them. Hold buffers are 2.6% of the
partition's cell area and 3.8% of the top's, and SLVT cells 11.7% and 1.6%.
The scan check captured once on every chain, with scan_en changed two clock
periods before each edge.

Not run here: nothing of the sign-off command was left out. The DRC deck
ran on a sample of the die's windows, as the command does for a die of this
size, and LVS traced the GDS's metal to the cells' pins, since ASAP7 has no
device-level deck. The bank property check (``make property-bank``) is not
part of ``make signoff``; CI runs it.
