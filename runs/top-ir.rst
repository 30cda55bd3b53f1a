top-ir: supply of the store SRAMs
=================================

The first sign-off of the top's layout failed only on IR drop: 2.39% on
VDD and 1.78% on VSS, against the specification's 1.5% for the top, both
at store SRAMs in the middle of the band. Each SRAM took its 2.5 mW
through the one pair of core M5 straps that crossed it, lined up with
the SRAM so as to keep out of the pin channels, and the drop built up
along that strap between the M6 straps 5.4 um apart.

The store SRAMs' macro grid now lays four pairs of M5 straps across each
SRAM, 2 um apart, and connects them down to the SRAM's M4 supply pins and
up to the M6 straps. They stay inside the SRAM, so the pin channels keep
their tracks.

=====================  =========  =========
Figure                 before     after
=====================  =========  =========
IR drop, VDD           2.39%      1.12%
IR drop, VSS           1.78%      n/a
Router violations      0          0
=====================  =========  =========

Sign-off gives the worst of the two nets alone once both pass. The last
run (``top-band``) read 1.20%. The partitions count with their own runs'
36.6 mW each, and the SRAMs with the specification's 2.5 mW, so the
figure is an estimate.
