Runs
====

Each row is a run that decided something. Slack is in ps, setup at SS and
hold at FF, from the flow's own timing on extracted parasitics where the run
reached the final stage, and from the estimate of its last stage otherwise.
Up to ``release-1.4`` the final stage's figure is that of its first path
group, with the constraints read before extraction. From ``base-4305`` on it
is the worst over every path group and both modes, each mode and corner
timed in a session of its own with the constraints read on the extracted
wires (record ``base-4305``).
Area is the router's design area in um2 (cells, taps and SRAMs, fill left
out). Overflow is that of global routing and DRC the detailed router's
count at the end of its run. The record of each run has the detail.

======================  =========================================  =========  ======  ======  =====  ========  ====  =====
Run                     Change                                     Stage      WNS     TNS     Hold   Overflow  DRC   Area
======================  =========================================  =========  ======  ======  =====  ========  ====  =====
``rx-ties``             own tie cell for each tied pin             placement  +41.1   0       n/a    n/a       n/a   8132
``rx-lvt-tree``         LVT clock tree, M5 clock wires             final      +19.5   0       +8.6   0         0     8257
``rx-lvt-small``        LVT tree of BUFx4f to BUFx8 only           final      +22.5   0       +9.6   0         0     8266
``rx-rvt-tree``         RVT clock tree                             final      +16.3   0       +9.6   0         0     8259
``rx-outline``          54% core, SRAM keep-outs, die margin       final      +23.1   0       +5.7   0         0     8202
``top-first-route``     first route of the top                     route      +35.7   0       +10.0  0         8618  67871
``top-channels``        R0 SRAMs off grid, wider pin channels      route      n/a     n/a     n/a    0         0     n/a
``top-crosstalk``       crosstalk cures off                        route      n/a     n/a     n/a    0         485   n/a
``top-clock``           own clock structure, M7 clock estimate     final      +43.5   0       +8.5   0         0     n/a
``top-hold``            hold on placement estimates, corner views  final      +76.7   0       +5.4   0         0     n/a
``top-ir``              four M5 straps over each store SRAM        final      +22.5   0       +6.3   0         0     67317
``top-band``            54 um band, rip-up passes                  final      +89.4   0       +6.6   0         0     67318
``release``             clean rebuild, sign-off of both levels     final      +97.6   0       +6.6   0         0     67318
``top-power``           store SRAM port clocks gated               final      +68.2   0       +5.5   0         0     67377
``release-1.0``         clean rebuild, --release of both levels    final      +68.2   0       +5.5   0         0     67377
``rx-gate-hung``        response SRAM gates hung from tree nets    tree       +20.5   0       n/a    n/a       n/a   n/a
``rx-gate-taps``        a tap buffer for each gate                 route      n/a     n/a     n/a    0         0     n/a
``rx-gate-locked``      gates locked by their SRAM pins, LVT       final      n/a     n/a     n/a    0         0     n/a
``rx-power``            a buffer at the clk port                   final      +29.5   0       +5.9   0         0     8198
``release-1.1``         clean rebuild, --release of both levels    final      +80.7   0       +6.5   0         0     67328
``eco-rx-cone``         ECO: whole cones copied, placed at means   final      -627    -2135   n/a    n/a       0     n/a
``eco-rx-hold``         ECO: anchored places, 10 ps hold margin    final      n/a     -229    n/a    n/a       0     n/a
``eco-rx-reuse``        ECO: nets reused by value, hold margin 0   final      n/a     0       n/a    n/a       0     n/a
``eco-rx-margin``       ECO: hold margin -0.1 ps                   final      +34.0   0       +5.7   n/a       0     n/a
``eco-rx-anchor``       ECO: no anchors from wide nets             final      +29.5   0       +6.0   n/a       0     n/a
``eco-rx``              ECO: start cells locked before repair      final      +29.5   0       +6.0   n/a       0     8199
``eco-top``             ECO: one-gate mend of the ID read          final      +66.7   0       +7.1   n/a       0     67328
``release-1.2``         clean rebuild, --release of all four       final      +80.7   0       +6.5   0         0     67328
``spares-top-clear``    spares 4 um clear of every macro           spares     n/a     n/a     n/a    n/a       n/a   n/a
``spares-rx-pins``      spares, pins from the pin placer           final      +26.1   0       +7.1   0         0     n/a
``spares-top-route``    spares without coverage rounds             route      n/a     n/a     n/a    1         8     n/a
``spares-rx``           spares, 1.1 pins kept                      final      +19.4   0       +3.8   0         0     8257
``spares-top-stale``    top placed on a stale partition abstract   final      +83.7   0       +10.1  1         0     67398
``spares-top-pass``     clean build, eight rip-up passes           route      n/a     n/a     n/a    1         32    n/a
``spares-top``          store SRAM nets routed first               final      +88.9   0       +6.5   1         0     67378
``release-1.3``         clean rebuild, --release of both levels    final      +34.1   0       +2.7   1         0     67378
``metal-tiehi``         metal-only: a NOR2 from OAI22 on tie-high  final      n/a     n/a     n/a    n/a       0     67378
``metal-ndr``           metal-only: 18 spares, trunks at layer     final      +34.1   0       +4.9   n/a       0     67378
                        spacing
``metal-1.4``           metal-only: trunks kept at rule spacing    final      +34.1   0       +4.9   n/a       0     67378
``release-1.4``         clean rebuild, --release of all three      final      +34.1   0       +4.9   1         0     67378
``base-4305``           next base, 1.4 function in the sources     final      +88.0   0       +8.1   0         0     67370
``speed-base-rx``       base RTL built at 833 ps, partition        final      +15.9   0       +6.4   0         0     8270
``speed-base``          base RTL built at 833 ps, top              final      +5.3    0       +8.8   1         0     67725
``speed-lanes-rx``      lanes retimed, partition                   final      +10.6   0       +8.5   0         0     8348
``speed-lanes``         AXI and pointer retimed, top               final      -11.7   -23.5   +8.0   2         0     68012
``speed-chains-rx``     chains start and end at the scan pins      final      +11.2   0       +8.8   0         0     8344
``speed-chains``        the same, top                              final      -7.6    -14.6   +8.2   1         0     68028
``speed-scanin``        no functional setup from scan_in, top      final      +61.4   0       +7.2   0         0     68018
``speed-outline-rx``    partition at 87.264 um, OpenROAD RC        final      +15.2   0       +5.4   n/a       0     8348
``speed-outline``       the same, top                              final      +5.8    0       +8.2   n/a       0     n/a
``speed-half-rx``       odd half of the response word only         final      +27.7   0       +9.1   0         0     8217
``speed-half``          the same, top; scan_en delay limit         final      +18.9   0       +7.7   1         0     67123
``speed-frozen-rx``     outline of RTL freeze kept                 final      +24.0   0       +4.6   n/a       0     8196
``speed-frozen``        the same, top                              final      +8.9    0       +7.2   n/a       0     67418
``grade-1200-rx``       port clock buffer only where needed        final      +23.8   0       +1.9   0         0     8208
``grade-1200-stale``    top placed on the earlier partition view   final      +20.3   0       +7.9   1         0     67414
``release-1.5-first``   release run, top 22.5 ps off its record    signoff    n/a     n/a     n/a    n/a       n/a   n/a
``grade-1200``          the same, top, clean build                 final      +16.5   0       +8.3   3         0     67415
``release-1.5``         clean rebuild, --release of all four       final      +128.8  0       +8.3   3         0     67415
``base-4306-rx``        phase correction, new base, partition      final      +25.5   0       +6.3   0         0     8226
``base-4306``           the same, top                              final      +3.7    0       +8.2   2         0     67538
``release-1.6``         clean rebuild, --release of all four       final      +155.7  0       +8.2   2         0     67538
``base-4307-spares``    phase and load fixes, top, first layout    final      +4.4    0       +8.1   n/a       0     n/a
``base-4307-clock``     spare cover moves each group once          final      +8.7    0       +8.7   3         0     67537
``base-4307``           partition pins aimed at the root buffer    final      -4.9    -4.9    +8.6   1         0     67523
======================  =========================================  =========  ======  ======  =====  ========  ====  =====

The ``speed-*`` and ``grade-1200`` rows are the layouts of release 1.5,
both levels built and timed at 833 ps (record ``grade-1200``). Up to
``speed-scanin`` the flow's final timing read the router's own extraction,
and from ``speed-outline`` on it reads OpenROAD's, as sign-off does.
``speed-scanin`` failed the partition's die-area goal at sign-off
(15,276 um2 against 15,127 um2). ``speed-half`` built the partition 86.832
um wide, under the goal but with a new outline and LEF, and
``speed-frozen`` put the partition's registers over their clock window.
Figures that are n/a were not kept, since the build folder was reused for
the next run. ``grade-1200-stale`` is the top of an incremental build whose
global placement had run on the partition's earlier timing view. It was
signed off with ``--record``, and the first release run
(``release-1.5-first``) then built the top afresh, with 22.5 ps less setup
than the recorded figure, over the record check's 2% of the period, so that
run was stopped in the top's sign-off, after the partition's two PASS
verdicts. The top's stages
now depend on the partition's views. ``grade-1200-rx`` and ``grade-1200``
are the layouts of the release, and ``release-1.5`` gives the top's
sign-off slack at 941 ps from the release run (record ``release-1.5``),
whose DEFs equal those of ``grade-1200``.

``base-4306-rx`` and ``base-4306`` are the layouts of release 1.6, built at
833 ps from the sources with the phase correction (record ``base-4306``).
The top's +3.7 ps is the flow's timer on the scan_out[12] output, whose
budget has a reference pin, and sign-off gives the same layout +47.7 ps at
833 ps. ``release-1.6`` gives the top's sign-off slack at 941 ps from the
release run (record ``release-1.6``), whose DEFs equal those of
``base-4306``.

``base-4307-spares``, ``base-4307-clock`` and ``base-4307`` are the top
layouts of release 1.6.1, built at 833 ps on the partition of 1.6 (record
``base-4307``). The first failed the floorplan check's 30 um from a
register to a spare group (30.1 um), and the second the clock budget
check's partition pins (210.0 to 212.0 ps against 200 +/- 10 ps). The last
one's -4.9 ps is the flow's timer on the scan_out[12] output, whose budget
has a reference pin, and sign-off gives the same layout +49.8 ps at
833 ps.

``base-4305`` is the top built again from the sources that hold the 1.4
function, with the partition's files unchanged from 1.3 (record
``base-4305``). Its sign-off gives +88.9 ps setup and +7.9 ps hold.
The ``metal-*`` rows are the metal-only changes of release 1.4 on the
routed 1.3 top (record ``metal-1.4.rst``). Their slack is the sign-off's,
since the flow's final report of a top gives its first path group
(record ``top-slack-1.3.rst``), and their area is that of the 1.3 top,
whose cells they keep. ``metal-tiehi`` used a group's tie-high cell as a
constant, and the sign-off's frozen check counted that cell as added, so
the flow no longer connects it. ``metal-ndr`` passed sign-off, but the
router's check of its spliced wiring warned of new wires inside the clock
trunks' rule spacing at two places (design review W3). ``metal-1.4`` holds
that spacing and is the layout of the release. The ``spares-*`` rows are the layouts of release 1.3 (record
``spares-1.3.rst``): the top's spare stage stopped with 4 um kept from every
macro; the partition whose pins came from the pin placer changed its LEF
(its slack is sign-off's, from a trial run); the top without coverage
rounds left registers 35.9 um from a group and 8 route violations; a top
that routed clean had been placed on the partition's earlier abstract,
because its placement stamp had lost its rule; and a clean build of the top
kept 32 violations at the store SRAMs' pin edges until their nets were
routed first. ``spares-rx`` and ``spares-top`` are the kept layouts.
The ``eco-*`` rows are the layouts of the 1.2 ECO on the 1.1 databases
(record ``eco-1.2.rst``). Overflow is n/a there, since only the touched
nets are routed again. Their slack is the flow's on extracted parasitics,
but for ``eco-rx-margin``, whose figures are the sign-off's, and
``eco-rx-anchor``, whose figures are those of flat timing (SS setup, FF
hold). ``eco-rx-margin`` passed the
partition's timing, but flat timing showed its new reset path at +20.5 ps
where 1.1 had +29.6, and ``eco-rx-anchor`` moved one start cell by
0.108 um, which the frozen check failed. The ``rx-gate-*`` rows are the failed layouts of the partition's gated
SRAM clocks: the first spread the flops to 43.5 ps at the tree, the second
routed two SRAM clock pins up to 12.9 ps before the earliest flop, and the
third put the flops under the plan's window (177.8 ps); their record, and
that of the kept layout, is ``rx-power.rst``. The release rows give the
top's sign-off slack (``release-1.2``: of the ECO'd top; ``release-1.3``: the
overflow is that of the top's global route; ``release-1.4``: of the 1.4 top,
with the overflow of the 1.3 top's global route). The record of
``release-1.0`` (``release.rst``) holds the sign-off excerpts of both
levels. The earlier ``release`` record is in the history of that file, at
commit ``78299a4``. The layouts of the routed partition and
top are in ``fdc_rx_routed.png`` and ``fdc_top_routed.png``, drawn from the
levels of release 1.5 (``make build/LEVEL/final/LEVEL.png``), and the spare
groups in ``fdc_rx_spares.png`` and ``fdc_top_spares.png`` (release 1.3);
the earlier pictures are in the history of those files.
