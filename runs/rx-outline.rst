rx-outline: partition at 54% utilization
========================================

The partition was 91.2 um wide, set by the top's outline with 6 um
channels, and placed at 51.6%. Its height is held by the two stacked
response SRAMs, so the floorplan script now takes the width from the
synthesized area alone: the placed area (1.17 times the synthesized cells,
plus the SRAMs) over 54%, divided by the core height of 172.8 um, gives
87.264 um. The top keeps its 2:1 outline by widening its east-west
channels instead, to 9.5 and 9.9 um, inside the 12 um limit. Every SRAM
got a halo and a placement blockage of 1.08 um.

The narrower core raised the hold work at the clock tree stage, where
nearly every scan hop takes a buffer, and repair stopped at its cap of
10% of the instance count. The cap was raised to 20%, since the limit
that counts is the hold-buffer area. Three later changes came from the
top, and are kept here because they rebuilt the partition:

* One row of margin now lies between core and die. The rails of the first
  and last rows, with their vias, reached 23 nm past the core, so the
  abstract blocked a sliver outside the die along the port edge (see
  ``top-first-route``). The SRAMs then sat off the M4 grid at 0.27 um and
  940 of their pins had no access, so their y is snapped to 0.048 um.
* The port nets are held from repair, because a sign-off run found four
  ports (``rw_addr[0]``, ``rw_addr[2]``, ``rw_data[38]``, ``rw_data[54]``)
  whose buffers repair had removed.
* Hold is repaired with the HB delay cells freed, and on placement
  estimates at global route (see ``top-hold``).

``python3 checks/floorplan.py fdc_rx`` now passes all 26 items::

    PASS utilization: 53.8% (8114 um2 of cells, taps and SRAMs over a core of 15079 um2) (bound 54 +/- 2%)

``signoff run signoff/fdc_rx.toml --only timing,layout,decks`` gave 16
groups passed, antenna not applicable, and no failure.

===========================  ===========  ==========
Figure                       rx-rvt-tree  rx-outline
===========================  ===========  ==========
Core width (um)              91.152       87.264
Placed utilization           51.6%        53.8%
Setup slack, SS (ps)         +16.3        +23.1
Hold slack, FF (ps)          +9.6         +5.7
Sign-off setup slack (ps)    +20.7        +27.9
Sign-off hold slack (ps)     +8.3         +3.2
Sign-off insertion, SS (ps)  210.4        203.3
Sign-off skew (ps)           11.5         12.6
Sign-off port skew (ps)      7.5          6.6
Hold buffers, share of area  4.8%         2.6%
Router violations            0            0
IR drop                      0.63%        0.63%
===========================  ===========  ==========

Hold at sign-off is 3.2 ps, below the flow's own 5.7 ps, because hold
repair at global route now works on the placement estimate. Not checked
in this run: the bench, coverage, mutants, equivalence of the routed
netlist and the design groups of sign-off.
