release-1.1: release 1.1, clean rebuild and sign-off of both levels
===================================================================

A fresh clone of commit ``351b26e``, with ``build/`` an empty link under
``/var/cache``, ran ``make signoff SIGNOFF_OPTIONS=--release``: both levels
from RTL to GDS with every hand-off view (``make views``), then
``signoff run signoff/LEVEL.toml --release`` on the partition and on the
top, whose record check compared the figures with ``runs/signoff.csv``
without rewriting it, then ``make checks``. Every step passed on its first
run, and the whole target took 48 min 14 s on four threads a tool. A CI run
of a later commit shared the machine during the sign-off of the top, whose
time is longer for it.

================================================  =============  ==========
Step                                              Time           Result
================================================  =============  ==========
Both levels to GDS, every view (``make views``)   8 min 51 s     built
Sign-off of ``fdc_rx`` with ``--release``         10 min 53 s    PASS
Sign-off of ``fdc_top`` with ``--release``        20 min 46 s    PASS
Project checks (``make checks``)                  7 min 44 s     all passed
================================================  =============  ==========

The layouts are those of the sign-off at ``a5b5a6b`` recorded in
``rx-power``: the routed DEFs of both levels are byte for byte the same,
and every sign-off figure equals the recorded one (record 15 of 15 at each
level). Both power goals pass: ``fdc_rx`` 28.917 mW (at most 30) and
``fdc_top`` 195.04 mW (at most 200). At a release the partition's extra
testbench does not count, so its control mutants stand at 18 of 20 (bar
14), with the two queue mutants of ``bank-rule`` alive (``fdc_bank.sv``
lines 29 and 30).

The partition's post-route stage made the same twelve swaps as in
``rx-power``, and the top's detailed route left 34 violations on 20 nets
after its first pass, then 30, 21 and none after its three re-route
passes.

Partition sign-off, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  crossings    2 of 2 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  macros       7 of 7 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  corners      11 of 11 items passed, 153 s
    PASS  slack        36 of 36 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  bench        15 of 15 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  rtl          7 of 7 items passed, 336 s
    PASS  exceptions   3 of 3 items passed, 357 s
    PASS  constrained  19 of 19 items passed, 357 s
    PASS  clocks       10 of 10 items passed, 357 s
    PASS  sdc          20 of 20 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 554 s
    PASS  power        3 of 3 items passed, 564 s
    PASS  drc          3 of 3 items passed, 565 s
    PASS  ir           2 of 2 items passed, 652 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS fdc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top sign-off, as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  macros       11 of 11 items passed, 70 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  crossings    2 of 2 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  rtl          6 of 6 items passed, 148 s
    PASS  electrical   13 of 13 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  corners      11 of 11 items passed, 155 s
    PASS  routing      6 of 6 items passed, 200 s
    PASS  bench        15 of 15 items passed, 308 s
    PASS  exceptions   3 of 3 items passed, 402 s
    PASS  clocks       13 of 13 items passed, 414 s
    PASS  constrained  19 of 19 items passed, 417 s
    PASS  sdc          20 of 20 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  power        3 of 3 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 573 s
    PASS  lvs          7 of 7 items passed, 578 s
    PASS  ir           2 of 2 items passed, 580 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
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
equivalence of the final fdc_rx netlist    EQUIVALENT (exit 0)
=========================================  ==============

Flat timing across both levels with extracted parasitics gave setup WNS of
+29.6 ps at SS and +243.2 ps at FF, worst hold +14.7 ps at SS and +5.9 ps at
FF, no negative slack, and a flat skew of 33.0 ps at SS and 33.3 ps at FF
over 13,347 flop and SRAM clock pins. Insertion is 417.9 ps on clk and
422.9 ps on cfg_clk at SS. The partition clock pins are reached at 198.2 to
200.4 ps, the partitions' SRAM clock pins 10.3 ps (SS) and 5.9 ps (FF) after
their earliest flop, the store SRAM clock pins at most 15.1 ps ahead of the
top's flops and the cfg_clk flops within 17.9 ps of them. Hold buffers are
2.6% of the partition's cell area and 3.6% of the top's, and SLVT cells
14.9% and 0.3%. The scan check captured once on every chain, with scan_en
changed two clock periods before each edge. The routed partition's final
netlist is equal to the RTL, certificate checked.

Against release 1.0 (``release.rst``):

=============================  ===========  ===========
Figure                         1.0          1.1
=============================  ===========  ===========
fdc_rx power                   36.6 mW      28.9 mW
fdc_top power                  225.9 mW     195.0 mW
fdc_rx setup at SS             +27.9 ps     +34.0 ps
fdc_rx hold at FF              +3.2 ps      +5.7 ps
fdc_top setup at SS            +68.2 ps     +80.7 ps
fdc_top hold at FF (func)      +6.4 ps      +6.5 ps
fdc_top hold at FF (shift)     +5.5 ps      +6.5 ps
Flat setup at SS               +23.1 ps     +29.6 ps
Flat hold at FF                +7.9 ps      +5.9 ps
=============================  ===========  ===========

Not run here: nothing of the sign-off command was left out. The DRC deck
ran on a sample of the die's windows, as the command does for a die of this
size, and LVS traced the GDS's metal to the cells' pins, since ASAP7 has no
device-level deck. The bank property check (``make property-bank``) is not
part of ``make signoff``; CI runs it.
