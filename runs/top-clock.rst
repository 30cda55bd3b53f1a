top-clock: clock structure of the top
=====================================

Left to itself, the tree builder puts the store SRAMs and the partitions
on a macro tree of their own, with offsets far outside the budgets. The
top's clock tree script therefore takes the 32 SRAM clock pins and the
four partition clk pins off clk first, and lets the tree builder build the
register tree alone: the clk registers and the root gate, with the
cfg_clk registers behind it. The rest is built around that tree:

* A chain of BUFx4f at the port holds the whole register tree back until
  its registers stand where the partitions' flops will: 200 ps for the
  partition pins plus the partition's own tree, read from the partition's
  clock report (200.9 ps at SS).
* The partitions are fed from a tap on that chain, through a buffer at the
  port, a BUFx12f in the middle of the band and a BUFx8 beside each clk
  pin. Every tap is tried with five sizes of the first buffer, and the
  pair that brings the pins closest to 200 ps is kept.
* Each SRAM gets a BUFx16f beside its clock pins, which load it with
  50 fF, fed from the net above its nearest leaf buffer, the net above
  that, or that net through one more buffer, whichever clocks it closest
  to 15 ps before the registers.
* A buffer in front of the root gate moves the cfg_clk registers, where
  that brings them closer to the clk registers.

Three faults were found on the way. The tree builder's clock estimate on
M5 put the routed registers 43 ps and the partition pins 19 ps earlier
than estimated, so the partition pins landed at 179 to 183 ps. Estimated
on M7, where the top's long trunks route, the tree came within 5 ps of
extraction. The first tap was chosen from a feed delay measured on the
port's net, 14 ps slower than on the chain, which gave 176 ps. And the
leaves for the SRAMs were taken from every register of clk, which in the
timer include those of cfg_clk, so five SRAMs hung on the cfg_clk tree.
They now hang on clk leaves alone.

Lines from the final clock report of ``top-band``::

    SS clk: 2739 flops, arrival 389.1 to 410.9, mean 400.7, spread 21.8 ps
    SS clk: u_rx0/clk at 206.2 ps, -194.5 from the flop mean
    SS cfg_clk: 536 flops, arrival 386.6 to 390.9, mean 388.7, spread 4.3 ps

====================================  ==============  ==============  ============
Figure (SS, extracted)                M5 estimate     M7 estimate     ``top-band``
====================================  ==============  ==============  ============
Partition clk pins (ps)               179.2 to 182.9  177.4 to 182.7  205.0 to 206.3
Top registers, mean (ps)              362.0           392.8           400.7
cfg_clk registers from clk (ps)       +18.6           -1.2            -12.0
Store SRAM clock pins, lead (ps)      n/a             n/a             6.4 to 23.6
Latest register or pin (ps)           388.2           415.6           412.5
====================================  ==============  ==============  ============

The latest arrival counts the partitions' flops at 200.9 to 206.2 ps
behind their pins. The flat spread across both levels and the SRAMs was
35 ps at SS in ``top-band``. The 200 ps window of the partition pins was
set at SS alone; at FF the pins sit at 114.7 to 115.9 ps.
