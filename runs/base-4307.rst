Release 1.6.1 layout
====================

The sources of release 1.6.1 (commit ``0500544``: the phase bits and their
started flag in the crossbar, the router's load acknowledge, ID
32'h4644_4307) change only the top, so the partition was built again from
unchanged sources and the top was laid out anew at 833 ps, as in release
1.6. The top took three layouts, and two flow changes came from the first
two. Each layout was judged with ``make checks`` and by sign-off's slack,
electrical and clock checks before the full sign-off.

The partition
-------------

The partition's sources, constraints and flow scripts are those of release
1.6, and the spare site change below leaves its sites as they were. A
build of commit ``b8e9b55`` in a separate build folder gave byte for byte
the same synthesized netlist, final DEF, final netlist, SS SPEF, LEF and
SS, FF and TT Liberty views as the build of this release. Its sign-off
figures equal the 1.6 rows of ``runs/signoff.csv``.

First layout: spare groups (``base-4307-spares``)
-------------------------------------------------

The floorplan check failed one item, on the placed and on the final top:

.. code-block:: text

   FAIL register to the nearest spare group: max 30.1 um (u_xbar.half[283]$_DFF_P_), mean 9.6 um, Manhattan, 3424 registers to 21 complete groups (bound at most 30.0 um)

The spare sites are chosen on the global placement. Where a register lies
over 24 um from every group, the data-flow group whose move leaves the
smallest worst distance moves to it, for up to eight rounds. On this
placement the rounds moved groups 09 and 11 twice each, so a group moved
to cover one far register left its first hole open again. The best round
left a register 28.7 um from every group centre, and placement after the
spares took it to 30.1 um. A group now moves once at most, and the rounds
end when every data-flow group has moved. On the same global placement
that gives 26.2 um (mean 9.7 to 9.2 um), and the partition's sites are
unchanged (its rounds end after one move). Its sign-off's slack,
electrical and clock checks passed (+153.1 and +45.1 ps setup at 941 and
833 ps, +8.1 ps hold).

Second layout: partition clock pins (``base-4307-clock``)
---------------------------------------------------------

The spare check passed (26.7 um on the final top), and the clock budget
check failed at both grades:

.. code-block:: text

   FAIL SS u_rx1 clk pin: 211.7 ps at u_rx1/clkbuf_0_clk/A (bound 200 +/- 10 ps)
   FAIL SS u_rx3 clk pin: 212.0 ps at u_rx3/clkbuf_0_clk/A (bound 200 +/- 10 ps)

u_rx0 and u_rx2 read 210.0 ps. The tree feeds the partitions through a
tap buffer at the clock port, a buffer in the middle of the band and one
buffer beside each partition. Both this layout and the 1.6 layout chose
the tap after the first delay stage with a BUFx8, at 200.1 ps on the
placement estimate. Timed on the extracted wires, stage by stage to
u_rx1/clk at SS:

================================  ==============  ==============
Stage                             1.6 layout      This layout
================================  ==============  ==============
Tap net load                      17.0 fF         20.4 fF
Tap buffer                        42.5 ps         42.8 ps
Trunk and band buffer             66.2 ps         77.0 ps
Partition buffer                  70.1 ps         71.1 ps
u_rx1/clk, late                   208.4 ps        220.6 ps
================================  ==============  ==============

The trunk from the port to the band's middle is 116 um, mostly on M6, in
both layouts. Here it has 11.6 um of M5 against 2.0 um and 3.4 fF more,
and the stage is 10.8 ps slower. The budget check reads each pin where it
drives the partition's root buffer, 4.3 ps inside the pin at SS, while the
tree aimed the pins themselves at 200 ps. The tree now aims the pins at
195.7 ps, so that the budget holds where it is read. This layout's
sign-off passed slack, electrical and clocks at 833 ps (+13.6 ps setup,
+8.7 ps hold).

Release layout (``base-4307``)
------------------------------

The tree took a BUFx6f at the same tap, at 197.0 ps on the estimate, and
the root buffers read 204.3 to 207.9 ps at SS. Every check of ``make
checks`` passed. The flow's own timer gives -4.9 ps at 833 ps on the
scan_out[12] output, whose budget has a reference pin, and sign-off gives
the same output +49.8 ps.

Sign-off, in ``runs/signoff.csv`` (``--record``), at commit ``da8caec``:

.. code-block:: text

   SIGNOFF PASS fdc_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdc_rx_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fdc_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths, from the sign-off slack reports at 833 ps:

.. code-block:: text

   fdc_top_1200 setup/func/SS +21.9 ps, rsp_valid to u_rsp.pointer[11]
   fdc_top_1200 hold/func/FF  +8.6 ps, u_rsp.rw_data[172] to u_xbar.xb_bin[141]/SI

Against release 1.6
-------------------

======================================  ==================  ==================
Figure                                  Release 1.6         Release 1.6.1
======================================  ==================  ==================
``fdc_rx`` setup at SS, 941 / 833 ps    +133.5 / +25.5 ps   +133.5 / +25.5 ps
``fdc_rx`` hold at FF                   +6.4 ps             +6.4 ps
``fdc_top`` setup at SS, 941 / 833 ps   +155.7 / +47.7 ps   +129.9 / +21.9 ps
``fdc_top`` hold at FF                  +8.2 ps             +8.6 ps
Flat setup at SS, 941 / 833 ps          +130.7 / +22.7 ps   +130.7 / +22.7 ps
Flat hold at FF (SS)                    +6.5 (+15.5) ps     +6.5 (+19.0) ps
Flat skew SS / FF                       28.2 / 32.6 ps      30.5 / 30.1 ps
Partition clk pins at SS                197.9 to 200.5 ps   204.3 to 207.9 ps
``fdc_rx`` power, 941 / 833 ps          29.23 / 32.96 mW    29.23 / 32.96 mW
``fdc_top`` power, 941 / 833 ps         197.03 / 222.14 mW  197.02 / 222.13 mW
``fdc_rx`` static IR drop, 941 / 833    0.43 / 0.49%        0.43 / 0.49%
``fdc_top`` static IR drop, 941 / 833   1.26 / 1.42%        0.96 / 1.08%
Hold buffers, ``fdc_rx`` / top          2.2 / 6.2%          2.2 / 5.4%
SLVT, ``fdc_rx`` / top / whole          7.9 / 3.2 / 7.0%    7.9 / 2.3 / 6.8%
Cells synthesized, ``fdc_rx`` / top     15,119 / 10,618     15,119 / 10,717
Top wire length                         220,967 um          216,537 um
======================================  ==================  ==================

The top's setup at 833 ps fell from +47.7 to +21.9 ps, on the response
pointer path from rsp_valid, whose class read +49.4 ps on the 1.6 layout.
The pointer's next-state logic was mapped anew with the load
acknowledge's new term: its gates from rsp_valid take 232 ps against
202 ps, and the last one is an AO33x2 at regular Vt (60.9 ps) where 1.6
had an OA211x2 at low Vt (40.2 ps). The pointer registers' clock still
comes about 62 ps before the budget's reference register, as in 1.6. The
path meets its budget, and the crossbar's read address, the worst of 1.6,
now keeps +103.1 ps. The top's IR drop fell back under the 1.5 figures
(1.01 and 1.14%) with the same power. Its cause was not looked into, as
its rise in 1.6 was not.

Path classes of the top at 833 ps
---------------------------------

``make path-classes CLASS_LEVEL_DIR=build/fdc_top CLASS_PERIOD=833``, in
functional mode at SS. Its worst setup is +21.4 ps, against sign-off's
+21.9 ps.

.. code-block:: text

   ===============  ================================  =========  =========  =======  =====  =========  =======
   Unit             Stage                             Endpoints  Setup      Failing  Depth  Hold       Failing
   ===============  ================================  =========  =========  =======  =====  =========  =======
   store            SRAM inputs                       1056       +151.8 ps  0        5      +70.2 ps   0
   store            input and write address           323        +145.1 ps  0        3      +35.6 ps   0
   crossbar         read address                      113        +103.1 ps  0        11     +91.6 ps   0
   crossbar         store SRAM reads and half select  384        +179.7 ps  0        7      +118.0 ps  0
   crossbar         rotation                          464        +116.1 ps  0        7      +41.2 ps   0
   crossbar         sequencer and link set            712        +94.6 ps   0        12     +39.0 ps   0
   crossbar         partition inputs                  464        +262.8 ps  0        1      +83.1 ps   0
   AXI              read                              46         +430.7 ps  0        3      +40.0 ps   0
   AXI              write to the staging set          512        +195.4 ps  0        9      +91.9 ps   0
   AXI              write and commit                  49         +143.7 ps  0        11     +57.8 ps   0
   AXI              ports                             41         +458.4 ps  0        2      +95.6 ps   0
   response router  pointer                           25         +21.4 ps   0        8      +41.5 ps   0
   response router  ready                             2          +52.6 ps   0        3      +72.9 ps   0
   response router  words                             525        +67.6 ps   0        2      +35.7 ps   0
   response router  partition inputs                  428        +255.7 ps  0        1      +97.9 ps   0
   output merge     band registers                    129        +297.1 ps  0        2      +44.2 ps   0
   output merge     output registers                  129        +425.8 ps  0        3      +41.2 ps   0
   output merge     output ports                      129        +159.1 ps  0        3      +103.0 ps  0
   clock and reset  root and reset pipes              13         +62.3 ps   0        5      +63.3 ps   0
   clock and reset  partition resets                  4          +488.1 ps  0        1      +130.9 ps  0
   clock and reset  cfg_phase port                    1          +196.7 ps  0        2      +107.3 ps  0
   scan             scan_out ports                    20         +50.3 ps   0        4      +93.0 ps   0
   scan             partition scan_in pins            16         -          0        -      +167.1 ps  0
   scan             scan inputs of the flops          3424       +432.7 ps  0        2      +18.4 ps   0
   ===============  ================================  =========  =========  =======  =====  =========  =======

Revision field
--------------

``make revision-timing`` timed all eight read arcs of the revision field
8'h07 (bits 0 to 2 on their tie-high cells, 3 to 7 on their tie-low
cells) at SS and FF, built and swapped. The worst hold is +155.0 ps at FF.

Not run
-------

The functional and metal-only ECO flows were not run on this layout.
Sign-off ran on the build of ``make views`` in the working checkout, not
on a fresh clone.
