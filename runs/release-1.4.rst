release-1.4: release 1.4, clean rebuild and sign-off of the partition, the 1.3 top and the 1.4 top
==================================================================================================

A fresh clone of commit ``2c18735``, with ``build/`` an empty link under
``/var/cache``, ran ``make signoff SIGNOFF_OPTIONS=--release``: both 1.3
levels from RTL to GDS, then the 1.4 top by the metal-only ECO on the routed
1.3 top, with every hand-off view and the spares lists (``make views``), then
``signoff run signoff/LEVEL.toml --release`` on ``fdc_rx``, ``fdc_top`` (the
1.3 top, the base) and ``fdc_top_eco`` (the 1.4 top), whose record checks
compared the figures with ``runs/signoff.csv`` without rewriting it, then
``make checks`` on the levels that ship, ``fdc_rx`` and the 1.4 top. Every
step passed on its first run, and the whole target took 32 min 29 s (exit
status 0). A CI run of the same commit shared the machine for its first
8 min 25 s (16 passed, 0 failed), and ``make metal-paths``, ``make
revision-timing REVISION_LEVEL_DIR=build/metal/fdc_top``, ``make pictures``
for the used-spares picture and ``make gds-layers`` ran in the same clone,
at low priority, beside the sign-off.

================================================  =============  ==========
Step                                              Time           Result
================================================  =============  ==========
``fdc_rx`` to GDS, every view                     1 min 10 s     built
``fdc_top`` (1.3) to GDS, every view              3 min 2 s      built
1.4 top by ``make eco-metal``, every view         1 min 25 s     built
Mode SDCs and spares lists                        9 s            built
Sign-off of ``fdc_rx`` with ``--release``         6 min 24 s     PASS
Sign-off of ``fdc_top`` with ``--release``        7 min 45 s     PASS
Sign-off of ``fdc_top_eco`` with ``--release``    8 min 42 s     PASS
Project checks (``make checks``)                  3 min 52 s     all passed
================================================  =============  ==========

The step times are read from the files that each step wrote last. Every
sign-off figure equals the one recorded: ``fdc_rx`` and ``fdc_top`` against
the ``--record`` sign-offs of the build of ``6d55cd3`` (record 15 of 15,
the 1.3 figures), and ``fdc_top_eco`` against its ``--record`` sign-off of
the build of ``1edde52`` (record 15 of 15). The routed DEFs of both
tops in this run are byte for byte those of that build. At a release the
partition's extra testbench does not count, so its control mutants stand
at 90% (bar 70%), with the queue mutants of ``fdc_bank.sv`` lines 29 and 30
alive under the top testbench.

Verdicts, as printed::

    SIGNOFF PASS fdc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fdc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off of the 1.4 top, as printed (notes left out but those of goals)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  electrical   13 of 13 items passed, 51 s
    PASS  slack        36 of 36 items passed, 56 s
    PASS  crossings    2 of 2 items passed, 60 s
    PASS  macros       11 of 11 items passed, 61 s
    PASS  frozen       16 of 16 items passed, 62 s
    PASS  corners      11 of 11 items passed, 65 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  rtl          6 of 6 items passed, 117 s
    PASS  exceptions   3 of 3 items passed, 148 s
    PASS  clocks       13 of 13 items passed, 151 s
    PASS  constrained  19 of 19 items passed, 156 s
    PASS  sdc          20 of 20 items passed, 165 s
    PASS  bench        15 of 15 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  routing      6 of 6 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 227 s
    PASS  power        3 of 3 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 308 s
    PASS  ir           2 of 2 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 359 s
    PASS  drc          3 of 3 items passed, 519 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
        note: nets_rerouted = 38, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_block_cycles=512 synth_cells=10318 die_area_um2=82802
      core_area_um2=10933 cell_area_um2=2287.1 wire_length_um=2.0486e+05
      power_mw=195.51 period_ns=0.941 setup_slack_ns=0.034104
      hold_slack_ns=0.004854 timed_endpoints=17422 exceptions=1
      excepted_endpoints=0
    SIGNOFF PASS fdc_top_eco: 31 passed; not applicable: antenna, rebuilt,
      faults

The figures line is wrapped here. The frozen check found no change to the
base layers, ports, pins, pin order, outline, clock tree or any of M5 to M9
and V4 to V8, with cells added, removed, resized and moved all 0 (goals 7 of
7). IR drop, from the ir checks: 0.351% on VDD and 0.340% on VSS in the
partition, and 0.845% on VDD and 1.000% on VSS at both tops, each against
1.5%. Power: 29.0 mW (partition), 195.51 mW (1.3 top) and 195.51 mW (1.4
top), against 30.0 and 200 mW.

Figures lines of the other two sign-offs::

    fdc_rx: bench_block_cycles=512 synth_cells=15314 die_area_um2=15126
      core_area_um2=15079 cell_area_um2=2582.7 wire_length_um=1.0449e+05
      power_mw=29.001 period_ns=0.941 setup_slack_ns=0.024316
      hold_slack_ns=0.00373 timed_endpoints=10956 exceptions=1
      excepted_endpoints=0
    fdc_top: bench_block_cycles=512 synth_cells=10189 die_area_um2=82802
      core_area_um2=10933 cell_area_um2=2287.1 wire_length_um=2.0458e+05
      power_mw=195.51 period_ns=0.941 setup_slack_ns=0.034109
      hold_slack_ns=0.002722 timed_endpoints=17422 exceptions=1
      excepted_endpoints=0

Project checks
--------------

``make checks`` on ``build/fdc_rx`` and ``build/metal/fdc_top``, closing
lines::

    checks/floorplan.py fdc_rx (placed)                    45 passed, 0 failed
    checks/floorplan.py fdc_rx (final)                     45 passed, 0 failed
    checks/floorplan.py fdc_top (1.4 final, --eco)         102 passed, 0 failed
    checks/scan_shift.py fdc_rx                            9 passed, 0 failed
    checks/scan_shift.py fdc_top (1.4 final)               25 passed, 0 failed
    checks/four_state.sh (patched RTL)                     11 passed, 0 failed
    checks/flat_timing.py (1.4 top)                        12 passed, 0 failed
    checks/clock_budget.py (1.4 top)                       43 passed, 0 failed
    checks/cell_mix.py (1.4 top)                           5 passed, 0 failed
    equivalence-rx-final                                   EQUIVALENT

Lines from them::

    PASS spare cells of the chip: 1872 (4 x 384 + 336), 18 used, 1854 free
    PASS used spare to the cells it connects: max 18.9 um (spare_15_nand2_0)
    PASS register to the nearest spare group: max 25.5 um, mean 9.2 um
    PASS SS setup WNS: 19.7 ps        PASS SS worst hold: 15.0 ps
    PASS FF setup WNS: 193.1 ps       PASS FF worst hold: 7.2 ps
    PASS SS skew: 37.2 ps over 13581 pins    PASS FF skew: 32.3 ps
    PASS SS clk insertion: 428.1 ps   PASS SS cfg_clk insertion: 436.9 ps
    PASS SS u_rx0..3 skew: 13.8 ps    PASS FF u_rx0..3 skew: 9.6 ps
    PASS SS u_rx0..3 clk pin: 195.2 to 195.5 ps
    PASS SS u_rx0..3 SRAM clock pins: +9.2 ps from the earliest flop (FF +4.9 ps)
    PASS fdc_rx hold buffers: 2.3%    PASS fdc_top hold buffers: 3.5%
    PASS fdc_rx SLVT cells: 11.5%     PASS fdc_top SLVT cells: 1.1%
    PASS whole design SLVT cells: 9.7%

Beside the sign-off, in the same clone: ``make revision-timing`` passed on
the 1.4 top (every read arc timed, worst hold +58.3 ps at FF on bit 0),
``make gds-layers`` found M2, V1, V2, M3, V3 and M4 changed and the
partition's cell unchanged on all 43 layers, and ``make metal-paths`` gave
the figures of the record ``metal-1.4``.
