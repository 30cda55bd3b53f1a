release-1.5: release 1.5, clean rebuild and sign-off of both levels at both grades
===================================================================================

A fresh clone of commit ``e227565``, with ``build/`` an empty link under
``/var/cache``, ran ``make signoff SIGNOFF_OPTIONS=--release``: both levels
from RTL to GDS at 833 ps with every hand-off view and the SDC views of both
grades (``make views``), then ``signoff run signoff/NAME.toml --release`` on
``fdc_rx`` and ``fdc_top`` at 941 ps and ``fdc_rx_1200`` and
``fdc_top_1200`` at 833 ps, whose record checks compared the figures with
``runs/signoff.csv`` without rewriting it, then ``make checks`` with the
flat timing and clock budget checks at both grades. Every step passed on its
first run, and the whole target took 36 min 1 s (exit status 0). A CI run of
the same commit on a clean clone with an empty HOME shared the machine for
its first 10 min 31 s (19 passed, 0 failed).

================================================  =============  ==========
Step                                              Time           Result
================================================  =============  ==========
Both levels to GDS with every view                4 min 46 s     built, 0 DRC
Sign-off of ``fdc_rx`` with ``--release``         7 min 11 s     PASS
Sign-off of ``fdc_rx_1200`` with ``--release``    5 min 43 s     PASS
Sign-off of ``fdc_top`` with ``--release``        7 min 8 s      PASS
Sign-off of ``fdc_top_1200`` with ``--release``   7 min 3 s      PASS
Project checks (``make checks``)                  4 min 10 s     all passed
================================================  =============  ==========

The step times are read from the files that each step wrote last. Every
record check was 15 of 15: the partition's figures against the ``--record``
sign-offs of the build of ``da3a536``, the top's against those of the clean
top of ``d95d5f7``. The routed DEFs of both levels in this run are byte for
byte those of that build. At a release the partition's own testbench does
not count, so its control mutants stand at 90% (bar 70%).

Verdicts, as printed::

    SIGNOFF PASS fdc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdc_rx_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fdc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off of the top at 833 ps, as printed (notes left out)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  crossings    3 of 3 items passed, 35 s
    PASS  macros       11 of 11 items passed, 35 s
    PASS  parasitics   3 of 3 items passed, 40 s
    PASS  electrical   13 of 13 items passed, 40 s
    PASS  slack        36 of 36 items passed, 41 s
    PASS  corners      11 of 11 items passed, 42 s
    PASS  clocks       13 of 13 items passed, 132 s
    PASS  exceptions   3 of 3 items passed, 134 s
    PASS  constrained  19 of 19 items passed, 134 s
    PASS  rtl          6 of 6 items passed, 135 s
    PASS  sdc          20 of 20 items passed, 137 s
    PASS  bench        15 of 15 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  routing      6 of 6 items passed, 142 s
    PASS  power        3 of 3 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 187 s
    PASS  ir           2 of 2 items passed, 198 s
    PASS  gatesim      24 of 24 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 360 s
    PASS  drc          3 of 3 items passed, 421 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_block_cycles=512 synth_cells=10315 die_area_um2=82802 core_area_um2=10933 cell_area_um2=2323.5 wire_length_um=2.103e+05 power_mw=221.71 period_ns=0.833 setup_slack_ns=0.020753 hold_slack_ns=0.008344 timed_endpoints=17550 exceptions=2 excepted_endpoints=20

Sign-off figures
----------------

===========================  ============  ============  ============  ============
Figure                       fdc_rx        fdc_rx_1200   fdc_top       fdc_top_1200
===========================  ============  ============  ============  ============
Period of clk                941 ps        833 ps        941 ps        833 ps
Setup, SS                    +131.9 ps     +23.9 ps      +128.8 ps     +20.8 ps
Hold, worst                  +1.9 ps       +1.9 ps       +8.3 ps       +8.3 ps
Power, workload at TT        29.25 mW      32.98 mW      196.65 mW     221.71 mW
Power goal                   30.0 mW       33.8 mW       200 mW        225.9 mW
IR drop, worst rail          0.54%         0.61%         1.01%         1.14%
Cells after synthesis        14,767        14,767        10,315        10,315
===========================  ============  ============  ============  ============

Project checks
--------------

================================================  =================  =================
Check                                             941 ps             833 ps
================================================  =================  =================
Flat timing, setup at SS and FF                   +127.5, +261.3 ps  +19.5, +153.3 ps
Flat timing, hold at SS and FF                    +13.5, +5.2 ps     +13.5, +5.2 ps
Flat skew at SS and FF                            35.9, 37.6 ps      35.9, 37.6 ps
Clock budgets (insertion 410.8 ps on clk and      47 of 47           47 of 47
406.0 ps on cfg_clk at SS)
================================================  =================  =================

The checks that do not depend on the period ran once: floorplan and scan
46 of 46 on the placed and the final partition and 102 of 102 on the placed
and the final top, scan shift 9 of 9 (partition) and 25 of 25 (top),
four-state 11 of 11, cell mix 5 of 5 (hold buffers 2.1% and 3.6% of cell
area, SLVT 8.4% and 2.3% of cells, 7.2% over the whole design), and the
partition's final netlist EQUIVALENT to the RTL.

Not run
-------

The functional ECO and metal-only ECO rules are not part of this release
and were not run. ``make revision-timing`` and the class sessions of the
run record ``grade-1200`` ran on the build of the record, whose DEFs equal
this run's, and not in this clone. ``make speed-timing`` was not run on the
release layout.
