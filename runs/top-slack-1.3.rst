top-slack-1.3: the top's setup slack at SS in release 1.3
=========================================================

Sign-off gives the top +80.7 ps of setup slack at SS in release 1.2 (the
ECO'd top of ``a8299bd``) and +34.1 ps in release 1.3 (``78f5e12``), while
the runs table gives +88.9 ps for the 1.3 layout (row ``spares-top``). In
both releases, and in the flow's own report, the top's worst path is the
same. It starts at the input rsp_valid, whose 470 ps budget counts from
the register nearest the mean clock arrival, and it ends at the top bits of
the response pointer (``u_rsp.pointer``) through the pointer's increment
enable. In the synthesized netlist that enable is a ripple chain of twelve
AND2 gates. Both releases time the partitions by their Liberty views, and
the constraints of the top are the same file at both commits.

Worst paths
-----------

Functional mode at SS. Slack is the period plus the capture clock, less the
uncertainty (28 ps), the setup time, the reference pin's late clock arrival,
the 470 ps input budget and the data delay. The reference pin is the
register that the port budget takes as the mean clock arrival. Times are in
ps, the clocks at the pins. The data delay runs from the port to D.

=================  =======  ===========================  ====================  =========  =====  =======  =====
Run                Slack    Start                        End                   Reference  Data   Capture  Setup
=================  =======  ===========================  ====================  =========  =====  =======  =====
1.3 sign-off       +34.1    rsp_valid                    u_rsp.pointer[11]     450.3      322.0  380.3    16.8
1.3 sign-off       +36.7    rsp_valid                    u_rsp.pointer[10]     450.3      319.4  380.3    16.8
1.3 sign-off       +54.7    rsp_valid                    u_rsp.pointer[9]      450.3      301.5  380.3    16.8
1.2 sign-off       +80.7    rsp_valid                    u_rsp.pointer[9]      439.2      289.1  383.4    17.4
1.2 sign-off       +82.2    rsp_valid                    u_rsp.pointer[10]     439.2      287.1  382.9    17.4
1.2 sign-off       +86.0    rsp_valid                    u_rsp.pointer[7]      439.2      284.3  383.8    17.2
1.3 flow, clk      +52.4    rsp_valid                    u_rsp.pointer[11]     430.5      323.1  379.5    16.5
1.3 flow, cfg_clk  +88.9    scan_en                      u_cfg.staged_offset   430.5      274.1  392.9    42.4
                                                         [92] (SE)
=================  =======  ===========================  ====================  =========  =====  =======  =====

The sign-off reference pins are ``u_xbar.half[209]$_DFF_P_/CLK`` (1.3) and
``u_xbar.half[344]$_DFF_P_/CLK`` (1.2). The flow's is the clock pin of a
store SRAM, ``u_store.g_sram[14].u_sram.u_macro/rclk``. The scan_en path is
launched by clk and captured by cfg_clk one clk period later, so its
capture edge is 1882 ps. The next pointer bits follow at +68.1 to
+104.2 ps. The partitions' ports start at +105.4 ps (scan_in[13] to
``u_rx3``) and the store SRAM paths, with their 10% derate, at +194.8 ps
(+272.0 ps in 1.2). No path through the revision tie cells comes close. FF
and TT have far more slack (+200.6 and +144.1 ps in 1.3, +252.6 and
+193.7 ps in 1.2), and shift mode has at least 2.2 ns in both.

From 1.2 to 1.3 in sign-off
---------------------------

================================  ========  ========  ================
Part of the worst path            1.2       1.3       Slack change
================================  ========  ========  ================
Reference pin, late arrival       439.2     450.3     -11.1
Data, rsp_valid to D              289.1     322.0     -32.9
Capture clock, early arrival      383.4     380.3     -3.1
Setup time                        17.4      16.8      +0.6
Slack                             +80.7     +34.1     -46.6
================================  ========  ========  ================

Most of the loss is the data path. The synthesized logic is the same in
both releases: timed without wires from rsp_valid, both synthesized
netlists give 457.3 and 457.2 ps to ``u_rsp.pointer[11]`` through the same
twelve AND2 gates. The difference comes from the layout. The timing repair
at placement rebuilt the chain on each placement in its own way, and no
later stage changed it. The 1.1 layout, which 1.2 keeps, has 9 cells from
the port to D: a BUFx12f input buffer, five AND3 gates, an AND2, an
inverter and the OA211. The 1.3 layout has 14: a BUFx2 input buffer, eight
AND2 and two AND3 gates, a buffer, an inverter and the AO33.

The other 11.1 ps are the later reference pin. The mean clock arrival of
the clk registers at SS rose from 406.5 ps (2,739 sinks) to 419.2 ps
(2,760), and that of the cfg_clk registers from 419.5 to 433.5 ps, which
matches the insertion delay of the clock budget check (417.9 to 428.1 ps on
clk). The 21 spare flops on clk average 417.5 ps, so they do not pull the
mean (419.3 ps without them). The whole tree of the new layout is about
13 ps slower. The capture flop stays where it was, so the budget of every
input into an early flop of the tree shrinks by that much. Whether the 42
spare clock pins made the tree slower was not measured, since no 1.3
layout without spare flops was built.

Flow report against sign-off at 1.3
-----------------------------------

The +88.9 ps of the runs table is the worst of the cfg_clk group, which the
final stage prints first. The flow reads the constraints without a sign-off
mode, so scan_en is left free, and its paths to the cfg_clk registers get
one cfg_clk cycle. Sign-off holds scan_en at 0 in functional mode and times
shift mode at 5 ns, so that path is not in sign-off. The clk group of the
same log gives +52.4 ps on sign-off's worst path::

    max_delay/setup group cfg_clk
    u_cfg.staged_offset[92]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L) 2204.5 2115.6   88.9 (MET)
    max_delay/setup group clk
    u_rsp.pointer[11]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1275.9 1223.6   52.4 (MET)

That accounts for 36.5 ps of the gap. The same applies to the ``eco-top``
row, whose +66.7 ps is cfg_clk's (clk gives +85.7 ps against sign-off's
+80.7 ps).

The remaining 18.3 ps come from the reference pin of the input budgets.
The final stage reads the constraints just after it loads the routed
database, before extraction, so the budget procedure picks the register
nearest the mean clock arrival with no wire parasitics. In the router's
session the 16 store SRAM clock pins count as sinks, while sign-off leaves
macros out. Without wires the SRAM pin
``u_store.g_sram[14].u_sram.u_macro/rclk`` was nearest (306.0 ps against a
mean of 305.6 ps at SS). On the extracted parasitics it is the earliest
sink of the tree (399.7 ps midway between early and late, against a mean of
414.7 ps), and 430.5 ps late. Sign-off picks ``u_xbar.half[209]``, 417.9 ps
midway against a mean of 419.2 ps and 450.3 ps late. Of the 19.8 ps between
the two reference arrivals, 14.3 ps is the choice of pin
(``u_xbar.half[209]`` is 444.8 ps late on the flow's parasitics) and 5.5 ps
is sign-off's own extraction on that pin. Sign-off gives back 1.1 ps on the
data, 0.8 ps on the capture clock and loses 0.3 ps of setup time. On this
path the reference arrival of the earlier stages was 457.2 ps (clock tree)
and 456.1 ps (global route). In 1.2 the final stage also picked its pin
before extraction. It was a flop, ``u_clkrst.rx_rst_n[0]``, 6.9 ps before
the mean once extracted, and the two reports were 5.0 ps apart.

When the same database is loaded with the constraints read after the
extracted parasitics, the flow gives +36.7 ps on the same path, with
``u_xbar.xb_tx[9]`` as the reference pin at 446.1 ps late. That is within
2.6 ps of sign-off.

Fix
---

Nothing was changed. These changes are proposed. The final stage should
read the constraints again after ``read_spef``, so that its budgets count
from the extracted tree. The runs table should take the worst slack over
every group, so that the ``spares-top`` row would read +52.4 ps now, or
about +36.7 ps once the constraints are read again. The top keeps a
positive margin at every corner. If more is needed at the next layout, the
response pointer's increment enable is the path to shorten.

What was run and what was not
-----------------------------

Run, with four threads each:

- ``signoff run signoff/fdc_top.toml --only slack -j 4`` on the 1.3 build
  (74 s). It gave setup +34.1 ps and hold +2.7 ps, equal to the release
  record. The run is partial, so it is no sign-off.
- A fresh clone of ``a8299bd`` with ``build/`` an empty link, ``make
  views`` (5 min 21 s, the 1.1 levels and their ECO), then ``signoff run
  signoff/fdc_top_eco.toml --only slack -j 4`` (80 s). It gave setup
  +80.7 ps and hold +6.5 ps, equal to the 1.2 record.
- The flow's timing, recomputed on the final databases of both releases
  with the final stage's libraries, corners and SPEFs. This reproduced
  +88.9 and +52.4 ps (1.3) and +66.7 and +85.7 ps (1.2). The sinks and
  their mean were listed before and after the SPEFs were read, and the
  report was taken once more with the constraints read after the SPEFs.
- Both synthesized top netlists, timed from rsp_valid to the pointer
  without wires.

Not run: no layout was rebuilt, so neither the proposed change to the final
stage, nor a 1.3 layout without spare flops, nor a repair of the pointer
path was tried. The other sign-off checks and the flat timing check were
not run. The runs table was not edited.
