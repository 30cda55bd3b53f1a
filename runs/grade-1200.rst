grade-1200: one layout at 833 ps, signed off at 1.2 GHz and 1.0625 GHz
=======================================================================

Release 1.5 lays out both levels once, with the constraints at 833 ps, and
signs the same DEF and GDS off at 941 ps and at 833 ps. The plan is the
section Release 1.5 of the specification. This record gives the classes of
path that failed at 833 ps before and after the retiming, the layouts that
decided something on the way, the power at both grades, and what was and
was not run.

Classes of path before and after
--------------------------------

Every figure in the tables below comes from an OpenSTA session on one routed
level at SS in functional mode, with the level's final netlist, its
parasitics from OpenROAD's extraction of the final DEF (the extraction that
sign-off runs), and the committed constraints read with ``CLK_PERIOD`` set
to the grade, so that the partition's port budget is 333.2 ps at 833 ps. The
top is timed with the partition's SS timing view. Depth counts the cells
between the launching and capturing register or port, hold buffers included.
The session is a scratch script, not a make target. "Before" is the next
base's layout (commit ``96bca7e``, record ``base-4305``), routed at 941 ps.
"After" is the layout of this release (commit ``da3a536``), routed at 833
ps.

======================  ==========================  =====================  ======================
Class                   Endpoints                   Before, 833 ps         After, 833 ps
                                                    slack, failing, depth  slack, failing, depth
======================  ==========================  =====================  ======================
Interpolation           response_re, response_im    -69.5 ps, 51, 20       +26.4 ps, 0, 23
Selection and           difference_re/im,           not in the base        +29.7 ps, 0, 15
difference (new E5)     current_re/im
Sample recoding         digits_re, digits_im        not in the base        +512.9 ps, 0, 2
(new E6)
Multiply                product_*                   -83.7 ps, 139, 24      +23.9 ps, 0, 16
Accumulate              accumulator_re, _im         -81.4 ps, 56, 25       +31.8 ps, 0, 25
Partition inputs        rw_addr, rw_data, rw_valid  +90.0 ps, 0, 7         +131.6 ps, 0, 5
                        into the queue
AXI read                axi_rdata                   +19.3 ps, 0, 12        +405.5 ps, 0, 3
AXI write               staged offsets, weights     +9.8 ps, 0, 14         +202.1 ps, 0, 11
                        and current slots
Response pointer        u_rsp.pointer               -18.6 ps, 4, 8         +22.0 ps, 0, 9
Crossbar read address   u_xbar.read_address         +13.0 ps, 0, 15        +99.6 ps, 0, 13
Partition scan_out      top scan_out ports          +39.5 ps, 0, 2         +68.9 ps, 0, 3
Store SRAM reads        from the store SRAMs        +359.5 ps, 0, 4        +373.3 ps, 0, 12
======================  ==========================  =====================  ======================

The worst path of each retimed class after the retiming:

- Interpolation: ``g_lane[1].u_lane.difference_re[0]`` to
  ``response_re[11]``, one 13x6 product and an add, with the lane's own
  weight copy.
- Selection and difference: the response SRAM of lane 2 to
  ``difference_re[11]``. The SRAM's clock-to-output shares the read stage
  with the half select by read_pending and the 13-bit subtract.
- Multiply: ``response_im[6]`` to ``product_im_im[23]``, six digit-selected
  rows and the ones row.
- Accumulate: ``product_re_re[1]`` to ``accumulator_re[26]``, the
  three-input add.
- AXI: no path from an AXI port is worse than +457.9 ps. The worst write
  path now starts at the store's beat counter, a clk register, and the
  read path at the response pointer.
- Response pointer: rsp_valid to ``pointer[7]``, the handshake selecting
  base or base + 1, 9 cells deep with the port's input buffer.

Before the retiming the partition failed at 246 endpoints (WNS -83.7 ps, TNS
-11,283 ps) and the top at 4 (WNS -18.6 ps, TNS -59.1 ps). After it neither
level has a failing endpoint at 833 ps: the partition's worst is +23.9 ps
and the top's +22.0 ps in this session. At 941 ps the same layout has
+131.9 ps in the partition and +130.0 ps at the top. The setup of the
scan_in paths, left out of functional mode, reads -287.8 ps at 833 ps when
it is timed. Those paths end only at scan inputs (floorplan and scan
check), and shift mode times them.

The specification's classes table was made with the layout tool's own
timing on its own extraction (``make speed-timing``), and there the AXI
port paths failed by -44.0 ps (read) and -40.7 ps (write). OpenSTA credits
43.2 ps of clock reconvergence pessimism on the worst read path, between
the register that gives the input delay its reference and the capturing
register, and the layout tool credits none. The base's worst read path in
both timers::

    layout tool   input external delay 940.0 at 1389.4, arrival 2041.2
                  clock reconvergence pessimism 0.0, slack -44.0 (VIOLATED)
    OpenSTA       arrival 2024.1
                  clock reconvergence pessimism 43.2, slack 19.3 (MET)

The AXI retiming stays, because the layout flow repairs on the layout
tool's figures.

Classes from ``make path-classes``
----------------------------------

The tables above were read off a scratch session. ``make path-classes``
now writes such a table from a committed script (``flow/path_classes.tcl``
and ``flow/path_classes.py``): an OpenSTA session of one level, one corner
and one mode on the level's final netlist and OpenROAD's extraction of its
final DEF, with the committed constraints at ``CLASS_PERIOD``, and the
partition's timing view of the same corner at the top. Every endpoint
counts once, at its worst path, in the first class whose endpoint pattern
(and, for the partition's queue, startpoint pattern) it matches. The script
fails when the session's report lacks a section or holds a line that it
cannot read, when the clocks are not at the grade, when a loaded driver has
no parasitics, or when its paths do not give the session's own worst slack
and failing count.

The tables below come from the run ``classes-1.5``: a clean build of
commit ``4a70a91``, whose RTL, constraints, flow and tool scripts are those
of the release commit ``e227565``, with ``make views`` and then ``make
path-classes CLASS_LEVEL_DIR=build/LEVEL CLASS_PERIOD=833`` at SS in
functional mode. The build's final timing read +23.8 ps of setup and +1.9 ps
of hold in the partition and +16.5 ps and +8.3 ps at the top, as in the
release layout. Hold is that of SS here. At FF the same script gave +2.0 ps
in the partition (rw_data into the queue) and +8.3 ps at the top.

===============  ========================  =========  =========  =======  =====  =========  =======
Unit             Stage                     Endpoints  Setup      Failing  Depth  Hold       Failing
===============  ========================  =========  =========  =======  =====  =========  =======
lane             selection and difference  200        +29.7 ps   0        15     +86.3 ps   0
lane             interpolation             96         +26.4 ps   0        23     +99.5 ps   0
lane             sample recoding           144        +512.9 ps  0        2      +49.7 ps   0
lane             multiply                  384        +23.9 ps   0        16     +62.6 ps   0
lane             accumulate                220        +31.8 ps   0        25     +51.0 ps   0
lane             weight and group start    32         +468.0 ps  0        3      +74.4 ps   0
response bank    queue from the ports      845        +131.6 ps  0        5      +19.2 ps   0
response bank    SRAM inputs               428        +164.3 ps  0        5      +65.4 ps   0
response bank    response register         192        +513.2 ps  0        0      +161.3 ps  0
response bank    queue                     429        +299.3 ps  0        8      +80.2 ps   0
response bank    ready                     2          +288.9 ps  0        2      +118.1 ps  0
lane feed        port registers            115        +247.5 ps  0        2      +34.4 ps   0
lane feed        delay stages              207        +577.8 ps  0        2      +36.9 ps   0
serializer       results                   132        +137.4 ps  0        11     +53.6 ps   0
serializer       output ports              33         +298.1 ps  0        2      +114.0 ps  0
clock and reset  reset pipe                1          +303.7 ps  0        2      +47.7 ps   0
scan             scan_out ports            4          +291.9 ps  0        1      +93.8 ps   0
scan             scan inputs of the flops  2576       +301.9 ps  0        2      +16.3 ps   0
===============  ========================  =========  =========  =======  =====  =========  =======

===============  ================================  =========  =========  =======  =====  =========  =======
Unit             Stage                             Endpoints  Setup      Failing  Depth  Hold       Failing
===============  ================================  =========  =========  =======  =====  =========  =======
store            SRAM inputs                       1056       +196.7 ps  0        4      +72.0 ps   0
store            input and write address           323        +169.5 ps  0        3      +34.4 ps   0
crossbar         read address                      113        +99.6 ps   0        13     +95.5 ps   0
crossbar         store SRAM reads and half select  384        +168.4 ps  0        9      +109.7 ps  0
crossbar         rotation                          464        +110.8 ps  0        6      +46.8 ps   0
crossbar         sequencer and link set            635        +143.7 ps  0        14     +38.1 ps   0
crossbar         partition inputs                  460        +292.0 ps  0        3      +90.1 ps   0
AXI              read                              46         +405.5 ps  0        3      +58.7 ps   0
AXI              write to the staging set          480        +202.1 ps  0        11     +88.8 ps   0
AXI              write and commit                  48         +265.6 ps  0        11     +46.2 ps   0
AXI              ports                             41         +483.2 ps  0        2      +100.2 ps  0
response router  pointer                           25         +22.0 ps   0        9      +48.1 ps   0
response router  ready                             2          +31.9 ps   0        3      +104.0 ps  0
response router  words                             525        +75.3 ps   0        2      +22.8 ps   0
response router  partition inputs                  428        +305.4 ps  0        1      +77.9 ps   0
output merge     band registers                    129        +330.3 ps  0        2      +49.2 ps   0
output merge     output registers                  129        +306.0 ps  0        3      +39.7 ps   0
output merge     output ports                      129        +148.4 ps  0        2      +100.8 ps  0
clock and reset  root and reset pipes              13         +28.3 ps   0        4      +57.4 ps   0
clock and reset  partition resets                  4          +493.1 ps  0        1      +121.7 ps  0
clock and reset  cfg_phase port                    1          +150.6 ps  0        2      +151.0 ps  0
scan             scan_out ports                    20         +68.9 ps   0        3      +93.9 ps   0
scan             partition scan_in pins            16         -          0        -      +155.4 ps  0
scan             scan inputs of the flops          3314       +361.8 ps  0        3      +13.5 ps   0
===============  ================================  =========  =========  =======  =====  =========  =======

The figures of the retimed classes, the partition's inputs, the AXI
classes, the response pointer, the crossbar read address and the top's
scan_out ports agree with the "After" column of the first table. The script
classes an endpoint by its worst path, so the store SRAM reads have no class
of their own. Their endpoints, the half select registers, take their worst
path from the slot select (+168.4 ps, 9 cells), where the scratch session
timed the paths from the SRAM outputs.

Layouts that decided something
------------------------------

Slack is the flow's final timing, setup at SS and hold at FF over both
modes. SLVT shares are counted over the standard cells of the final netlist
(the next base's partition: 11.3%). Up to ``speed-scanin`` it read the
router's own extraction; from ``speed-outline`` on it reads OpenROAD's (the
rows say which).

``speed-base``
    The base's RTL built at 833 ps (commit ``7550013``). Both levels close
    in the flow: partition +15.9 ps with 18.7% SLVT cells, top +5.3 ps. In
    OpenSTA the partition has +22.4 ps and the top +29.3 ps. The layout
    alone repairs the lanes at 833 ps, at the cost of twice the SLVT cells
    of the retimed partition and with the multiply 22 and the accumulate 24
    cells deep. The retiming of the plan went ahead, since it moves each
    class's work to a stage with room instead of leaning on the fast cells.
``speed-lanes``
    The retimed RTL (commit ``b050c79``). The partition closes at +10.6 ps
    with 9.7% SLVT. The top fails at -11.7 ps (TNS -23.5 ps): scan_in[14]
    into ``u_rx3``'s scan_in[2], where the partition's chain began at a flop
    far from the pin, and its timing view times the pin against its early
    clock pin.
``speed-chains``
    Each chain starts at the free flop nearest its scan_in pin and ends at
    the one nearest its scan_out pin (commit ``5240478``). The top still
    fails, at -7.6 ps (TNS -14.6 ps), on the same scan_in paths, whose
    hold buffers at the partition pin (HB4xp67, 115 ps at SS) the flow
    added for the hold of the shift mode.
``speed-scanin``
    The setup of the scan_in paths is left out of functional mode (commit
    ``3623a05``), since scan_en is 0 there. The top closes at +61.4 ps and
    +7.2 ps of hold. Sign-off of the partition then failed one goal: the
    retimed lanes, synthesized for 833 ps, had sized the partition's core to
    88.128 um, a die of 15,276 um2 against the goal of 15,127 um2.
``speed-outline``
    The partition is held at most at the outline of RTL freeze, 87.264 x
    173.34 um (commit ``b869bde``). The partition closes at +15.2 ps and
    +5.4 ps of hold (OpenROAD's extraction). The review found 192 flops a
    partition that no output reads (design review G6), and the clock budget
    check failed on the longer tree of the 2,818 registers (design review
    G5: sinks 232.6 to 242.4 ps after the clk pin on ``speed-scanin``,
    against 180 to 230 ps).
``speed-half``
    The response register keeps only the odd transmitter's half, the lane
    selects by read_pending (commit ``cc51053``), and the scan_en limit to
    cfg_clk is a delay limit (commit ``4e568ee``). The partition has 2,624
    registers and closes at +27.7 ps. With less logic the floorplan made
    it 86.832 um wide, a new outline and LEF, and its sign-off failed one
    structure item, xb_tx[0] unread, which is now listed with its reason.
``speed-frozen``
    The partition keeps the outline of RTL freeze exactly (commit
    ``97424dd``), and its LEF is byte for byte that of the next base. The
    port buffer on the partition's clock, added in release 1.1 to lift a
    shallower tree into the window, now put the routed flops 228.6 to 235.2
    ps after the clk pin, over the 230 ps bound.
``grade-1200``
    The buffer goes in only where the tree's mean arrival without it is
    under 216 ps on placement wires (commit ``da3a536``). Here it was
    218.8 ps, and the routed flops come 200.6 to 208.6 ps after the pin.
    The flow reads +23.8 ps of setup and +1.9 ps of hold in the partition.
    The top of that incremental build (``grade-1200-stale`` in the runs
    table) had been placed on the partition's earlier timing view, because
    the top's placement stamps held the partition's LEF and not its Liberty
    views. It was signed off with ``--record`` at +151.3 ps (941 ps) and
    +43.3 ps (833 ps). The first release run built the top afresh, and it
    was stopped in the top's sign-off, since that top has 22.5 ps less
    setup at both grades, over the record check's 2% of the period. The top's stages now depend on the partition's
    views (commit ``d95d5f7``), and the clean top reads +16.5 ps of setup
    and +8.3 ps of hold in the flow. This is the layout of the release.

Sign-off of the release layout
------------------------------

The partition's two configurations ran with ``signoff run signoff/NAME.toml
--record`` on the build of commit ``da3a536``, and the top's two on the
clean top of commit ``d95d5f7`` (the partition's files are the same in
both), after the first record of the top had come from a top placed on the
partition's earlier view (section Layouts). Each run wrote its figures to
``runs/signoff.csv``. Verdicts, as printed::

    SIGNOFF PASS fdc_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fdc_rx_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fdc_top_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==================================  ============  ============  ============  ============
Figure                              fdc_rx        fdc_rx_1200   fdc_top       fdc_top_1200
==================================  ============  ============  ============  ============
Period of clk                       941 ps        833 ps        941 ps        833 ps
Setup, SS                           +131.9 ps     +23.9 ps      +128.8 ps     +20.8 ps
Hold, worst corner and mode         +1.9 ps       +1.9 ps       +8.3 ps       +8.3 ps
Power, workload at TT               29.25 mW      32.98 mW      196.65 mW     221.71 mW
Power goal                          30.0 mW       33.8 mW       200 mW        225.9 mW
IR drop, worst rail                 0.54%         0.61%         1.01%         1.14%
Die area                            15,126.3 um2  15,126.3 um2  82,801.7 um2  82,801.7 um2
Mutants, all and control            96.7%, 95%    96.7%, 95%    100%, 100%    100%, 100%
==================================  ============  ============  ============  ============

The partition's worst setup path at both grades is the multiply,
``g_lane[1].u_lane.response_im[6]`` to ``product_im_im[23]``. Its worst
hold is rw_data[18] into ``g_lane[1].u_bank.queued_data[114]`` at FF, an
input under the 0 ps minimum port budget. The partition's mutant run on the
changed RTL has one survivor, rtl/fdc_sram_1p_256x128.sv line 24 with
read_enable held at 1 in the clock gate's enable (read_enable or
write_enable): the response SRAM is then clocked at every edge, which
changes power and no output, so no testbench run can see it.

Power at both grades
--------------------

The power check runs the workload at each grade's period and counts each
partition copy at the power of its own run of the same grade. The SRAMs have
typical-only views, so every figure here is an estimate.

=====================  ==========  ==========  ==========  ==========
Level                  941 ps      goal        833 ps      goal
=====================  ==========  ==========  ==========  ==========
``fdc_rx``             29.25 mW    30.0 mW     32.98 mW    33.8 mW
``fdc_top`` with the   196.65 mW   200 mW      221.71 mW   225.9 mW
four partitions
=====================  ==========  ==========  ==========  ==========

At 941 ps the partition's 29.25 mW is 20.36 mW of SRAMs, 4.41 mW
sequential, 1.64 mW clock, 2.84 mW combinational and 0.54 mW leakage. The
partition of ``speed-chains`` had measured 29.78 mW at 941 ps in its
sign-off power run, with the 192 response flops that no output read (design
review G6); without them the release partition has 0.75 mW of margin at
941 ps and 0.82 mW at 833 ps. At 833 ps the power rises by about the
frequency ratio, 1.13.

Flow and sign-off timing
------------------------

The flow's final timing of the partition read setup 4.9 ps below and hold
2.3 ps above sign-off on the base. The cause is the extraction: the router's
own extraction put 9% more capacitance on the wires (per-net median 15%)
and 2% less resistance than OpenROAD's, with the same rules file and via
resistances, and none of its options closed the gap. The final timing now
reads OpenROAD's extraction of the final DEF, which is byte for byte the
one that sign-off makes apart from its date. On the partition of
``speed-scanin`` at 833 ps the flow then read +13.0 ps and +24.9 ps at SS
(sign-off +12.42 ps and +24.94 ps) and +8.9 ps of hold at FF (sign-off
+8.88 ps); before, it read +11.2 ps and +8.8 ps. Over the 6,006 endpoints
at SS, the median difference went from -1.2 ps to 0.0 ps and the mean of
the 200 worst from -4.9 ps to -0.4 ps.

About 0.6 ps of setup remains, on the optimistic side. The layout tool
computes an effective load of 23.96 fF on the gated SRAM clock net where
OpenSTA takes the full 25.18 fF, so the SRAM's launch clock comes 0.8 ps
earlier, and the worst path starts at that SRAM. The two timers also read
an output port whose budget has a reference pin differently: the layout
tool takes the reference's early arrival with pessimism removal for setup,
OpenSTA its late arrival, so the flow reads output ports 25 ps low at SS
and 14 ps low at FF. That errs on the safe side (the top's scan_out paths
read +5.8 ps in the flow of ``speed-outline`` against about +57 ps in
OpenSTA). The layout flow therefore closes on figures that are within
0.6 ps of sign-off or below it.

Not run
-------

- The first class tables come from a scratch OpenSTA session of each
  layout at SS in functional mode, not from a make target. The tables of
  ``make path-classes`` were made later, on the release sources only, so
  the base's layout has no such table. Hold at FF was judged by the
  sign-off runs and the flat timing check, not by class.
- Only the release layout was signed off in full at both grades. Of the
  earlier layouts, the partition of ``speed-scanin`` was signed off at
  941 ps (it failed the die-area goal) and that of ``speed-half`` at 941 ps
  (it failed the structure check on xb_tx[0]). The others were judged on
  the flow's final timing and the scratch sessions.
- ``make speed-timing`` was not run on the release layout. It times with
  the layout tool's engine on the router's extraction, which reads the AXI
  input paths about 60 ps low (section Classes of path).
- tb/ is locked, so no testbench run was added. The mutant survivor above
  gets its check in the job after.
- Power and IR drop rest on the SRAMs' typical-only views and on a workload
  run without cell delays, so they are estimates.
