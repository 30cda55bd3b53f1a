top-first-route: first route of the top
=======================================

This run took the top past placement for the first time, with the
partition at 87.3 um and the top's clock tree of ``top-clock`` in its
first form. Global routing closed with no overflow, but the detailed
router left 8,618 violations: shorts and end-of-line faults on M5 and M6
along the port edges of the four partitions, and spacing faults on M4 in
the pin channels of the store SRAMs.

The partition's abstract caused the first kind. Its rails and their vias
on the first and last rows reached 23 nm past the die, so the abstract's
obstructions on M1 to M6 did too, and covered the approach to every port
pin, which lies on the die edge. The partition now has one row of margin
between core and die (``rx-outline``), and its obstructions end at the
die.

====================================  ==========  ============
Figure                                first run   die margin
====================================  ==========  ============
Router violations                     8,618       3,196
Violations over the partitions        3,433       0
Violations in the band                5,185       3,196
====================================  ==========  ============

The violations left after the fix all lay in the SRAM pin channels, which
``top-channels`` takes up. Timing was read only from the global-route
estimate in this run.
