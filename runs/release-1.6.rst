Release 1.6
===========

Release 1.6 is commit ``750cf6b``: the phase correction of the link
registers (specification, section Release 1.6), built as a new base of both
levels at 833 ps and signed off at 941 ps and 833 ps.

A fresh clone of ``750cf6b``, with ``build/`` an empty link to a cache
folder and the locked limits beside it, ran ``make signoff
SIGNOFF_OPTIONS=--release``. It built both levels from RTL to GDS with every
view, ran the sign-off command with ``--release`` on the four
configurations and then ``make checks``, and exited 0 after 37 min 0 s
(2,220 s).

.. code-block:: text

   SIGNOFF PASS fdc_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdc_rx_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fdc_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every record check passed 15 of 15. The final DEFs of both levels are byte
for byte those of the build recorded in run record ``base-4306``, and the
sign-off figures equal its recorded ones. Lines of the ``fdc_top_1200`` run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 25 s
   PASS  crossings    3 of 3 items passed, 31 s
   PASS  slack        36 of 36 items passed, 48 s
   PASS  bench        15 of 15 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  gatesim      24 of 24 items passed, 280 s
   PASS  power        3 of 3 items passed, 305 s
   PASS  ir           2 of 2 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 382 s
   PASS  drc          3 of 3 items passed, 461 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=222.14 period_ns=0.833 setup_slack_ns=0.047707 hold_slack_ns=0.008168

Every project check passed: floorplan and spares 46, 46, 102 and 102 items,
scan shift 9 and 25, four-state 11, flat timing 14 and clock budgets 47 at
each grade, cell mix 5, and the final partition netlist EQUIVALENT to the
RTL.

=====================================  ==============  ==============
Figure (release run)                   941 ps          833 ps
=====================================  ==============  ==============
``fdc_rx`` setup at SS / hold at FF    +133.5 / +6.4   +25.5 / +6.4
``fdc_top`` setup at SS / hold at FF   +155.7 / +8.2   +47.7 / +8.2
Flat setup at SS / hold at FF          +130.7 / +6.5   +22.7 / +6.5
``fdc_rx`` power, workload             29.23 mW        32.96 mW
``fdc_top`` power, workload            197.03 mW       222.14 mW
``fdc_rx`` / ``fdc_top`` IR drop       0.43 / 1.26%    0.49 / 1.42%
=====================================  ==============  ==============

Hold against release 1.5: the partition's rose from +1.9 to +6.4 ps and the
top's fell from +8.3 to +8.2 ps, both at FF (run record ``base-4306``).

CI on a clean clone of ``750cf6b`` with an empty HOME, run beside the
release run: 19 passed, 0 failed in 10 min 27 s.

Not run in the release: the functional ECO and metal-only ECO flows, and
``make revision-timing``, which ran on the same layout in the working build
(8'h06, every read arc timed, worst hold +125.2 ps at FF).
