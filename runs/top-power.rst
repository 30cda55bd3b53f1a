top-power: clock energy of the store SRAMs
==========================================

The release sign-off of the top gave 291.3 mW. The four partitions count
with 36.6 mW each from their own run (146.4 mW) and the 16 store SRAMs
with the specification's 2.5 mW each (40 mW), which left 104.9 mW for the
top's own cells, against about 21 mW for a partition's logic and SRAM
views. The sign-off power report (``power/instances.tsv``, TT, workload
run) broke it down as follows:

==========================  ========  ==========  ==========
Group                       Cells     before      after
==========================  ========  ==========  ==========
Store SRAMs, Liberty view   16        93.67 mW    28.39 mW
Registers                   3,275     5.19 mW     5.11 mW
Combinational logic         11,681    3.57 mW     3.88 mW
                            (12,717)
Clock tree buffers          202       2.51 mW     2.04 mW
                            (182)
Clock gates                 1 (33)    0.00 mW     0.15 mW
Top's own cells, total                104.95 mW   39.57 mW
==========================  ========  ==========  ==========

Nearly all of it was the store SRAMs' clock pins. The SRAM view charges
1.345 pJ at each rise and each fall of rclk and of wclk, with no condition
on the enables, so every SRAM took 5.85 mW at 1.0625 GHz whatever it did.
The workload's activity shows that a store SRAM reads in 51% of the cycles
(ren_in high) and writes in 6.4% (wen_in high). The clock toggled in the
other cycles without need, which is a fault of the design, not of the
view.

Fix
---

Each port of ``fdc_sram_2p_128x64`` is now clocked through a clock gate
(``fdc_clock_gate``) enabled by the port's own enable, with scan_en on the
gate's test pin. The top's constraints find the root gate of cfg_clk by
its wrapper's name, since it is no longer the only gate.

The first layout used the gate that synthesis picked, ICGx1. Into the
SRAM's 25 fF clock pin it gave 387 ps of slew and 190 ps of delay at SS,
and the SRAMs were clocked 117 to 143 ps after the top's registers. The
clock tree script now sizes the SRAM gates to ICGx4. The script hangs each
SRAM from the register tree at the level whose feed brings it closest to
15 ps before the registers. With the gate's 70 ps the old three feeds left
SRAMs up to 32 ps early, so the script now offers eight feeds, the nearest
leaf's net and the nets one and two levels above it, with up to three
buffers of about 20 ps after them. In the routed top the store SRAM clock
pins lie 3.9 ps early to 15.0 ps late at SS against the mean of the top's
flops, inside the 30 ps budget.

Result
------

The figures after the fix come from the sign-off of the top at commit
``8762ae5``, the partition signed off first, and the rest of its figures
are in ``signoff.csv``. That run used ``--record``, because power, setup
slack, hold slack, cell area and wire length moved by more than the record
check's 2%. The drop is lower because the store SRAMs, where the top's
worst drop was, now draw less. The setup path is the same input port path
(rsp_valid to the response pointer) as before, 29 ps shorter in this
placement.

=============================  ===========  ===========
Figure                         before       after
=============================  ===========  ===========
Sign-off verdict               PASS         PASS
Power, whole top               291.3 mW     225.9 mW
Top's own cells                104.9 mW     39.6 mW
IR drop                        1.20%        0.85%
Setup slack at SS              +97.6 ps     +68.2 ps
Hold slack at FF (func)        +7.8 ps      +6.4 ps
Hold slack at FF (shift)       +6.6 ps      +5.5 ps
Cell area (router)             2,226.9 um2  2,285.5 um2
Router violations              0            0
=============================  ===========  ===========

Of the top's remaining 39.6 mW, 28.4 mW is still the store SRAMs' clock
energy in the cycles that use them. The partition's response SRAMs have
the same kind of view and are clocked at every edge, while enabled in 33%
of the workload's cycles. Gating them would save about 7.7 mW in each
partition by the same view. A trial of that change on top of commit
``d651272`` (not kept) put a gate in the response SRAM wrapper and hung it
from the partition's tree as the top does. The partition's tree came out
deeper, with the flops at 212.7 to 223.5 ps at SS against 195.1 to
206.2 ps before, and the flow's setup slack fell from +23.1 to +18.0 ps.
The feed that the clock tree script chose on placement estimates did not
hold after routing: two SRAM clock pins came 5 and 28 ps before the
earliest flop, against the partition's rule that none may. The change
needs a tree built for the gates and was left out of this release.

Not checked: the SRAM views are typical only and their energy is not
characterised against any silicon, so every figure here is an estimate.
