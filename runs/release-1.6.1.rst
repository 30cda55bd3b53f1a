Release 1.6.1
=============

Release 1.6.1 is commit ``006c951``. It holds the RTL, flow and layouts of
commit ``da8caec``, which corrects the phase rule and the RSP_ADDR load at
a core reset (specification, section Release 1.6.1), and the testbench and
negative bench changes of run record ``tb-4307``, section The first CI of
release 1.6.1. The partition is that of release 1.6, and the top is a new
layout at 833 ps, signed off at 941 ps and 833 ps.

A fresh clone of ``006c951`` had ``build/`` as an empty link to a cache
folder and the locked limits beside it. It ran ``make signoff
SIGNOFF_OPTIONS=--release``. That built both levels from RTL to GDS with
every view, ran the sign-off command with ``--release`` on the four
configurations and then ``make checks``, and exited 0 after 95 min 20 s
(5,720 s). A CI run on another clean clone shared the machine with it for
its first 50 minutes.

.. code-block:: text

   SIGNOFF PASS fdc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdc_rx_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fdc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every record check passed 15 of 15 against the figures that ``--record``
wrote at ``da8caec`` (run record ``base-4307``). The final DEFs of both
levels, the final top netlist and the partition's LEF are byte for byte
those of that build. The GDS files differ in bytes, and KLayout's layout
compare finds their cells and shapes equal. Lines of the ``fdc_top_1200``
run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 151 s
   PASS  slack        36 of 36 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  bench        15 of 15 items passed, 203 s
   PASS  gatesim      24 of 24 items passed, 446 s
   PASS  power        3 of 3 items passed, 491 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=222.13 period_ns=0.833 setup_slack_ns=0.021891 hold_slack_ns=0.008611

Every project check passed:

- floorplan and spares: 46, 46, 102 and 102 items
- scan shift: 9 and 25
- four-state: 11
- flat timing: 14 at each grade
- clock budgets: 47 at each grade
- cell mix: 5
- the final partition netlist: EQUIVALENT to the RTL

=====================================  ==============  ==============
Figure (release run)                   941 ps          833 ps
=====================================  ==============  ==============
``fdc_rx`` setup at SS / hold at FF    +133.5 / +6.4   +25.5 / +6.4
``fdc_top`` setup at SS / hold at FF   +129.9 / +8.6   +21.9 / +8.6
``fdc_rx`` power, workload             29.23 mW        32.96 mW
``fdc_top`` power, workload            197.02 mW       222.13 mW
=====================================  ==============  ==============

The flat timing, clock budget, IR drop and hold buffer figures equal those
of run record ``base-4307``.

Not run in the release: the functional ECO and metal-only ECO flows,
``make revision-timing`` and ``make path-classes``. Those last two ran on
the same layout in the working build (run record ``base-4307``).
