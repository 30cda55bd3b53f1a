===============================
Gyongyos-FDC integration notes
===============================

Gyongyos-FDC is delivered as one hard block, ``fdc_top``, in ASAP7. From
release 1.5 one layout serves two speed grades, 1.0625 GHz (941 ps) and
1.2 GHz (833 ps), and only its constraints differ between them. It contains
the spectrum store, the bin crossbar, the configuration registers and four
placements of the receiver partition ``fdc_rx`` (``u_rx0`` to ``u_rx3``),
all built from one abstract. You place the block with its long west edge
against the transform block, which drives the spectrum input and takes the
receiver output. The behaviour at the ports is given in the interface
description, and the function, floorplan and budgets in the specification.

Every measured figure below names the run and the report that gave it. The
clock-latency, power and IR-drop figures are those of the release 1.6.1
layout (run record ``base-4307``); the other figures are those of the clean
build at commit ``351b26e`` that was signed off for release 1.1, where they
have not been measured again, and the reports named are those of the
project's own checks and flow on that build.
Release 1.0 (commit ``778d2df``) differs in the partition's response SRAM
clocks, and where a figure moved, the 1.0 figure is given beside it.


Hand-off views
==============

``make views`` builds every view of both levels under ``build/``. The
partition is built first, the top is built on the partition's abstract, and
then the constraints of each mode are written for each level.
``make final-rx final-top`` builds the same views without the mode
constraints.

=======  ============================================  ============================================
View     fdc_rx                                        fdc_top
=======  ============================================  ============================================
GDS      ``build/fdc_rx/final/fdc_rx.gds``             ``build/fdc_top/final/fdc_top.gds``
LEF      ``build/fdc_rx/views/fdc_rx.lef``             ``build/fdc_top/views/fdc_top.lef``
Liberty  ``build/fdc_rx/views/fdc_rx_SS.lib``,         ``build/fdc_top/views/fdc_top_SS.lib``,
         ``fdc_rx_FF.lib``, ``fdc_rx_TT.lib``          ``fdc_top_FF.lib``, ``fdc_top_TT.lib``
Netlist  ``build/fdc_rx/final/fdc_rx.v``               ``build/fdc_top/final/fdc_top.v``
SPEF     ``build/fdc_rx/final/fdc_rx_SS.spef``,        ``build/fdc_top/final/fdc_top_SS.spef``,
         ``fdc_rx_FF.spef``, ``fdc_rx_TT.spef``        ``fdc_top_FF.spef``, ``fdc_top_TT.spef``
SDC      ``build/fdc_rx/views/fdc_rx_func_941.sdc``,   ``build/fdc_top/views/fdc_top_func_941.sdc``,
         ``fdc_rx_shift_941.sdc``,                     ``fdc_top_shift_941.sdc``,
         ``fdc_rx_func_833.sdc``,                      ``fdc_top_func_833.sdc``,
         ``fdc_rx_shift_833.sdc``                      ``fdc_top_shift_833.sdc``
DEF      ``build/fdc_rx/final/fdc_rx.def``             ``build/fdc_top/final/fdc_top.def``
=======  ============================================  ============================================

.. list-table:: What each view holds
   :header-rows: 1
   :widths: 10 40 20 30

   * - View
     - Contents
     - Corner and mode
     - Left out
   * - GDS
     - The routed level with its cells, wires, power grid and filler cells.
       The top's GDS holds the partition's layout under each ``u_rxN``.
     - None
     - The SRAMs (``fakeram_256x128`` and ``fakeregfile_128x64``) are empty
       cells, because the PDK has no layout for them. There is no metal fill.
   * - LEF
     - Outline, signal pins, supply pins, and an obstruction over the whole
       block on every layer that the level uses (M1 to M6 in ``fdc_rx``, M1
       to M7 in ``fdc_top``), so nothing can be routed across the block.
     - None
     - Antenna figures, since the kit has no antenna rules.
   * - Liberty
     - One cell: setup and hold checks at every input that a register reads,
       clock-to-output arcs, pin capacitances and limits, with the clock tree
       delays and the extracted parasitics of the routed level. Each arc is
       given late and early, and the early one carries an ``sdf_cond``. The
       top's view rests on the partition's view of the same corner.
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.7 V, 25 C), one file
       each. Functional mode with scan_en left free. The arcs do not depend
       on the period, so the files serve both grades.
     - Shift mode and power. Port drivers are left out, so no driver delay is
       counted into an arc. The top's two-cycle exception on scan_en is
       dropped by the writer, so its view checks scan_en within one cycle.
   * - Netlist
     - Structural Verilog of the routed level, with the clock tree, hold
       buffers and tie cells. The top instantiates ``fdc_rx``, which the
       partition's netlist defines.
     - None
     - Fill and tap cells, and supply connections.
   * - SPEF
     - Resistance and capacitance, coupling included, of every routed net of
       the level. The top's SPEF stops at the partition pins, so for flat
       timing you read ``fdc_rx_*.spef`` onto each ``u_rxN``.
     - One extraction serves every corner
     - Corner-specific parasitics. The kit has one set of extraction rules,
       so the files of the three corners are identical.
   * - SDC
     - The level's constraints as applied to the routed layout: clocks,
       uncertainty, propagated clocks, the case analysis on scan_en, port
       delays, port drivers and loads, and derates. Port delays are counted
       from the register clock pin nearest the mean clock arrival at SS and
       FF, named with ``-reference_pin``, so the file sources nothing.
     - ``func`` (scan_en 0, clk and cfg_clk of the grade) and ``shift``
       (scan_en 1, clk 5 ns), one file for each mode and grade. The first
       line names the level and the mode.
     - None
   * - DEF
     - The routed level with fill, from which the GDS is made.
     - None
     - None

The SDC views are written for each grade, and every other view serves both.
Time the block at your chip's grade with that grade's two files (``LEVEL``
is ``fdc_rx`` or ``fdc_top``, and the partition has no cfg_clk):

==========  ========================  ============================  ========================
Grade       Functional mode           Clocks                        Shift mode (clk 5 ns)
==========  ========================  ============================  ========================
1.0625 GHz  ``LEVEL_func_941.sdc``    clk 941 ps, cfg_clk 1,882 ps  ``LEVEL_shift_941.sdc``
1.2 GHz     ``LEVEL_func_833.sdc``    clk 833 ps, cfg_clk 1,666 ps  ``LEVEL_shift_833.sdc``
==========  ========================  ============================  ========================

Changes in the views at release 1.1: the partition's netlist, DEF, GDS and
SPEF hold the four response SRAM clock gates and their branches, and its
routed database is the one after the post-route clock correction, which
changes no wire. The partition's Liberty views carry the new clk pin
capacitance (0.95 fF at SS, from 2.41 fF) and the arcs of the new build.
The outlines, pins and layers of both levels are those of 1.0, and so are
the top's LEF and constraints.

Release 1.2 is an ECO of both levels. Take its views from
``build/eco/fdc_rx/`` and ``build/eco/fdc_top/``, which ``make views``
builds after the 1.1 views and which have the same file names. The
partition's LEF is byte for byte that of 1.1, so the top places the same
abstract. The partition's netlist, DEF, GDS, SPEF and Liberty views carry
the new queue reset logic (31 cells added and 23 removed in each
placement), and the top's carry three cells that change the ID register's
read value to 32'h4644_4302. The outlines, pins, pin order, layers, clock
trees and every other cell's place are those of 1.1, which the sign-off
frozen check confirms. The port budgets, clock latencies, power and the
figures below hold for both releases. In the release 1.2 run the ECO moved
two of them by 0.1 ps, the partitions' SRAM clock pins at SS (10.3 to
10.4 ps after the earliest flop) and the flat skew at FF (33.3 to 33.4 ps),
and no other.

Release 1.3 is a new build of both levels from sources that hold the 1.2
function; take its views from ``build/fdc_rx/`` and ``build/fdc_top/`` again.
Every cell's place and the clock trees are new. The partition's outline,
pins, pin order and layers are those of 1.1, and so are the top's. Both
levels now carry spare cells, and the top's ID register a revision field on
tie cells (section Spare cells and revision field).

Release 1.4 is a metal-only change of the 1.3 top, and its partition is that
of 1.3. At its commit, take the top's views from ``build/metal/fdc_top/``
(``make views`` builds them with ``make eco-metal``) under the same names as
above, and the partition's from ``build/fdc_rx/`` as for 1.3. What changes
for you:

- The COMMIT register takes a withdraw, and ID reads 32'h4644_4304
  (interface description, sections Withdraw and Revision field).
- Every cell and its place, the fill, the pins, the outline, the clock tree,
  and all wiring on M5 and above are those of 1.3, and the top's LEF is byte
  for byte that of 1.3. The change rewires 18 spare gates and three revision
  pairs near the AXI register block on M2 to M4. A 1.4 part needs new masks
  for M2, M3, M4 and V1 to V3 only (section Release 1.4 of the
  specification and the run record ``metal-1.4``).
- The Liberty views differ from those of 1.3 by fractions of a picosecond
  on the AXI ports, and the clock latencies, port budgets, power and scan
  chains are those of 1.3.
- The spares list of the 1.4 top (``build/metal/fdc_top/views/fdc_top_spares.txt``)
  has a last column that names what each used spare now drives, or
  ``free``; the revision cells are marked with the bit that they drive or
  ``open``.
- The 1.3 top stays buildable under ``build/fdc_top/``. It is the base of the
  change and must not be used in a 1.4 chip.

The sources after release 1.4 build the next base, not yet released, with
the 1.4 function and ID 32'h4644_4305. ``make views`` builds both levels
under ``build/fdc_rx/`` and ``build/fdc_top/`` with the names above. Every
cell's place, the clock trees and all wiring of the top are new, so a
metal-only change of 1.4 cannot be applied to it. The partition is rebuilt
from unchanged sources, and its final files and views are byte for byte
those of 1.3.

Release 1.5 is a new build of both levels from the next base's sources,
retimed for a 1.2 GHz grade. Each level is laid out once, at 833 ps, and
signed off at 1.0625 GHz (941 ps) and at 1.2 GHz (833 ps). Take its views
from ``build/fdc_rx/`` and ``build/fdc_top/``. What changes for you:

- The function, the ID (32'h4644_4305) and every edge at the ports are those
  of the next base. The lanes, the AXI register block and the response
  router are retimed within their stages (specification, section Release
  1.5).
- Your AXI master must hold the address, data and strobes stable while
  their valid is asserted and until the handshake, as AXI requires, because
  the slave now takes them one edge before the handshake (interface
  description, section Handshakes).
- The SDC views are written for each mode and grade, and the other views
  serve both grades.
- The partition's port budget and the power goals depend on the grade
  (sections Port budgets and Power).
- The partition's LEF, outline, pins and pin order are byte for byte those
  of the next base and of 1.1, so the top places the same abstract. Its
  netlist, DEF, GDS, SPEF and Liberty views are new, and its clk pin drives
  the tree's root buffer again, so the pin capacitance in the SS view is
  2.30 fF (section Clock latency).
- The partition no longer reads xb_tx[0], which equals xb_slot[0] in every
  valid beat. The port stays.
- The top's functional-mode SDC views leave out the setup of the scan_in
  ports (section Port budgets).

Release 1.6 is a new build of both levels with the phase correction of the
link registers, laid out once at 833 ps and signed off at both grades as
1.5 was. Take its views from ``build/fdc_rx/`` and ``build/fdc_top/``. What
changes for you:

- LINK bit 17 is the link's phase correction bit (interface description,
  section Phase correction). With it 0, its reset value, every output and
  every edge at the ports is that of 1.5. The ID reads 32'h4644_4306.
  Software that writes LINK registers must write bit 17 as 0 unless it
  wants the correction, since 1.5 parts ignored it and 1.6 parts do not.
- The partition's pin that carried xb_tx[0] is now xb_negate, in the same
  place on the same layer. xb_tx keeps bits [2:1] under their old names.
  The LEF differs from that of 1.5 in that pin's name only, and the top
  connects xb_negate of each partition to the crossbar's negate bit of its
  receiver. A netlist or script that names xb_tx[0] of ``fdc_rx`` must
  name xb_negate.
- Every other view is new, as for any new base, with the same names.

Release 1.6.1 corrects two faults of 1.6 at the top's ports, and is a new
layout of the top on the partition of 1.6. What changes for you:

- The ID reads 32'h4644_4307. The phase bit of a link with *e* = 1 follows
  the offsets of blocks 1 to *m* (interface description, section Phase
  correction), and an RSP_ADDR load at the first edges of a core reset is
  cleared by it and not made again. Software written for 1.6 needs no
  change, and on 1.6 parts the interface description's section Earlier
  releases applies.
- The partition's netlist, DEF, LEF and Liberty views are byte for byte
  those of 1.6, built again from the same sources. The top keeps the ports,
  pin places and outline of 1.6, and its netlist, DEF, GDS, SPEF, Liberty
  and SDC views are new.

Timing through an SRAM rests on the PDK's typical-only Liberty views of both
macros, which the constraints derate by 10% at every corner. Every such path
in the Liberty views and in your timing is therefore an estimate. The
constraint sources are ``constraints/fdc_rx.sdc`` and
``constraints/fdc_top.sdc``. They take the mode from the Tcl variable
``SIGNOFF_MODE``, and without it they give the functional mode with scan_en
left free, as the layout flow reads them. They take the clk period in ps
from ``CLK_PERIOD``, a Tcl variable or else an environment variable, and
use 941 ps without it. cfg_clk follows at twice the period.
``build/LEVEL/final/LEVEL.sdc`` holds them in the layout flow's form, at
833 ps, as the router applied them after the clock tree.

You must merge the SRAM layouts when you assemble the chip.


Outline and pins
================

The block is a 2:1 rectangle routed on M1 to M7. A band runs east-west across
the middle and holds the 16 store SRAMs in one row, the crossbar and the port
logic. The partitions sit in the four quarters with their port edges against
the band, ``u_rx0`` and ``u_rx1`` north of it in R0 and ``u_rx2`` and
``u_rx3`` south of it in MX.

==================================  ==========================  ==========================
Item                                Release run                 Report
==================================  ==========================  ==========================
Outline                             203.472 x 406.944 um        floorplan check
Band                                y = 176.58 to 230.364 um    outline step of the
                                    (53.784 um)                 build
Channels to the west and east edge  9.504 um                    floorplan check
Channel between two partitions      9.936 um                    floorplan check
Channels to the north and south     3.24 um                     floorplan check
edge
``fdc_rx`` outline                  87.264 x 173.34 um          ``fdc_rx`` LEF
``u_rx0``, ``u_rx1`` origin         (9.504, 230.364) and        floorplan check
                                    (106.704, 230.364) um
``u_rx2``, ``u_rx3`` origin         (9.504, 3.24) and           floorplan check
                                    (106.704, 3.24) um
==================================  ==========================  ==========================

Every signal pin is on the west edge, on M4, 0.24 um deep and 0.024 um wide,
at a pitch of 0.096 um. The 475 pins are centred on the band, and the table
gives the centres of the first and last pin of each group in the routed DEF
of the release run. The ports follow the pin order below from south to north,
and the bits of each bus rise to the north.

=========  ==============  ===============  =====
Group      First pin       Last pin         Pins
=========  ==============  ===============  =====
axi\_      y = 180.684 um  y = 190.764 um   106
rsp\_      y = 190.860 um  y = 200.172 um   98
spec\_     y = 200.268 um  y = 209.484 um   97
out\_      y = 209.580 um  y = 221.868 um   129
control    y = 221.964 um  y = 226.188 um   45
=========  ==============  ===============  =====

.. csv-table:: West edge pin order, south to north
   :file: ../flow/pins/fdc_top.csv
   :header-rows: 1

The partition has its 268 signal pins on M5 along its south edge, which is
its port edge.


Clocks
======

clk is the only clock input. The block owns the clock tree from its clk pin to
every partition and macro, and clk is also the root of the configuration
clock.

cfg_clk is clk gated at the root by one integrated clock gate, which passes
every second clk edge. Its period is 1,882 ps at the 1.0625 GHz grade and
1,666 ps at the 1.2 GHz grade, and it never leaves the block. The AXI4-Lite
ports are timed on cfg_clk, so your AXI master must run on the same phase.
cfg_phase tells you that phase. It is driven by a register on clk and, from
the first release of the core reset, is high in the clk cycle before each
cfg_clk rising edge. You can run the master on clk and enable its registers
with cfg_phase, so that they sample and drive the AXI signals only at a clk
edge that samples cfg_phase high. At the release of a core reset the divider
restarts, and one cfg_clk period can last three clk cycles. A master that
follows cfg_phase needs no other notice of this.

Each port of the 16 store SRAMs has a clock gate of its own, enabled by that
port's enable, so an SRAM port is clocked only in the cycles that use it.
Since release 1.1 each of the partition's four response SRAMs has one too,
enabled when its bank reads or writes. These gated clocks are still clk and
add no clock to the constraints.

Inside the partition the clk pin drives one buffer, which drives the
register tree and the four gated SRAM branches. Each branch is a tap buffer
on the tree, up to two buffers and the gate, built and then trimmed after
routing so that the SRAM's clock pin comes after the partition's earliest
flop and a few ps after the flops' mean.

In shift mode scan_en holds every clock gate open, so every register shifts on
clk.


Budgets
=======

Port budgets
------------

Every budget is an external delay counted from the mean clock arrival at the
port registers, so the insertion delay does not reduce it. The minimum
external delay is 0 in every case. The top's ports are timed with a BUFx4
driver at each input and a 4 fF load at each output.

===========================================  ========  ==============  ==============  ==========
Ports                                        Clock     Functional,     Functional,     Shift
                                                       941 ps          833 ps
===========================================  ========  ==============  ==============  ==========
spec_valid, spec_data, out_valid, out_data   clk       380 ps          380 ps          2.0 ns
rsp_valid, rsp_data, rsp_ready               clk       470 ps          470 ps          2.0 ns
rst_n, cfg_phase, scan_en, scan_in,          clk       470 ps          470 ps          2.0 ns
scan_out
axi\_ inputs and outputs                     cfg_clk   940 ps          940 ps          2.0 ns
cfg_rst_n                                    cfg_clk   470 ps          470 ps          2.0 ns
every ``fdc_rx`` input and output,           clk       376.4 ps        333.2 ps        2.0 ns
rst_n and rw_ready included
===========================================  ========  ==============  ==============  ==========

In shift mode every port is timed on clk. In functional mode the scan_in
ports have their hold timed but not their setup, since scan_en is 0 and no
scan input is captured (specification, section Modes). The top's budgets are
the same at both grades. The partition's budget is 40% of the period at each
port, and it applies to each of the four placements. The specification
derives it in section Release 1.5, Partition port budgets.

Clock latency
-------------

Arrivals are counted from the clk pin, midway between early and late. The
measured figures are those of the clock budget check on the build of release
1.6.1 (commit ``da8caec``), flat
across both levels with extracted parasitics. The windows of absolute arrival
are judged at SS only. The budgets are the same at both grades.

=======================================  ==========================  ===============  ===============
Item                                     Budget                      SS               FF
=======================================  ==========================  ===============  ===============
Insertion to flops and macros on clk     at most 595 ps              392.0 ps         214.9 ps
Insertion to flops on cfg_clk            at most 714 ps              398.4 ps         205.1 ps
``fdc_rx`` clk pins                      200 +/- 10 ps               204.3 to         not judged
                                                                     207.9 ps
Sinks inside ``fdc_rx``, after its       180 to 230 ps               187.6 to         not judged
clk pin                                                              198.8 ps
Top clk flops, mean                      about 420 ps (plan)         377.9 ps         197.9 ps
Store SRAM clock pins, earliest          at most 30 ps before the    8.9 ps before    13.2 ps before
                                         top clk flops' mean
Flops on cfg_clk, farthest               within 30 ps of the top     20.6 ps after    7.2 ps after
                                         clk flops' mean
Partition SRAM clock pins, earliest      not before the partition's  8.5 ps after     3.5 ps after
                                         earliest flop
Skew in each partition                   at most 80 ps               11.2 ps          9.3 ps
Skew over the whole block                at most 100 ps              30.5 ps          30.1 ps
=======================================  ==========================  ===============  ===============

The partition's own insertion moved in release 1.1: its flops came 200.1 to
212.1 ps after its clk pin at SS (mean 206.9 ps in the routed partition's
clock report), against 195.2 to 206.3 ps (mean 200.9 ps) at 1.0. In release
1.3, with a new tree around the spare groups, they come 214.5 to 228.3 ps
after it, inside the 180 to 230 ps window. The
partition clock pin budget was derived again from these figures. The top
lines its own flops up with the partitions' flops, at the pin's arrival plus
the partition's mean, so the pin's budget sets the block's insertion: with
the pins at 210 ps, the latest partition flop comes at 422 ps, well inside
595 ps. The budget therefore stays at 200 +/- 10 ps, and the top was built
against it. The clock budget check judges each pin at the inputs that the
pin drives. Up to the next base that was the partition's port buffer
(``u_rxN/clock_root/A``) alone. In release 1.5 the larger register tree of
the retimed lanes brings the flops into the window without that buffer
(200.6 to 208.6 ps after the pin at SS, run record ``grade-1200``), so the
pin drives the tree's root buffer (``u_rxN/clkbuf_0_clk/A``). Release 1.6
keeps that tree, and the partition's sinks, its SRAM clock pins among
them, come 187.6 to 198.8 ps after the pin at SS.

Power
=====

The block has one supply, VDD and VSS. Its supply pins are on M7 straps that
run north-south over the whole die, band included. In the release run's
``fdc_top`` LEF there are 17 pairs of full-height VDD and VSS straps, 0.544 um
wide at a pitch of 11.955 um, and a few shorter ones. You connect to the M7
straps. The LEF also lists the ends of the M1 and M2 rails and the M6 straps
at the block edge as supply pin shapes. Every supply shape lies inside the
outline.

The partition's supply pins are on its M6 straps, which the top's M7 straps
join.

The static IR-drop limit of 3% per rail is shared between the levels: 1.5% in
``fdc_rx`` and 1.5% in ``fdc_top``. The analysis takes a power for every
SRAM, plus the logic power of the sustained workload at the grade's clock.
The SRAM powers and the power goals scale with the clock frequency
(specification, section Release 1.5, Targets). The top's IR run loads each
partition instance with that partition's full power at the same grade, its
four SRAMs and its logic, because the top's straps feed them.

Release 1.6.1 is judged at each grade with that grade's figures (sign-off,
TT):

=========================================  =============  =============
Figure                                     941 ps         833 ps
=========================================  =============  =============
SRAM power for IR, 256x128                 4 mW           4.52 mW
SRAM power for IR, 128x64                  2.5 mW         2.83 mW
Power goal, ``fdc_rx``                     30.0 mW        33.8 mW
Power goal, ``fdc_top``                    200 mW         225.9 mW
Power in the workload, ``fdc_rx``          29.23 mW       32.96 mW
Power in the workload, ``fdc_top``         197.0 mW       222.1 mW
Static IR drop, worst rail, ``fdc_rx``     0.43%          0.49%
Static IR drop, worst rail, ``fdc_top``    0.96%          1.08%
=========================================  =============  =============

The figures of the release 1.1 run, at 941 ps, were these:

=====================================  ==========  ===========
Sign-off figure (release run, TT)      ``fdc_rx``  ``fdc_top``
=====================================  ==========  ===========
Power in the workload                  28.9 mW     195.0 mW
Power target of release 1.1            30.0 mW     200 mW
Power at release 1.0                   36.6 mW     225.9 mW
Static IR drop, worst rail             0.44%       1.00%
=====================================  ==========  ===========

The top's figure holds the four partitions at 28.9 mW each and the store
SRAMs at their stated 2.5 mW plus the clock energy of their views. Of the
partition's 28.9 mW, 16 mW is its four SRAMs at the stated 4 mW and
4.4 mW the clock energy of their views in the cycles that use them. These
rest on the SRAMs' views and are estimates. The top's worst drop moved from
the band's west end at 1.0 to the middle of the band, with the rebuilt
top's placement.


Scan
====

The block has 20 scan chains, shifted at 200 MHz (5 ns) with scan_en held at 1.
scan_in[4 *r* + 3 : 4 *r*] and scan_out[4 *r* + 3 : 4 *r*] are the four
chains of ``u_rxR``, and scan_in[19:16] and scan_out[19:16] the top's own
four. The chains are stitched by location after the first global placement,
and the floorplan check traces the same lengths in the routed DEF of the
release run.

=====================  =====================  =====
Chain                  scan_in and scan_out   Flops
=====================  =====================  =====
``fdc_rx`` chain 0     bit 4 *r*              626
``fdc_rx`` chain 1     bit 4 *r* + 1          627
``fdc_rx`` chain 2     bit 4 *r* + 2          626
``fdc_rx`` chain 3     bit 4 *r* + 3          627
Top chain 0            bit 16                 818
Top chain 1            bit 17                 819
Top chain 2            bit 18                 819
Top chain 3            bit 19                 819
=====================  =====================  =====

Each chain runs from the QN output of one flop to the SI input of the next, so
every stage inverts the shifted value. In shift mode every clock gate is held
open, so the store SRAMs are clocked at every shift edge and their contents
are lost.

The layout flow times the paths from scan_en with two clk cycles, counted
from the clk edge after which scan_en changes, and the edge in between is not
timed. This holds for the scan enables of the cfg_clk registers too. When
you change scan_en, the next clk edge must come at least two clk periods
after the last edge before the change, with clk held low in between.
This applies when you lower scan_en before a capture and when you raise it
again before the first shift edge. A capture takes these steps:

1. Shift the pattern in with scan_en at 1.
2. After the last shift edge, set scan_en to 0 and hold clk low for one
   period.
3. Give one capture edge.
4. Set scan_en to 1 and hold clk low for one period.
5. Shift the response out.

The scan shift check of the project runs exactly this sequence on the placed
netlist of each level and fails if an edge comes too soon.


Resets and power-up
===================

Both resets are synchronous and active low: rst_n on clk and cfg_rst_n on
cfg_clk. Each can be asserted alone while the other domain runs. The interface
description gives what each reset clears and the first edge at which each port
accepts again.

At power-up, follow this order:

1. Run clk and hold rst_n and cfg_rst_n low for at least 8 clk cycles.
2. Release rst_n.
3. Release cfg_rst_n at least four cfg_clk cycles (eight clk cycles) later.

The cfg_clk divider has no ordinary reset. It runs from power-up at an
unknown phase until the release of the core reset loads it. With both resets
low for eight clk cycles, the configuration logic has cleared a pointer load
request that power-up may have set by the time the response router leaves its
reset, so the response pointer starts at 0. Releasing cfg_rst_n later gives
the configuration logic its reset on a cfg_clk of known phase.


Spare cells and revision field
==============================

Both levels carry groups of spare cells for a later metal-only change, and
the top's ID register takes its low byte, the revision field, from pairs of
tie cells (specification, section Release 1.3).

- Spares are named ``spare_<GG>_<kind>``: ``get_cells spare_*`` finds all of
  them in a level, ``spare_<GG>_*`` one group. Each group holds two SDFHx1
  flops, INVx2, INVx4, BUFx2, BUFx4, two NAND2x1, two NOR2x1, AOI22x1,
  OAI22x1, XOR2x1, XNOR2x1, TIEHIx1 and TIELOx1, all LVT, in two abutting
  rows. The partition has 24 groups (384 cells) and the top 21 (336); every
  placement of the partition carries its own 24, and a metal change inside
  the partition lands in all four.
- Their inputs are on the group's tie-low net ``spare_<GG>_tie_lo``, their
  outputs are open, and the spare flops are clocked by the tree (flop_0 on
  clk; flop_1 on cfg_clk at the top) and out of the scan chains.
- ``build/fdc_rx/views/fdc_rx_spares.txt`` and
  ``build/fdc_top/views/fdc_top_spares.txt`` list every spare and revision
  cell with its flat name, master, group, kind, clock net, and place and
  orientation in the level's frame; the top's list holds the spares of each
  placement of the partition under ``u_rxN/``.
- The revision pairs are ``u_cfg.u_revision.g_bit[i].u_high`` (TIEHIx1) and
  ``u_cfg.u_revision.g_bit[i].u_low`` (TIELOx1), side by side next to the
  ID's read path. Bit *i* of ID is on one cell of its pair.
- Every spare and revision cell is placed FIXED, and the gates, ties and tie
  nets are dont_touch in the delivered databases. No top-level or chip-level
  optimization may remove, resize, move or buffer them, or take the open
  outputs or tied inputs as dead logic: a chip flow that sweeps unloaded
  cells must keep ``spare_*`` and ``u_cfg.u_revision.*``. An equivalence
  check against the RTL sees the spare flops as extra registers that nothing
  reads.
