===============================
Gyongyos-FDC integration notes
===============================

Gyongyos-FDC is delivered as one hard block, ``fdc_top``, in ASAP7 at
1.0625 GHz (941 ps). It contains the spectrum store, the bin crossbar, the
configuration registers and four placements of the receiver partition
``fdc_rx`` (``u_rx0`` to ``u_rx3``), all built from one abstract. You place
the block with its long west edge against the transform block, which drives
the spectrum input and takes the receiver output. The behaviour at the ports
is given in the interface description, and the function, floorplan and budgets
in the specification.


Hand-off views
==============

``make final-rx`` builds the partition and its abstract, and
``make final-top`` builds the top on that abstract and merges the partition's
GDS into it. Every view is written under ``build/``.

=========  ===========================================  ========================================
View       fdc_rx                                       fdc_top
=========  ===========================================  ========================================
GDS        ``build/fdc_rx/final/fdc_rx.gds``            ``build/fdc_top/final/fdc_top.gds``
LEF        ``build/fdc_rx/views/fdc_rx.lef``            not built
Liberty    ``build/fdc_rx/views/fdc_rx_SS.lib``,        not built
           ``fdc_rx_FF.lib`` and ``fdc_rx_TT.lib``
Netlist    ``build/fdc_rx/final/fdc_rx.v``              ``build/fdc_top/final/fdc_top.v``
SPEF       ``build/fdc_rx/final/fdc_rx.spef``           ``build/fdc_top/final/fdc_top.spef``
DEF        ``build/fdc_rx/final/fdc_rx.def``            ``build/fdc_top/final/fdc_top.def``
SDC        ``build/fdc_rx/final/fdc_rx.sdc``            ``build/fdc_top/final/fdc_top.sdc``
=========  ===========================================  ========================================

The Liberty views of ``fdc_rx`` are written from the routed partition with its
extracted parasitics, one corner each: SS (0.63 V, 100 C), FF (0.77 V, 0 C)
and TT (0.7 V, 25 C). The netlists leave out fill and tap cells. The SDC files
under ``build/`` hold the constraints as the router applied them after the
clock tree. The source constraints are ``constraints/fdc_top.sdc`` and
``constraints/fdc_rx.sdc``. They take the mode from the Tcl variable
``SIGNOFF_MODE`` (``func`` or ``shift``) and then hold scan_en by case
analysis. Without the variable they give the functional mode with scan_en
left free, as the layout flow uses them. They source an SDC file of the
sign-off command, whose procedure finds the mean clock arrival at the port
registers.

The SRAM macros (``fakeregfile_128x64`` and ``fakeram_256x128``) have no
layout in the PDK, so they stay empty cells in the GDS. You must merge their
layouts when you assemble the chip.


Outline and pins
================

The block is a 2:1 rectangle, 200.448 um wide and 400.896 um tall, routed on
M1 to M7. A band 48.816 um tall runs east-west across the middle (y = 176.04
to 224.856 um) and holds the store SRAMs and the crossbar. The partitions sit
in the four quarters, 6.048 um from the west and east edges and 3.24 um from
the north and south edges.

Every signal pin is on the west edge, on M4, 0.24 um deep and 0.024 um wide,
at a pitch of 0.096 um. The 475 pins are centred on the band, from
axi_awvalid at y = 177.660 um to scan_out[19] at y = 223.164 um. The ports
follow the table below from south to north, and the bits of each bus rise to
the north.

=========  ==========================  =====
Group      y (um)                      Pins
=========  ==========================  =====
axi\_      177.660 to 187.740          106
rsp\_      187.836 to 197.148          98
spec\_     197.244 to 206.460          97
out\_      206.556 to 218.844          129
control    218.940 to 223.164          45
=========  ==========================  =====

.. csv-table:: West edge pin order, south to north
   :file: ../flow/pins/fdc_top.csv
   :header-rows: 1


Clocks
======

clk is the only clock input. The block owns the clock tree from its clk pin to
every partition and macro, and clk is also the root of the configuration
clock.

cfg_clk is clk gated at the root by one integrated clock gate, which passes
every second clk edge (1882 ps). It never leaves the block. The AXI4-Lite
ports are timed on cfg_clk, so your AXI master must run on the same phase.
cfg_phase tells you that phase: it is driven by a register on clk and is high
in the clk cycle before each cfg_clk rising edge. You can run the master on
clk and enable its registers with cfg_phase, so that they sample and drive the
AXI signals only at a clk edge that samples cfg_phase high. At the release of a core reset the
divider restarts, and one cfg_clk period can last three clk cycles. A master
that follows cfg_phase needs no other notice of this.

In shift mode scan_en holds the root gate open, so every register shifts on
clk.


Budgets
=======

Port budgets
------------

Every budget is an external delay counted from the mean clock arrival at the
port registers, so the insertion delay does not reduce it. The minimum
external delay is 0 in every case. The top's ports are timed with a BUFx4
driver at each input and a 4 fF load at each output.

===========================================  ========  ==========  ==========
Ports                                        Clock     Functional  Shift
===========================================  ========  ==========  ==========
spec_valid, spec_data, out_valid, out_data   clk       380 ps      2.0 ns
rsp_valid, rsp_data, rsp_ready               clk       470 ps      2.0 ns
rst_n, cfg_phase, scan_en, scan_in,          clk       470 ps      2.0 ns
scan_out
axi\_ inputs and outputs                     cfg_clk   940 ps      2.0 ns
cfg_rst_n                                    cfg_clk   470 ps      2.0 ns
every ``fdc_rx`` input and output,           clk       376.4 ps    2.0 ns
rst_n and rw_ready included
===========================================  ========  ==========  ==========

In shift mode every port is timed on clk. The partition's budget is 40% of
the period at each port, and it applies to each of the four placements.

Clock latency
-------------

The insertion delay is at most 595 ps from the clk pin to every flop and macro
clock pin, and at most 714 ps to the flops on cfg_clk. The skew is at most
80 ps within a partition and 100 ps across the whole block. The clock tree is
planned as follows.

=======================================  ==============================
Sinks                                    Clock arrival from the clk pin
=======================================  ==============================
``fdc_rx`` clk pins                      200 +/- 10 ps
Sinks inside ``fdc_rx``                  180 to 230 ps after its clk pin
Top flops                                about 420 ps
Store SRAM clock pins                    at most 30 ps earlier than the
                                         top flops
Flops on cfg_clk                         within 30 ps of the clk flops
=======================================  ==============================

The partition's SRAM clock pins get no advance.


Power
=====

The block has one supply, VDD and VSS. Its supply pins are on M7 straps that
run north-south over the whole die, band included. The partition's supply pins
are on its M6 straps, which the top's M7 straps join. You connect to the M7
straps.

The static IR-drop limit of 3% per rail is shared between the levels: 1.5% in
``fdc_rx`` and 1.5% in ``fdc_top``. The analysis takes 4 mW for every
256x128 SRAM and 2.5 mW for every 128x64 SRAM, plus the logic power of the
sustained workload. The top's IR run loads each partition instance with that
partition's full power, its four SRAMs and its logic, because the top's
straps feed them.


Scan
====

The block has 20 scan chains, shifted at 200 MHz (5 ns) with scan_en held at 1.
scan_in[4 *r* + 3 : 4 *r*] and scan_out[4 *r* + 3 : 4 *r*] are the four
chains of ``u_rxR``, and scan_in[19:16] and scan_out[19:16] the top's own
four. At placement a partition chain has 626 or 627 flops and a top chain 818
or 819.

Each chain runs from the QN output of one flop to the SI input of the next, so
every stage inverts the shifted value. scan_en must be stable for at least two
clk cycles before a capture edge, because its paths are timed with two cycles.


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

The cfg_clk divider has no ordinary reset and leaves its unknown state only at
the release of the core reset. Releasing cfg_rst_n later lets the
configuration logic see its reset on a running cfg_clk.
