revision-timing: every revision bit's read arc timed on both tie cells
======================================================================

Each bit of the ID register's revision field is read by one gate of the ID
read mux, which ANDs the bit's net with the read decode. The timer takes a
tie cell's output as a constant, so for a bit on its tie-low cell it
disables the decode's arc through that gate, and the path from the read
decode to ``axi_rdata`` through it is never timed (design review, item
T10). In the 1.3 top the gate is an AO221x1 whose A1 pin carries the
decode for bits 1 to 7, and an AO332x1 whose C1 pin carries it for bit 0.
A metal-only change that moves a bit from tie-low to tie-high makes that
arc live.

Method
------

``make revision-timing`` times the read arc of every bit on the top that
``REVISION_LEVEL_DIR`` names (``build/fdc_top`` by default, the ECO'd top
with ``REVISION_LEVEL_DIR=build/metal/fdc_top``). Results go to
``build/revision_timing/fdc_top`` (or ``metal_fdc_top``). Three sessions of
the router run one after the other on 4 threads, each in func mode with the
project's constraints (``constraints/fdc_top.sdc`` with ``SIGNOFF_MODE``
set to ``func``, as the sign-off reads it), clocks propagated and the
extracted SPEF of each corner, SS and FF:

1. The level as built is timed. For each bit the script finds the cell of
   its pair that drives a net with loads, the gates that read that net,
   and for every other input of each gate the arcs that the timer disables
   by constant and the worst setup and hold slack of paths through the
   input and the gate's output at each corner.
2. A copy of the database is written with every pair swapped. Each net
   moves to the other cell of its pair, so bits on tie-low come to be on
   tie-high and the reverse. The SPEF of each corner is copied with the same
   change.
3. The copy is timed in the same way, and the two runs are checked
   together. For every bit, the arcs that are disabled in the run where the
   bit is on tie-low are its read arcs. In the other run each of them must
   have a setup and a hold path at both corners with slack of at least
   zero. A bit on the same cell in both runs, a read arc without a path,
   a negative slack, or a bit net whose driver has no parasitics makes the
   target fail.

The base files (the database and both SPEF files) are hashed before the
first session and checked after the last, so the copy is shown not to
change them. The whole target took 9 s on the 1.3 top and 11 s on the ECO'd top.

Parasitics of the swapped nets
------------------------------

The copy keeps each net's routed wire. In the copied SPEF the old tie pin's
node becomes an inner node of the net, and the new tie pin is joined to it
by the stub that the metal change draws: the Manhattan distance between
the two pins on M2, with a V1 at each end, from the platform's layer RC
values. All eight pairs have their pins 0.205 um apart, so the stub is
43.9 ohm, with its 0.038 fF put on the new pin. A tie cell's output has no
timing arc in the Liberty, so the bit net's RC enters no path delay. A
trial with a 5 um stub (265 ohm, 0.93 fF) gave the same slack on every arc
to 0.1 ps. Both runs report 586 drivers without parasitics (the spare
cells' open outputs and the open cell of each pair among them), and in
both the driver of every bit net is annotated.

Results on the 1.3 top
----------------------

The table gives the worst slack of each bit's read arc in ps, and the tie
cell that holds the bit's net as built. Each bit is timed in the run where
it is on tie-high. In the other run its arc is constant.

===  ========  ===========  ========  =======  ========  =======  ========  =======  ========  =======
Bit  On tie    Read arc     As built                              Swapped copy
---  --------  -----------  ------------------------------------  ------------------------------------
\    \         \            SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
===  ========  ===========  ========  =======  ========  =======  ========  =======  ========  =======
0    high      _12635_ C1   441.3     129.7    688.5     58.2     const     const    const     const
1    high      _12741_ A1   398.6     159.1    659.6     82.9     const     const    const     const
2    low       _12789_ A1   const     const    const     const    397.5     159.9    658.6     83.7
3    low       _12837_ A1   const     const    const     const    389.6     167.1    655.5     86.9
4    low       _12885_ A1   const     const    const     const    354.4     201.4    645.5     95.7
5    low       _12933_ A1   const     const    const     const    389.4     167.1    655.7     86.7
6    low       _12981_ A1   const     const    const     const    398.1     159.9    655.2     85.8
7    low       _13029_ A1   const     const    const     const    386.3     169.6    653.6     88.6
===  ========  ===========  ========  =======  ========  =======  ========  =======  ========  =======

Every one of the eight bits is timed live in one of the two runs, and the
target passes. The worst setup path of each arc starts at ``axi_araddr``
(940 ps input budget on cfg_clk) and ends at the bit's ``axi_rdata`` flop,
for example from the report of the swapped copy::

    bit 4, _12885_ A1 to Y, SS max
    Startpoint                           Endpoint                              Slack
    axi_araddr[4] (input)                u_cfg.axi_rdata[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  354.4

The tightest figure is hold at FF on bit 0 (58.2 ps, from ``axi_araddr[2]``).
Release 1.4 moves bits 0 to 2 (8'h04). Bit 2's arc becomes live there, with
397.5 ps of setup and 83.7 ps of hold slack on the 1.3 layout, and bits 0
and 1 go to tie-low, which blocks the arcs timed here as built.

Results on the ECO'd top of release 1.4
----------------------------------------

The ECO'd top (``build/metal/fdc_top/final``, revision 8'h04) has bit 2 on
tie-high and bits 0, 1 and 3 to 7 on tie-low, with the same read gates and
pairs 0.205 um apart. ``make revision-timing
REVISION_LEVEL_DIR=build/metal/fdc_top`` passed in 11 s. Both runs report
568 drivers without parasitics, because the change uses some spare cells.

===  ========  ===========  ========  =======  ========  =======  ========  =======  ========  =======
Bit  On tie    Read arc     As built                              Swapped copy
---  --------  -----------  ------------------------------------  ------------------------------------
\    \         \            SS setup  SS hold  FF setup  FF hold  SS setup  SS hold  FF setup  FF hold
===  ========  ===========  ========  =======  ========  =======  ========  =======  ========  =======
0    low       _12635_ C1   const     const    const     const    441.2     129.8    688.5     58.2
1    low       _12741_ A1   const     const    const     const    398.5     159.1    659.6     82.9
2    high      _12789_ A1   397.5     159.9    658.6     83.7     const     const    const     const
3    low       _12837_ A1   const     const    const     const    389.6     167.2    655.4     86.9
4    low       _12885_ A1   const     const    const     const    354.4     201.5    645.5     95.7
5    low       _12933_ A1   const     const    const     const    389.3     167.2    655.7     86.7
6    low       _12981_ A1   const     const    const     const    398.0     160.0    655.1     85.9
7    low       _13029_ A1   const     const    const     const    386.3     169.6    653.6     88.6
===  ========  ===========  ========  =======  ========  =======  ========  =======  ========  =======

Bit 2's arc, live as built in 1.4, has the slack that the swapped copy of
1.3 predicted (397.5 ps setup at SS, 83.7 ps hold at FF). Every other arc
is within 0.1 ps of its figure on 1.3, so the change did not touch the read
mux.

Check seen to fail
------------------

``REVISION_UNSWAPPED`` names bits whose pair the copy leaves as built. With
``make revision-timing REVISION_UNSWAPPED=3`` bit 3 stays on tie-low in
both runs, and the target fails with exit status 2::

    3    low      low      pair not swapped
    FAIL
    bit 3: on tie-low in both runs, so its read arc is never timed

A level folder without its database or SPEF files fails at once, as
``build/metal/fdc_top`` did before its final stage existed
(``missing build/metal/fdc_top/final/fdc_top.odb``).

Not run
-------

The TT corner and shift mode were not timed, because the read arcs are
cfg_clk paths, for which SS bounds setup and FF bounds hold. The copy
serves timing alone: no DEF, GDS or sign-off run is made from it.
