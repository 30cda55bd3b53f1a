release-1.3: release 1.3, clean rebuild and sign-off of both levels
===================================================================

A fresh clone of commit ``78f5e12``, with ``build/`` an empty link under
``/var/cache``, ran ``make signoff SIGNOFF_OPTIONS=--release``: both levels
from RTL to GDS with every hand-off view and the spares lists (``make
views``), then ``signoff run signoff/LEVEL.toml --release`` on ``fdc_rx``
and ``fdc_top``, whose record checks compared the figures with
``runs/signoff.csv`` without rewriting it, then ``make checks`` on the
final levels. Every step passed on its first run, and the whole target
took 43 min 24 s on four threads a tool (exit status 0). A CI run of the
same commit shared the machine for its first 10 minutes.

================================================  =============  ==========
Step                                              Time           Result
================================================  =============  ==========
``fdc_rx`` to GDS, every view                     1 min 50 s     built
``fdc_top`` to GDS, every view                    5 min 32 s     built
Mode SDCs and spares lists of both levels         27 s           built
Sign-off of ``fdc_rx`` with ``--release``         11 min 12 s    PASS
Sign-off of ``fdc_top`` with ``--release``        17 min 4 s     PASS
Project checks (``make checks``)                  7 min 13 s     all passed
================================================  =============  ==========

The step times are read from the files that each step wrote last. Every
sign-off figure equals the one recorded by the ``--record`` sign-offs of
the build of ``6d55cd3`` (record 15 of 15 at each level). At a release the
partition's extra testbench does not count, so its control mutants stand
at 90% (bar 70%), with the queue mutants of ``fdc_bank.sv`` lines 29 and 30
alive under the top testbench.

Sign-off of the partition, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  macros       7 of 7 items passed, 74 s
    PASS  crossings    2 of 2 items passed, 91 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 120 s
    PASS  parasitics   3 of 3 items passed, 121 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  corners      11 of 11 items passed, 123 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 367 s
    PASS  rtl          7 of 7 items passed, 413 s
    PASS  bench        15 of 15 items passed, 471 s
    PASS  gatesim      24 of 24 items passed, 480 s
    PASS  exceptions   3 of 3 items passed, 488 s
    PASS  clocks       10 of 10 items passed, 489 s
    PASS  constrained  19 of 19 items passed, 489 s
    PASS  sdc          20 of 20 items passed, 489 s
    PASS  mutants      2 of 2 items passed, 508 s
    PASS  drc          3 of 3 items passed, 524 s
    PASS  power        3 of 3 items passed, 600 s
    PASS  ir           2 of 2 items passed, 671 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_block_cycles=512 synth_cells=15314 die_area_um2=15126
      core_area_um2=15079 cell_area_um2=2582.7 wire_length_um=1.0449e+05
      power_mw=29.001 period_ns=0.941 setup_slack_ns=0.024316
      hold_slack_ns=0.00373 timed_endpoints=10956 exceptions=1
      excepted_endpoints=0
    SIGNOFF PASS fdc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of the top, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  macros       11 of 11 items passed, 54 s
    PASS  crossings    2 of 2 items passed, 98 s
    PASS  electrical   13 of 13 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  corners      11 of 11 items passed, 105 s
    PASS  slack        36 of 36 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  rtl          6 of 6 items passed, 270 s
    PASS  bench        15 of 15 items passed, 331 s
    PASS  coverage     3 of 3 items passed, 362 s
    PASS  exceptions   3 of 3 items passed, 364 s
    PASS  constrained  19 of 19 items passed, 365 s
    PASS  clocks       13 of 13 items passed, 365 s
    PASS  routing      6 of 6 items passed, 365 s
    PASS  sdc          20 of 20 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 387 s
    PASS  power        3 of 3 items passed, 439 s
    PASS  mutants      2 of 2 items passed, 474 s
    PASS  ir           2 of 2 items passed, 490 s
    PASS  lvs          7 of 7 items passed, 512 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_block_cycles=512 synth_cells=10189 die_area_um2=82802
      core_area_um2=10933 cell_area_um2=2287.1 wire_length_um=2.0458e+05
      power_mw=195.51 period_ns=0.941 setup_slack_ns=0.034109
      hold_slack_ns=0.002722 timed_endpoints=17422 exceptions=1
      excepted_endpoints=0
    SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures lines are wrapped here. IR drop, from the ir check: 0.351% on
VDD and 0.340% on VSS in the partition, 0.845% on VDD and 1.000% on VSS at
the top, each against 1.5%.

Project checks (``make checks``), the closing line of each:

=========================================  ==============
Check                                      Result
=========================================  ==============
floorplan and spares, fdc_rx placed        41 passed
floorplan and spares, fdc_top placed       91 passed
floorplan and spares, fdc_rx final         41 passed
floorplan and spares, fdc_top final        91 passed
scan shift and capture, fdc_rx             9 passed
scan shift and capture, fdc_top            25 passed
four-state reset check                     11 passed
flat timing, SS and FF                     12 passed
clock budgets                              43 passed
cell mix                                   5 passed
equivalence of the final fdc_rx netlist    EQUIVALENT
=========================================  ==============

Flat timing with extracted parasitics gave setup WNS of +19.7 ps at SS and
+193.1 ps at FF, worst hold +15.0 ps at SS and +7.2 ps at FF, and a flat
skew of 37.2 ps at SS and 32.3 ps at FF over 13,581 flop and SRAM clock
pins. Insertion is 428.1 ps on clk and 436.8 ps on cfg_clk at SS. Skew
inside a partition is 13.8 ps (SS) and 9.6 ps (FF).

Against release 1.2 (``release-1.2.rst``, the ECO'd levels):

=============================  ===========  ===========
Figure                         1.2 ECO      1.3
=============================  ===========  ===========
fdc_rx power                   28.919 mW    29.001 mW
fdc_top power                  195.04 mW    195.51 mW
fdc_rx setup at SS             +34.0 ps     +24.3 ps
fdc_rx hold at FF              +5.7 ps      +3.7 ps
fdc_top setup at SS            +80.7 ps     +34.1 ps
fdc_top hold at FF             +6.5 ps      +2.7 ps
Flat setup at SS               +29.5 ps     +19.7 ps
Flat hold at FF                +6.0 ps      +7.2 ps
fdc_rx IR drop                 0.44%        0.35%
fdc_top IR drop                1.00%        1.00%
Synthesized cells              15,314       15,314
                               10,206       10,189
=============================  ===========  ===========

Release 1.3 is a new layout of every layer, with the spares and the
revision pairs (record ``spares-1.3.rst``), so its slack is not that of an
ECO on 1.1: each level's slack is still above zero at every corner and in
both modes, as the locked limits ask.

Not run here: nothing of the sign-off command was left out. The DRC deck
ran on a sample of the die's windows, as the command does for a die of this
size, and LVS traced the GDS's metal to the cells' pins, since ASAP7 has no
device-level deck. The bank property check (``make property-bank``), the
scan check's negative tests and the run of the ECO scripts on the 1.2
databases are not part of ``make signoff``; CI ran the first two on the
same commit (14 passed, 0 failed, 10 min 6 s, beside this run). The routed
DEFs were not compared with those of the ``--record`` build, whose machine
is gone; the record check compares every recorded figure.
