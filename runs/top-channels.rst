top-channels: store SRAM pin channels
=====================================

Each pin channel of the band takes 420 SRAM pins, 210 from each of the
two facing SRAMs, at 0.144 um in y on M4. With the plan's row, which left
16 um for the port registers at the west end and 6 um at each end of the
row, the channels were 4.9 um wide and the detailed router left 3,196
violations, every one in a channel.

Most sat on the pin edges of the R0 SRAMs, whose pins lay under an M5
track. Vias there brought M4 metal within reach of the SRAM's own supply
stripes, 48 nm inside the edge. An MY SRAM on the M5 grid has its pin edge
4 nm short of a track, so the R0 SRAMs were moved 16 nm off the grid to
match, and the count fell to 497. The runs that followed tried the
channels themselves:

=====================================================  =======  ========================
Change                                                 Result   Violations
=====================================================  =======  ========================
R0 SRAMs 16 nm off the M5 grid                         route    497
No rows in the SRAM row, cells out of the channels     stopped  overflow at global route
Halo and blockage of 1.08 um on every SRAM             route    513
M5 and M7 straps kept out of the channels              route    529
Port area 10 um, row margin 2.16 um, channels 6.98 um  route    0
=====================================================  =======  ========================

Taking the rows out of the SRAM row left the strips 78% full, and repair
at global route added 8,694 buffers, with a worst slack of -832 ps on the
routes. The halo and the aligned straps did not change the count, but both
stayed, because they keep cells and supply vias off the pin edges.
Widening the channels closed the route.

Later runs of the same floorplan, placed again after other changes, left
between 3 and 216 violations at the pin edges of the MY SRAMs, where the
router again used the track inside the edge. Two changes made the route
close in every run since:

* The band was raised from 50 to 54 um (``top-band``), which gave the
  strips above and below the SRAMs 20% more room and the channels 7.19 um.
* After the first call and the routed repair, the nets of the violations
  lose their wires and are routed again, up to eight times, with a new
  seed each time. The last run needed four passes: 37, 31, 35, 23 and
  then 0 violations.
