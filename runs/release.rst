release: clean rebuild and sign-off of both levels
==================================================

A fresh checkout of commit ``1ca8818`` was built with
``make final-rx final-top`` (7 minutes on four threads, both levels to GDS
and every hand-off view), then signed off level by level with
``signoff run signoff/LEVEL.toml --record``, and the project's own checks ran
with ``make checks`` (5 minutes). The partition passed on the first run.

The top's first run failed one item of the structure check: 21 top inputs
that no logic reads (the low two bits of both AXI addresses and the write
data bits outside every register's fields). The interface description
says that those bits are ignored, so they are listed under ``[[allow]]``
with that reason (commit ``7c5d8a7``, which changes only the sign-off
configuration), and the top was signed off again on the same databases.
Every other group of the first run had passed.

Partition sign-off, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 166 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  corners      11 of 11 items passed, 166 s
    PASS  crossings    2 of 2 items passed, 518 s
    PASS  macros       7 of 7 items passed, 573 s
    PASS  power        3 of 3 items passed, 575 s
    PASS  exceptions   3 of 3 items passed, 608 s
    PASS  constrained  19 of 19 items passed, 608 s
    PASS  clocks       10 of 10 items passed, 608 s
    PASS  sdc          20 of 20 items passed, 608 s
    PASS  routing      6 of 6 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 678 s
    PASS  coverage     3 of 3 items passed, 720 s
    PASS  bench        15 of 15 items passed, 728 s
    PASS  ir           2 of 2 items passed, 811 s
    PASS  gatesim      24 of 24 items passed, 922 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  mutants      2 of 2 items passed, 1120 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdc_rx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top sign-off, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 98 s
    PASS  electrical   13 of 13 items passed, 99 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  corners      11 of 11 items passed, 100 s
    PASS  bench        15 of 15 items passed, 332 s
    PASS  coverage     3 of 3 items passed, 343 s
    PASS  crossings    2 of 2 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 352 s
    PASS  macros       11 of 11 items passed, 352 s
    PASS  routing      6 of 6 items passed, 378 s
    PASS  rtl          6 of 6 items passed, 401 s
    PASS  power        3 of 3 items passed, 456 s
    PASS  exceptions   3 of 3 items passed, 466 s
    PASS  clocks       13 of 13 items passed, 466 s
    PASS  constrained  19 of 19 items passed, 466 s
    PASS  sdc          20 of 20 items passed, 467 s
    PASS  lvs          7 of 7 items passed, 477 s
    PASS  ir           2 of 2 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1438 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project checks (``make checks``), the closing line of each:

=========================================  ==============
Check                                      Result
=========================================  ==============
floorplan, fdc_rx placed                   26 passed
floorplan, fdc_top placed                  56 passed
floorplan, fdc_rx routed                   26 passed
floorplan, fdc_top routed                  56 passed
scan shift, fdc_rx                         4 passed
scan shift, fdc_top                        20 passed
four-state reset check                     11 passed
flat timing, SS and FF                     12 passed
clock budgets                              43 passed
cell mix                                   5 passed
=========================================  ==============

Flat timing across both levels with extracted parasitics gave setup WNS of
+23.1 ps at SS and +227.0 ps at FF, worst hold +19.6 ps at SS and +7.8 ps at
FF, no negative slack, and a flat skew of 34.5 ps at SS and 41.1 ps at FF
over 13,347 flop and SRAM clock pins. The partition clock pins are reached at
205.1 to 206.4 ps, the store SRAM clock pins 24.3 ps ahead of the top's flops
and the cfg_clk flops 14.1 ps ahead. Hold buffers are 2.6% of the
partition's cell area and 3.9% of the top's, and SLVT cells 11.7% and 0.3%.

Not run here: nothing of the sign-off command was left out. The DRC deck
ran on a sample of the die's windows, as the command does for a die of this
size, and LVS traced the GDS's metal to the cells' pins, since ASAP7 has no
device-level deck.
