rx-ties: one tie cell for each tied pin
=======================================

Synthesis leaves one tie cell of each kind, which drives every tied input
of its level. Placement repair then treated the tie net as an overlong,
overloaded net and buffered it: 127 buffers in the partition and 1,278 at
the top, where the store SRAMs' write masks and the unused write data bits
are tied in the RTL. The buffers cost area in the band and give the
router a long net that spans the whole band.

The placement script now calls ``repair_tie_fanout`` for every tie output
in the netlist before any repair, with a separation of 0.3 um, so that each
tied pin gets its own tie cell beside it. Repair then has no tie net left
to buffer. The tie cells are found by their masters in the database, so no
cell name is written into the script.

==========================  =========  =========  =========  =========
Figure                      fdc_rx     fdc_rx     fdc_top    fdc_top
                            before     after      before     after
==========================  =========  =========  =========  =========
Buffers behind tie cells    127        0          1,278      0
Tie cells                   1          128        2          1,280
Other repair buffers        2          2          55         48
Worst setup slack (ps)      +41.7      +41.1      +88.4      +45.7
==========================  =========  =========  =========  =========

The top was synthesized again between its two runs, from a changed RTL, so
its slack after the change is not comparable with the one before. Hold was
not timed at this stage.
