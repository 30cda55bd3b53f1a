==========================
Gyongyos-FDC specification
==========================

Gyongyos-FDC is the frequency-domain link fabric of a networked-radio channel
emulator. It takes the 256-bin overlap-save spectra of eight transmitters from
the adjacent transform block and returns the spectra of four receivers. Every
receiver bin is a sum over the eight transmitters of that link's channel
response times the transmitter's bin, shifted by the link's integer bin offset
(coarse Doppler). The fabric is built in ASAP7 and runs at 1.0625 GHz (941 ps).
Release 1.5 adds a 1.2 GHz grade (833 ps) on the same layout (section
Release 1.5).

The top level (``fdc_top``) holds the spectrum store, the bin crossbar, the
configuration registers and the stream logic. It places one receiver partition
(``fdc_rx``) four times, as ``u_rx0`` to ``u_rx3``, and receiver *r* is
``u_rxR``. The port-level behaviour is given in the interface description.


Function
========

For every block, receiver *r* (0 to 3) computes each output bin *k* (0 to 255)
as

.. math::

   Y_r[k] = \sum_{t=0}^{7} H_{rt}[k] \, X_t[(k - d_{rt}) \ \mathrm{mod}\  256]

where :math:`X_t` is the spectrum of transmitter *t*, :math:`d_{rt}` is the
8-bit bin offset of link (*r*, *t*) and :math:`H_{rt}[k]` is the link's
response at output bin *k*. The response is interpolated between two stored
snapshots by the link's 6-bit weight :math:`w_{rt}`. The 32 links are numbered
*i* = 8 *r* + *t*.

Each receiver has four lanes (``LANES`` = 4). Lane *l* owns the output bins
with *k* mod 4 = *l* and does one complex multiply-accumulate per cycle. The
requirements accept 2 to 4 lanes a receiver, and two lanes would halve the
stream rate. This design builds 4, which the count of 32 SRAMs also needs.


Rates and schedule
==================

Block rate
----------

A block carries 256 bins of eight transmitters, and a spectrum beat carries one
bin of four transmitters, so a block is 512 beats. A receiver needs
256 x 8 / 4 = 512 cycles to compute it, which equals the beat count. The input
has no ready, so nothing in the processing path ever stalls. Response writes
use the bank cycles that the processing leaves free.

Read schedule
-------------

The read of a block takes exactly 512 cycles, *c* = 0 to 511. Each cycle is
split into a group and a slot:

* group *g* = *c* div 8 covers output bins 4 *g* to 4 *g* + 3,
* slot *s* = *c* mod 8 selects the transmitter,
* receiver *r* uses pair *p* = (*r* + *s* div 2) mod 4 and transmitter
  *t* = 2 *p* + (*s* mod 2).

The four receivers therefore use four different pairs in every cycle, and each
receiver meets all eight transmitters once in every group.

Lane *l* needs input bin *j* = (4 *g* + *l* - *d*) mod 256, with *d* the offset
of link (*r*, *t*). The four bins of a cycle are consecutive, so they fall in
four different banks. Bank *b* of pair *p* is read at row
((4 *g* + ((*b* + *d*) mod 4) - *d*) mod 256) div 4, and the crossbar rotates
its sample onto lane (*b* + *d*) mod 4. Every store SRAM is read exactly once
in every cycle of a block.

Block timing
------------

Let *a_m* be the clk edge that samples the last beat (beat 511) of block *m*.
All later timing is counted from it:

=========================================  ==========================
Event                                      Edge
=========================================  ==========================
Active link set loaded (block start)       *S_m* = *a_m* + 2
Beat 511 written to its SRAMs              *a_m* + 3
Store read of cycle *c* (E0)               *a_m* + 4 + *c*
=========================================  ==========================

The read of a block starts in the cycle after its last beat is written, and
nothing may delay it.

Double buffer
-------------

Block *m* is stored in buffer *m* mod 2, counted from the last core reset. The
block after next writes the same buffer. Under back-to-back input, beat *q* of
block *m* + 2 is sampled at *a_m* + 513 + *q* and written at
*a_m* + 516 + *q*, while cycle *c* of block *m* reads at *a_m* + 4 + *c*. The
gap is 512 + *q* - *c* edges, and its minimum is one edge, for beat 0
(bin 0, bank 0, row 0) against read cycle 511.

For example, set *d* = 252 on link (1, 1). In cycle 511 receiver 1 uses pair 0,
and bank 0 of pair 0 is read at row 0. Beat 0 of block *m* + 2 writes row 0 of
SRAM (0, 0) one edge later. The margin is one cycle, which is why the start of
a read can never be delayed.

Output order
------------

Each lane accumulates its bin over the eight slots of a group and emits it
after slot 7, so a receiver emits four bins every eight cycles. The top sends
one bin of every receiver per out beat, in natural bin order, and out_valid is
high for 256 of the 512 cycles of a block.


Units
=====

================  ==========  ==================================================
Module            Level       Job
================  ==========  ==================================================
fdc_clkrst        top         cfg_clk divider (a clock gate), cfg_phase, reset
                              pipes for both domains and each partition
fdc_cfg           top         AXI4-Lite slave on cfg_clk, staging set, COMMIT
                              and PENDING, response address load, status
fdc_store         top         input registers, digit-reversed write addressing,
                              16 two-port SRAMs with a clock gate on each port,
                              double buffer
fdc_xbar          top         read sequencer, read addresses from the offsets,
                              tx half select, pair and bank rotation, active set
fdc_rsp           top         rsp\_ stream, response pointer on clk, routing of
                              each word to its partition
fdc_out           top         merge of the four bin\_ streams into out_data
fdc_rx            partition   four lanes, four response banks, output serializer
fdc_lane          partition   interpolation, complex multiply, accumulation,
                              rounding and saturation
fdc_bank          partition   one 256x128 SRAM, its write buffer and the
                              free-slot arbitration
================  ==========  ==================================================

SRAMs and clock gates are only used through wrappers:
``fdc_sram_2p_128x64`` on ``fakeregfile_128x64``, ``fdc_sram_1p_256x128`` on
``fakeram_256x128`` and ``fdc_clock_gate`` on the PDK's integrated clock gate.
The PDK's behavioural model of ``fakeregfile_128x64`` has the wrong ports, and
its model of ``fakeram_256x128`` ORs every write into the old word and starts
at X. The project keeps its own simulation models of both macros, with plain
overwrite and read data X whenever a read is not enabled, and gives them to
sign-off.


Data formats
============

Samples and beats
-----------------

==================  =====  ===================================================
Item                Bits   Layout
==================  =====  ===================================================
Complex sample      24     I [23:12], Q [11:0], two's complement
spec_data beat      96     transmitter 4 *h* + *i* at [24 *i* + 23 : 24 *i*]
Store word          64     transmitter 2 *p* [23:0], 2 *p* + 1 [47:24],
                           [63:48] written 0
Response word       96     S0 of 2 *p* [23:0], S1 of 2 *p* [47:24],
                           S0 of 2 *p* + 1 [71:48], S1 of 2 *p* + 1 [95:72]
Bank word           128    the response word, [127:96] written 0
rsp_data beat       96     one response word
out_data beat       128    receiver *r* at [32 *r* + 31 : 32 *r*],
                           I [31:16], Q [15:0]
==================  =====  ===================================================

Beat 2 *n* of a block carries *h* = 0 (transmitters 0 to 3) of arrival index
*n*, and beat 2 *n* + 1 carries *h* = 1 (transmitters 4 to 7).

Arrival order
-------------

Bins arrive in base-4 digit-reversed order, as a 256-point radix-4
decimation-in-frequency transform produces them (see the thesis *FPGA
Implementation of 100Gbit 256 Point Radix-4 FFT*, section 2.3.1, *FFT de radix
kavramı*, figures 2.12 and 2.13). Arrival index *n* with
base-4 digits (*n3* *n2* *n1* *n0*) carries bin (*n0* *n1* *n2* *n3*), that is
bin = 64 *n0* + 16 *n1* + 4 *n2* + *n3*. The bins are stored in natural order.
The bin's bank is bin mod 4 (= *n3*), its row is bin div 4, and its store
address is {buffer, row}, 7 bits.

============  ==  ==  ===  ===  ===  ===  ===
Arrival *n*   0   1   2    3    4    5    255
Bin           0   64  128  192  16   80   255
============  ==  ==  ===  ===  ===  ===  ===

Response storage
----------------

The response word of receiver *r*, pair *p* and output bin *k* holds both
snapshots of links (*r*, 2 *p*) and (*r*, 2 *p* + 1) at bin *k*. Its 12-bit
stream address is {*r*, *p*, *k*}. It is stored in receiver *r*'s bank of lane
*l* = *k* mod 4, at bank address {*p*, *g*} with *g* = *k* div 4. The word is
written whole, because the macro has no write mask.

A lane reads word {*p*, *g*} at the even slot of pair *p*, keeps it in a
register and uses the register again at the odd slot. Half of every bank's
cycles are therefore free for writes, and each word is read once a block. The
macro's output changes on a write cycle, so the odd slot never uses the macro
output.


Lane arithmetic
===============

The lane is bit-exact to the reference model (``model/fdc_model.py``). All
values are two's complement integers.

===============  =====  ====================================================
Value            Bits   Definition
===============  =====  ====================================================
S_cur, S_oth     12     S_c and S_(1-c) of the link, per component
H                12     S_cur + floor(w (S_oth - S_cur) / 64)
P                25     H X, complex: Pre = Hre Xre - Him Xim,
                        Pim = Hre Xim + Him Xre
acc              28     sum of P over the eight transmitters, exact
Y                16     saturate(floor((acc + 1024) / 2048)), per component
===============  =====  ====================================================

Interpolation
-------------

The weight product w (S_oth - S_cur) has 19 bits, and the division by 64 is an
arithmetic shift right by 6. H always lies between S_cur and S_oth, so it fits
in 12 bits. With w = 0 the lane uses the current snapshot S_c unchanged.

Rounding and saturation
-----------------------

The accumulator is divided by 2048 with rounding half up (add 1024, shift
right by 11) and then saturated to [-32768, 32767]. For example, acc = 1024
gives 1, acc = -1024 gives 0 and acc = -1025 gives -1.

Each term of the sum is H X or, on a link whose phase correction negates the
block (section Phase correction), -H X. With H and X in [-2048, 2047] per
component, a term's real part lies in [-(2^23 - 2^11), 2^23 - 2^11] and its
imaginary part in [-2^23, 2^23]. The imaginary part reaches +2^23 only as
H X with H = X = (-2048, -2048), and -2^23 only as -H X with the same values.
Over eight terms the real part of the accumulator never exceeds
2^26 - 2^14 in magnitude, so before saturation Y.re lies in -32760 to 32760,
and the imaginary part lies in [-2^26, 2^26], so Y.im lies in -32768 to
32768. Only the upper limit of Y.im is ever beyond the output range. When
every interpolated response H and every sample is (-2048, -2048) and no
term is negated, each product is (0, 2^23), so acc.re = 0 and acc.im = 2^26,
which rounds to 32768 and saturates to 32767. With every term negated the
same values give acc.im = -2^26, which rounds to -32768 exactly and needs no
saturation. The RTL implements the one saturation and no other.

Offsets and the block hop
-------------------------

The required formula shifts bins only. Of each 256-sample block, the last 128
samples are the output, and the first 128 hold the circular wrap and are
discarded. With the 128-sample hop of the overlap-save blocks, a continuous
frequency shift by *d* bins multiplies block *m* by exp(j pi *d* *m*), which
is (-1)^(*d* *m*). For an odd offset the formula's output therefore matches
a continuous shift in even blocks and is its negative in odd blocks. Seen as
a signal, the output then flips its sign every 128 samples, and a shifted
tone splits into lines an odd number of bins on either side of the intended
offset, with none at it.

The formula is what every link computes by default. Software can correct
each link on its own with the phase correction bit *e* of its LINK register
(section Phase correction). A link with *e* = 1 departs from the required
formula on purpose: its contribution to every block is that of a continuous
shift, which is the formula's contribution or its negative.

Phase correction
----------------

Each link has a phase bit *phi*, kept by the core beside the active set.
Block *m* is the *m*-th block that the fabric receives after the last core
reset, counted from 0 as the double buffer counts it (section Double
buffer). The output of block *m* is the last 128 samples of its inverse
transform (section Offsets and the block hop), which are input samples
128 (*m* + 1) to 128 (*m* + 1) + 127. A shift by *d* bins multiplies sample *n* of the block
(0 to 255) by exp(j 2 pi *d* *n* / 256), so the kept half starts with the
factor (-1)^*d(m)*. For the kept halves to join one continuous shift whose
phase is 0 in block 0, the phase bit of link (*r*, *t*) in block *m* is the
parity of the link's offsets over blocks 1 to *m*:

.. math::

   \varphi_{rt}(m) = \left( \sum_{j=1}^{m} d_{rt}(j) \right) \bmod 2

where :math:`d_{rt}(j)` is the offset with which block *j* is read, and
:math:`\varphi_{rt}(0) = 0`. Block *m* then uses

.. math::

   Y_r[k] = \mathrm{saturate}\left( \sum_{t=0}^{7} (-1)^{e_{rt} \varphi_{rt}(m)}
            H_{rt}[k] \, X_t[(k - d_{rt}) \bmod 256] \right)

with the rounding of section Rounding and saturation applied once to the
whole sum. The correction bit :math:`e_{rt}` and the offset are those of the
active set that block *m* reads. With *e* = 0 on every link, every output is
exactly that of the required formula.

The core keeps the rule with one bit a link and one started flag:

* A core reset clears every phase bit and the started flag, together with
  the active set, so block 0 after the reset has *phi* = 0.
* The block start *S_0* of block 0 sets the started flag and changes no
  phase bit.
* At every later block start *S_m* each phase bit takes its XOR with bit 0
  of the offset that *S_m* loads, which is the offset that block *m* is read
  with: the staged offset where *S_m* applies a COMMIT, the active one
  otherwise.
* A cfg reset does not change the phase bits, the started flag or the
  active set.

With a constant odd offset and *e* = 1 the fabric negates every odd block,
which gives exactly the continuous shift. When a Doppler track steps the
offset at a block start, the phase bit takes the new offset's parity at
that block start, so the phase of the shifted signal stays continuous
across the step. A link whose offsets from block 1 on are all even never
negates a block. The phase is counted in blocks received: a gap between
blocks does not advance it, and after a core reset it starts again from
block 0.

Negation is exact for every sample. The lane multiplies by the sample
through its radix-4 digits (section Lane stages), and a negated beat
inverts the sign of every digit, so the product is exactly -H X for every
sample, -2048 included, whose negation 2048 does not fit 12 bits but is a
valid set of digits. No stage of the lane gets deeper, and the ranges of
section Rounding and saturation cover the negated terms.


Link registers
==============

Each link has an offset *d* (8 bits), a weight *w* (6 bits), a current-slot
bit *c* and a phase correction bit *e*. Software writes them over AXI4-Lite into a staging set. A write to
COMMIT sets the PENDING flag, and at the next block start the staging set is
copied into the active set, before the block's first read address is formed.
Every block is computed with one active set. The exact timing and the register
map are in the interface description.

To advance a snapshot, you raise *w* to 63, then commit *c* flipped with
*w* = 0. The channel-model generator then rewrites the other slot of each word
while keeping the current one. Old and new words give the same H while *w*
stays 0, so a block never mixes snapshots under one weight.

To follow a Doppler track, you commit each new offset with *e* = 1 on the
link. The phase bits follow the offsets that the blocks are read with, so
a COMMIT can change *d* at any block start, and *e* can be set or cleared at
any block start without a reset.


Pipeline across the boundary
============================

A store read must reach a partition lane register within four cycles, counted
from the SRAM's read clock edge E0. The design uses three, and the fourth is
kept spare for a repeater stage if placement needs one.

=====  =====================================  ========================  ===============
Stage  Register                               Place                     Edge
=====  =====================================  ========================  ===============
E-1    SRAM read address                      beside the SRAM pins      *a_m* + 3 + *c*
E0     SRAM read                              band                      *a_m* + 4 + *c*
E1     tx half select                         band, beside the SRAMs    *a_m* + 5 + *c*
E2     pair and bank rotation, per receiver   band edge under the port  *a_m* + 6 + *c*
E3     lane input register (xb\_ port)        inside fdc_rx port edge   *a_m* + 7 + *c*
=====  =====================================  ========================  ===============

The offset, weight, current-slot bit and transmitter of each beat travel with
the data through the same stages. The beat's negate bit, the phase
correction bit of its link ANDed with the link's phase bit, is formed at E-1
from the active set and the phase bits of the beat's own block, in the
register that takes the read address's buffer bit, and travels with the
beat to the partition's xb_negate port. Under back-to-back input a block
start changes the phase bits, and may load a new active set, at the edge at
which E-1 takes the last beat of the block before, and *g* edges after it
when the blocks are *g* cycles apart. Either way the last beats of a block
and the first beats of the next each take their own block's bit. The SRAM's clock to read data
is 218 ps in the typical view and 240 ps with the 10% derate, with 50 ps
setup and hold at its inputs.


Clocks, resets and modes
========================

Clocks
------

=========  =================================  ==================================
Clock      Source                             Period
=========  =================================  ==================================
clk        port clk                           941 ps (func), 5 ns (shift)
cfg_clk    clock gate at the root, enabled    1882 ps (func)
           on alternate clk cycles
=========  =================================  ==================================

These are the periods of the 1.0625 GHz grade, which the targets name. The
1.2 GHz grade runs clk at 833 ps and cfg_clk at 1,666 ps (section Release
1.5), and every rule of this section holds at both.

cfg_clk is a gated divide-by-two of clk. The gate's enable comes from a toggle
register on clk, and cfg_clk rises at clk edge *n* exactly when the toggle was
1 during cycle *n* - 1. The two clocks are synchronous, so no crossing needs a
synchronizer. cfg_clk keeps running through both resets, and none of its
periods is ever shorter than two clk periods.

The toggle register has no ordinary reset, because a reset would stop cfg_clk
or run it at the clk period. Instead it is loaded with 0 at the release edge,
the clk edge at which the first register of the core reset pipe goes from 0
to 1. This lengthens at most one cfg_clk period to three clk cycles and makes
the divider known in four-state simulation.

cfg_phase is driven by its own register on the ordinary clk tree, with the same
next value as the toggle, and like the toggle it is loaded with 0 at the
release edge. From the first release of the core reset it is high in the clk
cycle before each cfg_clk rising edge, so the AXI master can follow the phase.
Before that release the two registers can run in opposite phase.

Each port of a store SRAM is clocked through a clock gate in its wrapper,
enabled by that port's enable. The macro's view charges its clock energy at
every edge, enabled or not, and a store SRAM reads in about half of the cycles
and writes in one of 16. The gated clocks stay clk: they add no clock and no
crossing. The layout flow sizes the gates for the SRAM clock pins and hangs
them on the register tree (see Clock tree under Sizes and margins).

Each response SRAM is clocked through a clock gate in its wrapper in the
same way. From the first edge after the partition's reset, in functional
mode, its clock pin rises exactly at the edges at which its bank reads it
or writes a word into it, and at no other edge, and its chip enable is high
at exactly those edges. Before that reset the bank's queue, and with it the
gate's enable, is unknown.

Resets
------

Resets are synchronous and active low, one per domain: rst_n (clk) and
cfg_rst_n (cfg_clk). ASAP7 scan flops have no asynchronous reset. Each reset is
piped through registers before its fanout:

* rst_n goes to a port register in fdc_clkrst, then to one further register
  for each top unit and one for each partition, and fdc_rx registers it once
  more inside. Top units therefore act on a core reset two edges after rst_n is
  sampled, and partitions three edges after. The partitions' bank queues act
  four edges after, from the rw_ready register (see Release 1.2 ECO).
* cfg_rst_n goes through two cfg_clk registers before the AXI logic and the
  staging set.

At power-up you follow the sequence of the integration notes, section Resets
and power-up. Each reset can also be asserted alone while the other domain
runs. The core keeps its active set and its response pointer through a
cfg reset, and the staging set and PENDING, which live in the cfg domain,
survive a core reset. No port accepts a transfer while the logic behind it is
in reset. The interface description lists what each reset keeps, clears and
loses, and the first edge at which each port accepts again.

Modes
-----

=======  ===============  ==============================
Mode     Case analysis    Clocks
=======  ===============  ==============================
func     scan_en = 0      clk 941 ps, cfg_clk 1882 ps
                          (833 ps and 1,666 ps at 1.2 GHz)
shift    scan_en = 1      clk 5 ns (200 MHz)
=======  ===============  ==============================

In shift mode scan_en makes every clock gate transparent, so every register
shifts on clk. The flow's own constraints leave scan_en free, so that shift
paths get hold repair, and sign-off holds it by case analysis in each mode.

There are 20 scan chains. Partition ``u_rxR`` has four, on scan_in[4 *r* + 3 :
4 *r*] and scan_out[4 *r* + 3 : 4 *r*], and the top has its own four on
scan_in[19:16] and scan_out[19:16]. ASAP7 scan flops have only a QN output,
and each chain runs from QN to the next flop's SI, so every stage inverts the
shifted value. scan_en must be stable for at least two clk cycles before a
capture edge, because the flow times the scan_en paths with two cycles.

In functional mode the top's constraints leave out the setup of the paths
from the scan_in ports, in the layout flow, at sign-off and in the hand-off
views. scan_en is 0 in that mode, so a scan input reaches only scan
multiplexer inputs that the enable deselects, and no value from it is
captured. The partition's timing view cannot see this, and gives each
partition's scan_in pin a setup arc against its early clock pin. The hold of
these paths stays timed, and shift mode times both. The floorplan and scan
check proves on both levels that every scan_in port reaches only scan
inputs, through buffers and inverters alone.


Levels and ports
================

The design has two levels, ``fdc_top`` and ``fdc_rx``, and one abstract of
``fdc_rx`` serves all four placements.

===============  ====================  ==========  ==================
Port group       Width                 Clock       External delay
===============  ====================  ==========  ==================
spec\_           1 + 96 in             clk         380 ps
out\_            1 + 128 out           clk         380 ps
rsp\_            1 + 96 in, 1 out      clk         470 ps
axi\_            AXI4-Lite, 12-bit     cfg_clk     940 ps
                 address, 32-bit data
cfg_phase        1 out                 clk         470 ps
rst_n            1 in                  clk         470 ps
cfg_rst_n        1 in                  cfg_clk     470 ps
scan\_           1 + 20 in, 20 out     clk         shift mode only
===============  ====================  ==========  ==================

The interface description lists every port of both levels. Port registers
sit at their pins: the spec\_ and rsp\_ input registers, out_valid and
out_data, rsp_ready, cfg_phase and the AXI outputs. Every port of ``fdc_rx``
goes to or comes from a register, and none is combinational through the
partition.


Floorplan
=========

The sizes in this section are the floorplan frozen at RTL freeze, as
measured by the flow on the placed and routed design.

Top level
---------

The top is a 2:1 rectangle whose long west edge abuts the transform block.
A band runs east-west across the middle. It is the top's placement region and
holds:

* the 16 store SRAMs in one row of eight facing pairs, each pair mirrored so
  that both pin edges face a common channel about 7.2 um wide,
* the crossbar stages on its north and south sides,
* the input, output, response and configuration logic in its west part.

The partitions sit in the four quarters. ``u_rx0`` and ``u_rx1`` are placed
north of the band in R0, and ``u_rx2`` and ``u_rx3`` south of it in MX, each
with its port edge against the band. The routing channels are the gaps between
two partitions and between a partition and the die edge. They are 9.504 um
to the west and east die edges, 9.936 um between the two partitions of a
row and 3.24 um to the north and south die edges, within the 12 um limit.

The band is not a routing channel and cannot be narrowed to one. The partitions
take M1 to M6 and the top's M7 runs north-south, so every east-west top wire
must pass through the band. The crossbar alone sends 384 sample bits and their
control along it, beside 128 output bits and 96 response bits. A 12 um channel
gives about 500 usable east-west tracks on M4 and M6, while the band gives
several thousand.

All wide interfaces are on the west edge, centred on the band, in the transform
block's pin order, which the interface description gives. The pins are on M4
at a pitch of 0.096 um, and the bits of each bus rise to the north.

Partition
---------

``fdc_rx`` has its port edge on the south side in R0. Its four 256x128 SRAMs
stand two high along the west and east edges, flush with the core edge, and
mirrored so that their pin edges face the central column that holds the lanes.
Each SRAM has a keep-out on the sides that do not touch the core edge. Lanes 0
and 1 take the south pair and lanes 2 and 3 the north pair. The partition's
height is set by the two stacked SRAMs. Its width is chosen so that the placed
design is at 54% utilization, where utilization is the area of the standard
cells, taps and SRAMs over the core area. The placed partition measures 53.8%.

Outline
-------

With partitions of width *P* and height *Q*, channels of *c* between the
partitions and to the west and east die edges, *e* = 3.24 um to the north and
south die edges, and a band of height *B*, the top is 2 *P* + 3 *c* wide and
2 *Q* + *B* + 2 *e* tall. *P* is set by the utilization target, and the 2:1
shape then fixes *c* = (*Q* + *B* / 2 + *e* - 2 *P*) / 3, which must stay at
or under 12 um. The flow rounds the channels to the placement grid, which
gives the slightly wider centre channel.

==================  =======================  =====================================
Item                Frozen size              Source
==================  =======================  =====================================
fdc_rx *P* x *Q*    87.264 x 173.34 um       54% utilization, SRAM stack
Band height *B*     53.784 um                SRAM row and the two register strips
fdc_top             203.472 x 406.944 um     outline formula, exactly 2:1
==================  =======================  =====================================

Layers
------

``fdc_rx`` routes on M1 to M6, with its supply pins on M6 straps. ``fdc_top``
routes on M1 to M7, with M7 straps over the whole die, band included, and its
supply pins on M7. The SRAMs block M1 to M4, so M5 straps cross them to reach
their M4 supply pins.


Budgets
=======

===================  ==========================================  =====================================
Item                 Budget                                      Plan
===================  ==========================================  =====================================
Insertion delay      595 ps at every flop and macro clock pin,   fdc_rx clk pins at 200 +/- 10 ps,
                     714 ps on cfg_clk                           180 to 230 ps inside the partition,
                                                                 top flops at about 420 ps,
                                                                 cfg_clk flops within 30 ps of clk
Skew                 80 ps in a partition, 100 ps flat           no advance on the partition's SRAM
                                                                 clock pins, store SRAM clock pins
                                                                 up to 30 ps early
fdc_rx port budgets  40% of the period at every input and        rst_n and rw_ready included,
                     output (376.4 ps at 941 ps, 333.2 ps at     2.0 ns in shift mode, derived in
                     833 ps)                                     section Release 1.5
Top port budgets     the external delays of Levels and ports     counted from the mean clock arrival
                                                                 of the port registers
Static IR drop       1.5% in fdc_rx plus 1.5% in fdc_top         3% per rail in all
Hold buffers         under 10% of cell area at each level        SRAM inputs need 50 ps hold
SLVT cells           at most 32% of cells                        each level
Utilization          54% in fdc_rx                               measured on the placed partition
Power (release 1.1)  fdc_rx at most 30.0 mW, fdc_top at most     sign-off power on the workload run,
                     200 mW with its four partitions             TT; goals of the sign-off
                                                                 configurations
===================  ==========================================  =====================================

Setup and hold are signed off at SS (0.63 V, 100 C) and at FF, with 28 ps
setup and 8 ps hold uncertainty, 5% OCV and a further 10% on the typical-only
SRAM views. Timing figures that rest on those SRAM views are estimates.

Port budgets are counted from the mean clock arrival at the port registers, so
the insertion delay does not reduce them. The partition's port budgets are
written in its own constraints and in the integration notes.

The power targets are those of release 1.1. Release 1.0 had none and
measured 36.6 mW for fdc_rx and 225.9 mW for fdc_top. Both figures include
the SRAM powers below, which the sign-off power check adds to the cells'
own power.

The IR analysis uses 4 mW for every 256x128 SRAM and 2.5 mW for every
128x64 SRAM, plus the logic power from the sustained workload. Note that the
top's M7 straps feed all four partitions. The top IR analysis must therefore
load each partition instance with that partition's full power, its four 4 mW
SRAMs plus its logic power, and not only the top's own cells.


Sizes and margins
=================

Rates
-----

A receiver needs 256 bins x 8 transmitters / 4 lanes = 512 cycles a block.
At 941 ps that is 481.8 ns for 128 new samples, or 265.7 MS/s per stream. The
test bed's 245.76 MS/s streams bring a block every 520.8 ns, about 553 cycles,
which leaves about 41 idle cycles (7.5%) a block.

Accumulator
-----------

A 12-bit by 12-bit complex product has components of at most 2^23 in
magnitude, reached only by (-2048, -2048) squared, so it needs 25 bits. The sum
of eight products reaches 2^26 and needs 28 bits. Dividing by 2^11 brings
2^26 to 2^15, one above the largest 16-bit value, which gives the single
saturating case of Lane arithmetic. The real part of a product is
Hre Xre - Him Xim. Its two terms cannot both reach 2^22 with opposite signs,
because +2048 is not a 12-bit value, so it is at most
2^22 + 2048 x 2047 = 2^23 - 2^11 in magnitude. Eight of them
stay within 2^26 - 2^14, and the RTL keeps the real sum in 27 bits.

SRAMs
-----

===========  =====  =========================  =================================
Memory       Count  Macro                      Contents
===========  =====  =========================  =================================
Store        16     fakeregfile_128x64,        one per pair and bank, 2 buffers
                    8.36 x 33.6 um             x 64 rows, 48 of 64 bits used
Response     16     fakeram_256x128,           one per lane of each receiver,
                    16.72 x 84 um              4 pairs x 64 groups, 96 of 128
                                               bits used
===========  =====  =========================  =================================

A block needs 256 bins / 4 banks = 64 rows per buffer, and two buffers give
128 words. Every cycle reads all 16 store SRAMs once, and a beat writes two of
them. A response bank holds one lane's 256 bins / 4 lanes x 4 pairs = 256
words. It is read 256 times a block, at even slots only, which leaves 256 free
edges a block for writes. The full table of 4096 words takes 4096 cycles, or
eight back-to-back blocks, at one word a cycle. The design has 32 SRAMs in
all.

Cell counts
-----------

The first synthesis gave 15,234 cells for ``fdc_rx``, 2,506 of them flops,
and 10,149 cells for the top's own logic, 3,275 of them flops. The plan had
estimated 27,000 and 14,000. The lane arithmetic maps to fewer cells than
estimated, so the planned size is corrected to about 15,300 cells a partition
and 10,200 for the top, or about 71,000 logic cells before clock tree, hold
and tie cells. The requirements' figure of about 122,000 placed cells is the
customer's estimate. Nothing is padded or cut to meet it.

=========  ====================  ========  =====
Level      First synthesis       Placed    Taps
=========  ====================  ========  =====
fdc_rx     15,234 (2,506 flops)  16,364    1,934
fdc_top    10,149 (3,275 flops)  17,208    3,068
=========  ====================  ========  =====

The placed counts exclude the SRAMs and the partitions. The top's count
includes 1,278 buffers that the placement inserts behind tie cells and that
are to be removed. The flow has since given every tied pin its own tie cell,
so those buffers are gone from the routed top.

Band and outline
----------------

The partition's height is set by its SRAMs. Two 84 um SRAMs stacked with a
small gap, on the 2.16 um row grid and with one row between core and die,
give *Q* = 173.34 um. The width then sets the utilization alone: the placed
cells, taps and SRAMs (about 8,130 um2, of which 5,618 um2 are SRAMs) at 54%
need a core of about 15,060 um2, so *P* = 87.264 um on the 0.432 um placement
grid. The band is aimed at about 54 um, because its strips above and below
the 33.6 um SRAM row carry the crossbar, the port registers and the wires to
the partitions' port edges, and at 50 um the router could not always close
where they crowd. The top is then 2 x 173.34 + 53.784 + 2 x 3.24 = 406.944 um
tall and half that, 203.472 um, wide, which leaves 28.944 um for the three
east-west channels (9.504, 9.936 and 9.504 um).

Clock tree
----------

With fdc_rx clock pins at 200 +/- 10 ps and 180 to 230 ps inside, the
partition's sinks lie between 370 and 440 ps, a 50 ps spread inside each
partition and 70 ps flat. The top flops at about 420 ps and the store SRAM pins
at least 390 ps stay inside that window, below the 100 ps flat limit and the
595 ps insertion limit.

The budget of a partition's clock pin is read where the pin drives the
partition's root buffer, one input wire (4.3 ps at SS) inside the pin, so
the top's tree aims the pins at 195.7 ps.

Each store SRAM hangs, with the clock gates of its two ports, on a buffer of
its own. The buffer is fed from the level of the register tree that brings
the SRAM clock pins closest to 15 ps before the top flops. The gate that the
flow uses there (ICGx4) adds about 70 ps at SS, which the choice of level
takes up.


Verification
============

The reference model in ``model/`` computes every block both by the formula and
by walking the 512-cycle schedule, and checks that they agree. Run its
self-test with ``python3 -m pytest -q model``. The self-checking testbench is
written from this specification and the interface description. Its sustained
workload run prints ``FIGURE block_cycles N``, the cycles between the starts of
two output blocks under back-to-back input, which must be at most 512.

RTL freeze
----------

The RTL was frozen at commit ``acfc425`` with the floorplan above. Two changes
followed, each for a reason named in its commit: the response bank's
assertion of the traffic rule (``ef638d9``, no change to the netlist) and the
clock gates of the store SRAM ports (``8762ae5``, for the top's power). For
release 1.1 the response SRAMs got clock gates too (``a70d307``, for the
partition's power). The outlines did not move. A later change to the RTL needs a reason from a report,
a review or a failing test, and is made as an ECO where the frozen database
must be kept.


Release 1.2 ECO
===============

Release 1.2 changes the function in one place and is made as a functional
ECO on the signed-off 1.1 databases. Release 1.1 lost a response word at a
core reset in one case (interface description, section Release 1.1 parts):
a load at *L* = *e0* - 1 sends the words accepted at *e0* - 2 and *e0* - 1 to
one bank, the bank is read at *e0* + 1 and *e0* + 3, and its queue is cleared
at *e0* + 3 while the second word still waits in it.

The fix
-------

Each bank's queue takes its reset from the partition's rw_ready register in
place of the partition's own reset register. rw_ready is that reset register
one edge later, so the queue is cleared one edge later than in 1.1, from
*e0* + 4. By then it has written every word, because the last word accepted
before *e0* reaches its bank at *e0* + 1 and the lane reads stop after
*e0* + 3: a queue holds at most two words, and two of the three edges
*e0* + 2 to *e0* + 4 are free for writes. The queue is then cleared exactly at
the edges at which rw_ready is sampled 0, so the partition takes a word only
where its queue is out of reset. The fix adds no flop. The queue's state is
unknown after power-up until its first clearing edge, one edge after the
partition's other registers are reset.

The ID register reads 32'h4644_4302, so that software can tell 1.2 parts from
1.1 parts.

=========  ==================================================  ==============
Level      Change                                              RTL
=========  ==================================================  ==============
fdc_rx     reset of the four bank queues taken from rw_ready   ``fdc_rx.sv``
fdc_top    ID value, and the partition's new views             ``fdc_cfg.sv``
=========  ==================================================  ==============

The frozen RTL, testbenches, model, constraints and flow of 1.1 stay as they
are, and make still rebuilds the 1.1 databases from them. Every change to the
RTL, the testbenches and the model is a patch in ``eco/``, which make applies
to a copy under ``build/eco/src``. Release 1.3 folds these patches into the
sources (section Release 1.3); release 1.2 is built from its own commit.

ECO flow
--------

Each level's ECO starts from its 1.1 final database and runs these steps:

1. Synthesis of the patched RTL with the settings of 1.1. That netlist is
   the reference of the ECO's equivalence check.
2. The registers whose next state differs between the 1.1 and the patched
   netlist are found by simulating both on random values at the registers
   and ports. Each one's fan-in cone is copied from the patched netlist into
   the database, reusing every cell of the database that computes the same
   gate from the same nets. Gates that then drive nothing are removed.
3. Every start cell is locked and the new cells are placed legally in the
   gaps, so that no start cell moves. Fill is taken out before and put back
   after.
4. The touched nets are routed incrementally, and only what the change broke
   is repaired.
5. Fill, extraction and every hand-off view, as for 1.1.

The partition keeps 1.1's outline, pins and pin order, so its LEF is 1.1's and
the top places the same abstract four times. The gated SRAM clock branches
and the register tree are not touched. The top's ECO takes the ID change and
the ECO'd partition's views.

ECO targets
-----------

Each ECO'd level has a sign-off configuration of its own with the limits of
1.1, 1.1's goals, and a frozen table that keeps ports, pins, pin order,
outline, placement and clock tree against its 1.1 database. Every figure of
the budgets above holds on the ECO'd levels.

================  ==========================  =========================
Figure            fdc_rx                      fdc_top
================  ==========================  =========================
Cells added       at most 200                 at most 40
Cells removed     recorded                    recorded
Cells moved       recorded                    recorded
Nets rerouted     recorded                    recorded
================  ==========================  =========================


Release 1.3
===========

Release 1.3 takes the function of release 1.2 into the sources, so that one
source builds the design again, and builds a new base for every layer that is
ready for metal-only changes: spare cells at both levels, and an ID register
whose revision byte can be set by rewiring metal alone. A later release that
changes the function by metal alone keeps the base layers of this one, and
the spares are sized and spread for the changes that such a release must be
able to make. The function is that of 1.2 but for the ID, which reads
32'h4644_4303.

Sources
-------

The 1.2 patches to the RTL, the testbenches and the model are part of
``rtl/``, ``tb/`` and ``model/``. ``make`` builds the 1.3 design from them, and
``make signoff`` signs off the partition and the top. The functional ECO of
1.2 stays as a flow (``make eco``) that starts from a routed database named
by a variable, for a later release that needs one.

Spare cells
-----------

Each level carries groups of spare cells of one fixed mix. Every cell is of
the LVT flavour, the flavour of every flop of the design. A metal-only change
can't change a cell's threshold voltage, and it lands on paths that it can
no longer resize, so its gates come in the faster of the two flavours that
the logic mostly uses (RVT and LVT). Their leakage and the clock pins of the
spare flops cost little: the partition's workload power is 29.0 mW in 1.3
against 28.9 mW in 1.2 (sign-off power), inside its 30.0 mW goal.

==========  =========  =====  ===============================================
Kind        Cell       Count  Why
==========  =========  =====  ===============================================
inv2, inv4  INVx2,     1 + 1  polarity and small fan-out; two strengths, so
            INVx4             that a change can drive a longer wire
buf2, buf4  BUFx2,     1 + 1  a delay for hold, or a second driver for a net
            BUFx4             that a change loads
nand2       NAND2x1    2      any small function with the inverters; two, so
                              that a group can build a set-reset pair
nor2        NOR2x1     2      as the NAND2
aoi22       AOI22x1    1      an and-or term or a two-input mux in one cell;
                              with one input tied low it is a NAND2 of the
                              other pair, with one input on the tie-high
                              cell an AOI21
oai22       OAI22x1    1      the or-and dual; with one input tied low it is
                              an OAI21, with one on the tie-high cell a NOR2
xor2,       XOR2x1,    1 + 1  compare and parity: a two-bit count or pointer
xnor2       XNOR2x1           step takes one of each
flop        SDFHx1     2      a register for a new state bit or a retimed
                              signal, the flop that the design uses
tiehi,      TIEHIx1,   1 + 1  the group's constants: the tie-low cell ties
tielo       TIELOx1           every input of the group, the tie-high cell is
                              free for a change
==========  =========  =====  ===============================================

A group of 16 cells gives twelve gates, two flops and two constants. A new
state bit spends one or two gates of them, since SDFHx1 has only QN and the
design's resets are synchronous (an INVx1 or a NOR2 with the reset ahead of
D), which leaves about ten gates and one flop for a change from one group;
the change can take more from the next group. A hold repair of up to about
27 ps at FF takes both buffers of a group in series (BUFx2 and BUFx4, about
11 and 16 ps), and more takes a second group. A group takes two abutting
rows, 4.0 um wide, and 2.1 um2 of cell area.

The count is about 2% of each level's standard cells: 24 groups (384 cells)
in the partition and 21 groups (336 cells) at the top. The share lies
between 1.5% and 3%. Below 1.5%, the groups would stand too far apart for a
change to find a complete group next to the logic it changes; above 3%, the
leakage and area would buy little, since a metal-only change of more than a
few groups' worth is better made as a new base. At 2% they add about 2.0% to
the partition's cell area and 1.9% to the top's, well inside the
floorplan's utilization band. The measured shares and areas of the final
layouts are in the table below.

Spread. The groups are placed after global placement, from the placed data
flow, by ``flow/spares.tcl`` and ``flow/spare_sites.py``, which find every
cell, row, tap, macro and blockage by query:

- 40% of the groups (10 in the partition, 8 at the top) are centred by
  k-means on the registers of the logic most likely to change: in the
  partition the bank queues (head, tail, occupancy, read_pending and the
  queued addresses) and the lane control (start, finish, odd, pending,
  rw_ready, the reset register and the crossbar's control inputs); at the top
  the crossbar's control (cycle, slot, group, shift, current and valid
  registers), the AXI register block (every register of ``fdc_cfg``), the
  response pointer and its write control, and the store's write control.
- The rest are centred by k-means on all placed cells, so that they follow
  the data flow's density. Where a register then lies more than 24 um from
  every group, the data-flow group whose move leaves the smallest worst
  distance moves to that register, and the placement with the smallest
  worst distance is kept. Each data-flow group moves once at most, since a
  second move reopens the hole that its first one filled, and the rounds
  end when every data-flow group has moved. The partition needs one move.
- Each group takes the nearest free site of two abutting rows. It keeps
  4 um clear of every SRAM, which keeps it out of the pin channels between
  the store SRAM pairs and off every SRAM pin edge, stays out of every
  placement blockage (the SRAM halos), off the taps, and 1 um clear of every
  other group and revision pair. The top has rows only in its band, so no group sits in a
  channel around the partitions; the band's strips beside the partitions'
  port edges are register area and take groups.

The Manhattan distance from the centre of every register to the centre of
its nearest complete group is measured on the final layout by the floorplan
and scan check (section Verification): at most 23.6 um and 8.4 um on
average in the partition, at most 25.5 um and 9.2 um on average at
the top. The check fails above 30 um at either level. At the top it also
measures the distance from each register to the nearest spare flop of its
own clock: at most 26.0 um for clk and 23.4 um for cfg_clk, with a
bound of 60 um.

Ties and outputs. Every signal input of a group's gates, and each spare
flop's D, SI and SE, is on the group's own tie-low net
``spare_<GG>_tie_lo``. Every output, the tie-high cell's among them, is left
open. A change that uses a cell moves its inputs from the tie net to the
changed nets and connects its output, in metal only.

Names. Cells are named ``spare_<GG>_<kind>``, with ``GG`` the two-digit group
index and the kinds of the table (``nand2_0``, ``nand2_1``, ``flop_0`` and so
on). ``get_cells spare_*`` finds them, and ``spare_<GG>_*`` one group. The
flow writes each group's place and purpose to ``build/<level>/spares.rpt``,
and ``make views`` a list of every spare and revision cell with its flat
name, master, group, kind, clock net, place and orientation
(``build/<level>/views/<level>_spares.txt``; the top's list holds the spares
of every placement of the partition).

Kept. The spares are placed with status FIXED, so no later placement, the
tree's legalization, repair, fill or an ECO's legalization moves them, and
the fill is placed around them. Their gates, tie cells and tie nets are
dont_touch, so no repair sizes, buffers or removes them, and the tie repair,
which gives every tied pin its own tie cell, passes them by. The flops are
not dont_touch, because the tree builder stops at a dont_touch register; no
repair removes a register, and being FIXED they keep their sites.

Spare flops' clock and scan pins. A spare flop's clock pin is on a register
clock: ``flop_0`` of every group on ``clk``, and ``flop_1`` on ``cfg_clk`` at
the top and on ``clk`` in the partition, so that every top group has a flop
for either domain. The tree builder gives each a leaf and balances it as it
does every other register. A
metal-only change that uses the flop then wires only its data pin and
output: it could not add a balanced clock branch without new buffers. The
cost is each flop's clock-pin power. D, SI and SE are tied low, so the flop
holds 0 in both modes, and the flops are in no scan chain: the chains and
their lengths stay those of the logic, and a change that uses a spare flop
can put it into the nearest chain by metal (SI from a neighbour's output, SE
on scan_en). Such a flop adds a hop and, with its QN, an inversion to the
chain, which the chain list of the scan check must then follow.

Hierarchy. The four placements of the partition share one layout, so a
metal-only change inside the partition lands in all four receivers, and
each placement carries its own 24 groups: the chip holds 4 x 384 + 336
spare cells. A change that one receiver alone needs is made at the top, or
in the partition behind a configuration bit.

Revision field
--------------

The ID register's low byte is the revision field. It comes from the wrapper
``fdc_revision`` in the AXI register block, which holds, for each of its eight
bits, a tie-high cell ``u_revision.g_bit[i].u_high`` (TIEHIx1) and a tie-low
cell ``u_revision.g_bit[i].u_low`` (TIELOx1). The bit's net is on one of the
two; the other's output is left open. Like the SRAM and clock-gate wrappers,
the wrapper instantiates the cells, and synthesis keeps them (dont_touch), so
no constant is folded into the read path: the gate of the ID's read mux that
reads a bit reads its tie cell's net. Release 1.3 reads 8'h03, so bits 0 and
1 are on their tie-high cells and bits 2 to 7 on their tie-low cells.

The flow places each pair side by side in one row, fixed, next to the gate
that reads the bit (at most 1.73 um from it, Manhattan, in the final
layout), and keeps both cells and
the bit's net dont_touch. A metal-only change moves a bit by disconnecting
the bit's net from the pin of one cell and connecting it to the pin of the
other, a few microns of first and second metal; both cells are already in the
base layers. A later release sets the field to its own value, for example
8'h04, which moves bits 0 to 2.

Timing of the revision bits. The timer takes a tie cell's output as a
constant, so the arc that a tie-low bit blocks in its read gate is not
timed in the base. The path that a change releases runs from the read
decode through the same AO221 gate as the bits on tie-high cells, whose
paths are timed, on cfg_clk at twice the period of clk. In the final top of
release 1.3 the worst setup path through each of the eight read gates' outputs
has 156.1 to 382.1 ps of slack at SS (``make revision-paths``), and the
pairs lie 0.16 to 1.73 um from their read gates.

Checks of the other tools. The spare flops are registers that neither the
RTL nor the synthesized netlist has, and nothing reads them. The project's
equivalence check of the final partition compares the RTL's outputs and
registers with the netlist and sees the spares as unread logic; the
sign-off checks of the final netlist (equivalence with the synthesized
netlist, the match with the RTL, and structure) run on the levels with their
spares, and the release record gives their result.

Checks
------

The floorplan and scan check (section Verification) holds the spares and the
revision pairs on the placed design in CI and on the final layouts in
``make checks``: the count of each kind per level, every group complete in
one two-row box, every spare fixed, every input on its own group's tie-low
net, no output connected, spare flops clocked and out of the chains, no spare
in a blockage or halo, the spare share between 1.5% and 3%, the distance from
every register to a complete group and, at the top, to a spare flop of its
own clock, and for each revision bit its net on one cell of its pair, the
other cell present and open, side by side and fixed, with the pattern that
the RTL's REVISION gives (8'h03 in 1.3).

Targets
-------

Every figure of release 1.2 holds for 1.3 (section Budgets and section
Release 1.2 ECO): setup and hold at SS and FF in both modes, flat setup, hold
and skew, insertion delay, the partition clock pins at 200 +/- 10 ps, SRAM
clock pins not before the earliest flop, the hold-buffer and SLVT shares,
utilization inside the floorplan check's band, channels, layers, IR drop, the
die-area goals, and power at most 30.0 mW in the partition and 200 mW at the
top. The partition's LEF keeps 1.1's outline, pins and pin order.

The figures of the final layouts of release 1.3 (floorplan and scan check
and cell mix check in ``make checks``; run record ``spares-1.3``):

=============================  ====================  ====================
Figure (final layout)          fdc_rx                fdc_top
=============================  ====================  ====================
Spare groups                   24                    21
Spare cells                    384                   336
Share of standard cells        2.16% (of 17,806)     2.17% (of 15,480)
Spare cell area                51.1 um2 (2.0%)       44.7 um2 (1.9%)
Register to group, max / mean  23.6 / 8.4 um         25.5 / 9.2 um
Spare flop of own clock, max   as to a group (clk)   26.0 um (clk),
                                                     23.4 um (cfg_clk)
=============================  ====================  ====================


Release 1.4
===========

Release 1.4 lets software withdraw a pending COMMIT, so that a staging set
that was committed while no block arrives can be corrected and committed
again without a cfg reset (interface description, section COMMIT and the
block start). The ID reads 32'h4644_4304. It is the first metal-only change
on the base of release 1.3: the 1.4 top keeps every cell of the 1.3 top in
its place, fill and spares included, and every wire and via on M5 and above,
and changes only wiring on M1 to M4 and the vias V1 to V3. The partition is
that of release 1.3, unchanged, so its GDS, LEF and Liberty views are 1.3's.

The change
----------

A write of 2'b10 to COMMIT is a withdraw. The register block clears PENDING
at the write's handshake edge if PENDING is 1, the core has not yet taken the
copy, and no block start takes it at the same edge, and answers OKAY.
Otherwise it answers SLVERR and changes nothing. The block start wins at a
shared edge because it is decided on clk and the copy is taken there; a
withdraw that ignored it would answer OKAY for a set that block *m* reads.
The change adds no flop. It changes the next state of two registers of the
AXI register block, PENDING and bit 1 of the write response. Their logic
now reads write data bit 1 and the block start's load strobe (commit_load),
and bit 1 of the response also reads the core's acknowledge (commit_done),
which PENDING read already.

=========  ===================================================  ===============
Level      Change                                               RTL
=========  ===================================================  ===============
fdc_rx     none, the 1.3 layout and views                       none
fdc_top    withdraw in COMMIT, revision field 8'h04             ``fdc_cfg.sv``
=========  ===================================================  ===============

At release 1.4 the RTL, testbenches, model, constraints and flow of 1.3
stayed as they were, and the changes to the RTL, the top testbench and the
reference package were patches that make applied to a copy of the sources.
The sources after 1.4 hold the change (section Next base).

Spares used
-----------

The change takes 18 spare gates from four top groups, all near the AXI
register block at the band's west end, and no spare flop. The flow builds
the new next state of each changed register as its old next state joined
with a short correction term over nets of the base, which takes fewer gates
than the new cones would (18 against 28). The last gate of each term drives
the register's D pin.

=========  ================================  ============================  =========
Group      Cells used                        Serves                        Distance
=========  ================================  ============================  =========
03         inv2, inv4, nand2_1, nor2_0,      bresp[1], its last gate the   4.5 to
           nor2_1, xnor2                     XNOR2; two gates shared with  18.0 um
                                             PENDING
04         inv2, nand2_0, nand2_1, nor2_0,   PENDING, its last gate        3.3 to
           nor2_1                            nor2_1; one gate of bresp[1]  15.5 um
11         inv2, inv4, nand2_0, nand2_1,     four gates shared by both,    3.1 to
           nor2_0, nor2_1                    two of bresp[1]               9.0 um
15         nand2_0                           one gate of bresp[1]          23.0 um
=========  ================================  ============================  =========

The distance is from each spare to the centroid of the pins that it joins
(``build/metal/fdc_top/eco.rpt``), inside the 30 um bound. No gate of the
base is left without a load, so no input moves onto a tie net. The spares
list of the 1.4 top marks each used spare with the register that it serves.

A metal-only change does not use a group's tie-high cell. Its output has no
net in the base, and the sign-off's frozen check counts it as an added cell
once its output has a net, even one with no load, against the target of
none.
A constant 1 is made with a spare inverter on the group's tie-low net, and
the forms of the mix table that take the tie-high cell (AOI21 from AOI22,
NOR2 from OAI22) are not used.

Layers
------

The change may alter M1 to M4 and the vias V1 to V3. The spares' and the
revision cells' pins are on M1, and every gate that the change joins lies
within the spares' 30 um bound, so the new wiring is local and fits the
lower layers, which carry most of the top's short signal routes. M5 to M7
hold the power grid's straps (M5 and M6 over the band, M7 over the whole
die), the partitions' and SRAMs' supply, the long routes across the band and
the clock trunks. Keeping them, and V4 and above, unchanged keeps the power
grid, its IR drop and the clock tree of 1.3, and leaves those masks as they
are. The M1 and M2 supply rails are not touched either, although they lie
on layers that the change alters. The 1.4 top's GDS differs from that of
1.3 on M2, M3, M4, V1, V2 and V3 only (``make gds-layers``), since every
new wire lies on M2 to M4 and reaches the cells' M1 pins through V1.

Metal-only ECO flow
-------------------

``make eco-metal`` builds the 1.4 top from the routed 1.3 top. The level is
a make variable, so the same flow serves a later change of the partition;
only the top is changed in 1.4, and the mode has not been run on the
partition. Its steps:

1. Synthesis of the patched RTL with the settings of 1.3. That netlist is the
   reference of the sign-off equivalence check.
2. The registers and outputs whose next state differs from the base are
   found, and the logic that computes the new function is taken from the
   patched netlist down to the nets that already exist in the base layout.
3. That logic is mapped onto the kinds of the spare mix, and each gate onto
   the nearest free spare of its kind within 30 um of the pins that it joins.
   A new flop would take a spare flop of its own clock, whose clock pin is on
   the tree. The flow stops with an error where no fitting spare lies within
   the bound.
4. The spares' inputs move from their group's tie-low net to the changed
   nets and their outputs to the new nets. Every base gate that the change
   leaves without a load has its inputs moved onto its nearest group's
   tie-low net, so that it no longer switches. Each revision bit that changes
   moves to the other cell of its pair.
5. Only the touched nets are rerouted, on M1 to M4, with every other net held
   as it is. No cell is added, removed, resized or moved, and no repair runs.
6. A new path that misses hold is mended with the group's spare buffers,
   never with new cells (design review T8).
7. Extraction, the hand-off views, and a spares list that marks each used
   spare and what it now does.

Targets
-------

At release 1.4 the top had a sign-off configuration of its own (``fdc_top_eco``) with
the top's limits and goals, the patched copy as its design, the resynthesized
patched netlist as its reference, the 1.3 partition views, and a frozen table
against the 1.3 top's final layout that keeps the base layers, ports, pins,
pin order, outline and clock tree, and the layers M5 to M9 and V4 to V8.
Every figure of release 1.3 (section Release 1.3, Targets) holds on the 1.4
top.

================  ==================
Figure            fdc_top
================  ==================
Cells added       0
Cells removed     0
Cells resized     0
Cells moved       0
Nets rerouted     recorded
Layers changed    M1 to M4, V1 to V3
================  ==================

The figures of the 1.4 top (sign-off of ``fdc_top_eco``, ``make checks``
and ``make eco-metal``; run record ``metal-1.4``):

=============================  ======================  ======================
Figure                         1.3 top                 1.4 top
=============================  ======================  ======================
Cells added, removed,          base                    0, 0, 0, 0
resized, moved
Nets rerouted (sign-off)       base                    38
Spare gates used               none                    18, 3.1 to 23.0 um
                                                       from their pins
Setup at SS, hold at FF        +34.1 ps, +2.7 ps       +34.1 ps, +4.9 ps
Power, IR drop                 195.5 mW, 1.00%         195.5 mW, 1.00%
Revision field                 8'h03                   8'h04
=============================  ======================  ======================


Next base
=========

The next base is a new build of both levels on every layer, from sources
that hold the function of release 1.4. The withdraw and its testbench runs
are part of the RTL, the testbenches and the model, and the ID reads
32'h4644_4305, with the revision field 8'h05 on its tie pairs as built.
Its speed grades and their targets are those of release 1.5 (section
Release 1.5), which retimes these sources within their stages and keeps
their function.

Release 1.4 is rebuilt from its own commit, where ``make views`` builds the
1.3 base and the metal-only change. The metal-only ECO flow stays for the
next such change, with its start folder and changed sources as make
variables (``METAL_BASE``, ``METAL_RTL``, ``METAL_LEVEL``), as the
functional ECO takes ``ECO_BASE`` and ``ECO_RTL``.


Release 1.5
===========

Release 1.5 adds a 1.2 GHz speed grade (clk 833 ps) beside the 1.0625 GHz
grade (941 ps) that the targets name. Each level is laid out once, at
833 ps, and that one layout is signed off at both grades. The function, the
reference model and the ID (32'h4644_4305) are those of the next base, and
so is every edge that a port shows:

* lane *l*'s bin on bin\_ at ``T_RX`` + *l* edges after the edge that
  samples slot 7, with ``T_RX`` = 6 at the partition ports,
* the bank read edge, and the block that a response word reaches,
* the COMMIT and block-start edges, ``OUT_TAIL`` and ``T_AXI_ON``,
* 512 cycles a block.

The lanes, the AXI register block and the response router are retimed
within their existing stages to meet 833 ps. No stage is added.

Grades
------

==========================  =====================  =====================
Figure                      1.0625 GHz             1.2 GHz
==========================  =====================  =====================
clk, functional mode        941 ps                 833 ps
cfg_clk, functional mode    1,882 ps               1,666 ps
clk, shift mode             5.0 ns                 5.0 ns
Block of 512 cycles         481.8 ns               426.5 ns
Rate per stream             265.7 MS/s             300.1 MS/s
Free cycles a block at      41.5 of 553.5 (7.5%)   113.3 of 625.3 (18%)
245.76 MS/s
==========================  =====================  =====================

cfg_clk is divided by two from clk at both grades (section Clocks). The
uncertainty is 28 ps for setup and 8 ps for hold at both. The top's I/O
budgets are absolute and the same at both grades (380, 470 and 940 ps,
section Levels and ports), so an AXI input leaves 726 ps of the 1,666 ps
cfg_clk cycle inside the block at 1.2 GHz, against 942 ps at 1.0625 GHz.
The free cycles are those that the test bed's streams leave between
blocks, which the response writes can use.

The constraints take the clk period in ps from ``CLK_PERIOD``, a Tcl
variable or else an environment variable, and use 941 ps without it.
cfg_clk follows at twice the period. You set the period once for a grade
and every other constraint follows from it. The layout flow builds both
levels at 833 ps. Sign-off then times the same layout at each grade against
that grade's limits, in a configuration for each level and grade
(``fdc_rx`` and ``fdc_top`` at 941 ps, ``fdc_rx_1200`` and ``fdc_top_1200``
at 833 ps).

Partition port budgets
----------------------

The partition's port budget is 40% of the period at every input and output
(section Budgets). The earlier sections state this rule and do not derive
it. It follows from the crossing between the levels. Every partition port
goes to or comes from a register, and the other end of the
crossing is a register of the top, such as a crossbar E2 register under the
port. Both levels count their port budgets from the mean clock arrival at
their port registers, so the crossing has one clk period less the 28 ps
setup uncertainty, from register to register. The partition's constraints
give 40% of the period to the top's side as external delay and keep the
rest for the partition's side. The flat timing of both levels judges the
real crossing, with the skew between its two registers.

===================================  ============  ============
Crossing at one partition port       941 ps        833 ps
===================================  ============  ============
Period less setup uncertainty        913 ps        805 ps
Top's side, the port budget (40%)    376.4 ps      333.2 ps
Partition's side                     536.6 ps      471.8 ps
===================================  ============  ============

On the top's side an input crossing holds the clock-to-output of the top's
register and the wire to the partition pin, and an output crossing holds
the wire from the pin, any logic and the setup of the top's register (the
rw_ready pins of the four partitions are ANDed into rsp_ready). On the
partition's side the xb\_ inputs need little more than the port register's
setup, and rw_addr and rw_valid need their decode into the queue entries of
the four banks, the partition's worst port path (7 cells deep). Of the
108 ps that the shorter period takes, the top's side loses 43.2 ps and the
partition's side 64.8 ps.

Targets
-------

Every target of the specification holds at both grades, on the one layout
of each level. Beside the clocks and the partition's port budgets, only the
power goals and the SRAM powers of the IR analysis depend on the grade.

.. list-table:: Targets of release 1.5
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - 1.0625 GHz (941 ps)
     - 1.2 GHz (833 ps)
   * - Setup and hold at SS and FF, functional and shift mode, extracted
       parasitics, 5% OCV
     - slack at least 0 at each level
     - as at 941 ps
   * - Flat setup, hold and skew over both levels
     - at SS and FF
     - as at 941 ps
   * - Uncertainty
     - 28 ps setup, 8 ps hold
     - as at 941 ps
   * - Top I/O budgets
     - 380, 470 and 940 ps
     - as at 941 ps
   * - Partition port budgets
     - 376.4 ps
     - 333.2 ps
   * - Insertion delay
     - at most 595 ps, 714 ps on cfg_clk
     - as at 941 ps
   * - Skew
     - at most 80 ps in a partition, 100 ps flat
     - as at 941 ps
   * - Hold buffers
     - under 10% of cell area at each level
     - as at 941 ps
   * - SLVT cells
     - at most 32% of cells
     - as at 941 ps
   * - Utilization
     - 54% in ``fdc_rx``
     - as at 941 ps
   * - Outlines
     - top 2:1 with die area at most 82,802 um2, one partition abstract with
       die area at most 15,127 um2
     - as at 941 ps
   * - Top channels
     - at most 12 um
     - as at 941 ps
   * - Layers
     - M1 to M6 in ``fdc_rx``, M1 to M7 in ``fdc_top``
     - as at 941 ps
   * - Static IR drop
     - at most 1.5% at each level
     - as at 941 ps
   * - SRAM power in the IR analysis
     - 4 mW per 256x128, 2.5 mW per 128x64
     - 4.52 mW per 256x128, 2.83 mW per 128x64
   * - Power in the workload (TT)
     - ``fdc_rx`` at most 30.0 mW, ``fdc_top`` at most 200 mW
     - ``fdc_rx`` at most 33.8 mW, ``fdc_top`` at most 225.9 mW
   * - Throughput
     - 512 cycles a block
     - as at 941 ps

The power goals at 941 ps are those of release 1.1. At 833 ps they scale
with the frequency, by 941 / 833, and are rounded down. The IR analysis at
833 ps scales the SRAM powers alike, rounded up, and adds the logic power
of the workload run at 833 ps. The top's IR analysis loads each partition
with its full power at the same grade (section Budgets).

Paths that fail at 833 ps
-------------------------

The figures of this section are those of the next base's layout (run record
``base-4305``), routed at 941 ps and timed at 833 ps at SS in functional
mode, with the partition's port budget held at 376.4 ps. In the partition 258 endpoints fail (WNS
-88.6 ps, TNS -12,961 ps), all of them in the lanes. At the top 41 fail
(WNS -44.0 ps, TNS -917 ps). Depth counts the cells between the launching
and the capturing register of the worst path.

.. list-table:: Classes of failing path on the base-4305 layout at 833 ps
   :header-rows: 1
   :widths: 11 17 8 8 6 25 25

   * - Class
     - Stages
     - Worst slack
     - Endpoints
     - Depth
     - Cause
     - Fix
   * - Interpolation (``fdc_rx``)
     - E5 to E6, response_word, odd_d2, current_d2, weight_d2 and
       complement_d2 into response_re and response_im
     - -79.5 ps
     - 52
     - 20
     - The 96-to-48-to-24-bit snapshot selection ahead of two 12x7 products
       and their sum. The select and weight registers are shared by the four
       lanes, and each drives up to 96 loads in every lane. The worst paths
       start at complement_d2 (-79.5 ps), odd_d2 (-75.3 ps) and weight_d2
       (-64.1 ps).
     - The selection and the difference D = S_oth - S_cur move into the
       response SRAM read stage (E4 to E5). E5 to E6 keeps one 13x6 product
       and an add, with a copy of the weight in each lane.
   * - Multiply (``fdc_rx``)
     - E6 to E7, response_re, response_im and samples_d3 into the four
       products
     - -88.6 ps
     - 147
     - 24
     - A full 12x12 signed multiply in one stage, whose sample operand is
       recoded inside the stage. The endpoints are 38 product_im_re, 40
       product_im_im, 33 product_re_re and 36 product_re_im.
     - The samples are recoded into radix-4 Booth digits in the stage E5 to
       E6, and the digits are registered at E6 in each lane. The multiplier
       adds six rows that the digits select and a seventh row of the
       negations' ones.
   * - Accumulate (``fdc_rx``)
     - E7 to E8, start_d4 into accumulator_re and accumulator_im
     - -84.5 ps
     - 59
     - 25
     - One start register drives the clear of all 4 x 55 accumulator bits
       through a buffer tree ahead of the three-input add.
     - Each lane registers two copies of the group start at E7 from
       start_d3, one for the 27-bit real half and one for the 28-bit
       imaginary half.
   * - AXI read (``fdc_top``)
     - axi_araddr into axi_rdata, on cfg_clk
     - -44.0 ps
     - 13
     - 12
     - The 940 ps input budget leaves 726 ps of the 1,666 ps cfg_clk cycle
       for the address decode and the 35-way read multiplexer.
     - The request ports are registered at every cfg_clk edge, and the
       decode starts from those registers.
   * - AXI write (``fdc_top``)
     - axi_awaddr into staged_offset and staged_weight, on cfg_clk
     - -40.7 ps
     - 19
     - 14
     - The same budget ahead of the decode of 32 links to the enables of
       480 staging registers.
     - As for the read.
   * - Response pointer (``fdc_top``)
     - rsp_valid into u_rsp.pointer
     - -20.0 ps
     - 4
     - 8
     - The handshake from the rsp_valid port (470 ps budget) is the carry-in
       of the 12-bit pointer increment. At 941 ps this is the top's worst
       path, with +88.9 ps.
     - base + 1 is formed ahead from registers, and the handshake only
       selects between base and base + 1.
   * - Partition scan ports (``fdc_top``)
     - u_rxN scan_out pins into the top's scan_out ports, and the top's
       scan_in ports into the u_rxN scan_in pins, functional mode
     - -7.6 ps
     - 5
     - 2
     - The partition's chains began and ended at flops far from its scan
       pins, so the pins' arcs in its timing view were long, and the view
       times a scan_in pin against the partition's early clock pin. There
       is no RTL cause. The scan_in paths failed only on layouts built at
       833 ps (-11.7 ps).
     - Each chain starts at the free flop nearest its scan_in pin and ends
       at the one nearest its scan_out pin. In functional mode the setup of
       the scan_in paths is left out, because scan_en is 0 there and a scan
       input reaches only scan multiplexer inputs that it deselects. The
       floorplan and scan check proves that structure on both levels.

These figures are the layout tool's own timing on its own extraction, on
which the layout flow repairs. Sign-off times the same layout with OpenSTA
on the extraction of OpenROAD. Timed so, with the 333.2 ps port budget, the
partition fails by -83.7 ps (246 endpoints) and the top only in the response
pointer (-18.6 ps, 4 endpoints). The AXI port paths pass there (+19.3 ps for
the read, +9.8 ps for the write), because sign-off credits the clock
reconvergence pessimism between an input delay's reference register and the
capturing register (43.2 ps on the worst read path), which the layout tool
does not (run record ``grade-1200``). The AXI retiming stays, since the
layout flow must close on its own figures.

Two paths pass close to their limit, and the SRAM read stages have room:

=====================================  =========  =====  ===========================================
Path on the base-4305 layout, 833 ps   Slack      Depth  Note
=====================================  =========  =====  ===========================================
Crossbar read address (``fdc_top``)    +4.0 ps    15     slot one-hot AND-OR of the active offsets,
                                                         then the row subtract. No RTL change, the
                                                         layout built at 833 ps repairs it.
rw_addr into the queue entries         +43.8 ps   7      at the 376.4 ps port budget. The 333.2 ps
(``fdc_rx``)                                             budget gives this path 43.2 ps more.
Response SRAM read, E4 to E5           +465.4 ps  1      the macro's clock-to-output is 46% of the
(``fdc_rx``)                                             arrival
Store SRAM read, E0 to E1              +352.8 ps  1      the macro's clock-to-output is 30% of the
(``fdc_top``)                                            arrival
=====================================  =========  =====  ===========================================

The layout flow leaves scan_en free and times its paths with two clk
cycles (section Modes). That exception named only clk as the capturing
clock, so the flow timed scan_en into the scan enables of the cfg_clk
registers in one clk cycle, about -19 ps at 833 ps. The exception now also
names cfg_clk, counted on clk, the launching clock, for the same reason: a
test holds scan_en for at least two clk cycles before a capture edge.
Sign-off holds scan_en by case analysis and needs neither exception.

Lane stages
-----------

The lane's edges are counted for the beat of one slot. E3 is the partition's
xb\_ port register (section Pipeline across the boundary), the response
SRAM is clocked at E4, and lane 0's bin is driven at E9, ``T_RX`` = 6 edges
after E3. The registers named "shared" serve all four lanes. The stages of
the base:

.. list-table:: Lane stages of the base
   :header-rows: 1
   :widths: 6 44 50

   * - Edge
     - Registers
     - Logic in front
   * - E3
     - xb\_ port registers (xb_slot_q, xb_tx_q, xb_group_q, xb_weight_q,
       xb_cur_q, xb_bin_q)
     - the wire from the top's E2 registers
   * - E4
     - response SRAM (read edge), read_pending, and shared odd_d1,
       current_d1, weight_d1, samples_d1, start_d1
     - bank address and read enable
   * - E5
     - response_word (at the even slot, kept for the odd one), and shared
       odd_d2, current_d2, weight_d2, complement_d2, samples_d2, start_d2
     - the SRAM's clock-to-output, and 64 - w for complement_d2
   * - E6
     - response_re and response_im (H), and shared samples_d3, start_d3
     - selection of S_cur and S_oth out of 96 bits in two steps, two 12x7
       products and their sum
   * - E7
     - product_re_re, product_im_im, product_re_im, product_im_re, and
       shared start_d4
     - four 12x12 signed multiplies, each recoding its sample operand
   * - E8
     - accumulator_re and accumulator_im
     - clear by start_d4 on 4 x 55 bits, three-input add
   * - E9
     - bin_data (lane 0) and the serializer
     - rounding and saturation

The stages of release 1.5:

.. list-table:: Lane stages of release 1.5
   :header-rows: 1
   :widths: 6 44 50

   * - Edge
     - Registers
     - Logic in front
   * - E3
     - as in the base
     - as in the base
   * - E4
     - response SRAM (read edge), read_pending, and shared current_d1,
       weight_d1, samples_d1, start_d1
     - as in the base
   * - E5
     - response_word, now the upper half of the word alone (the odd
       transmitter's two snapshots, 48 bits a bank), and in each lane
       current_re and current_im (S_cur, 12 + 12 bits), difference_re and
       difference_im (D, 13 + 13 bits) and weight_q (w), and shared
       samples_d2, start_d2
     - the two snapshots of the slot's transmitter (the lower half of the
       SRAM output when read_pending is 1, at the even slot, and
       response_word when it is 0, at the odd one), selection by
       current_d1, and the subtract D = S_oth - S_cur
   * - E6
     - response_re and response_im (H), digits_re and digits_im in each
       lane (six radix-4 digits of each sample component), and shared
       start_d3
     - H = S_cur + floor(w D / 64) with one 13x6 product and an add, and
       the recoding of samples_d2
   * - E7
     - the four products, and start_re and start_im in each lane
     - four 12x12 multiplies, each of six digit-selected rows and a row of
       the negations' ones
   * - E8
     - accumulator_re and accumulator_im
     - clear by start_re on 27 bits or start_im on 28 bits, three-input add
   * - E9
     - as in the base
     - as in the base

The boundary at E5 moves ahead of the snapshot selection and the
difference, into the read stage, because that stage had +465.4 ps at
833 ps. The selects are used one stage earlier, from the shared d1
registers, and each lane registers its own copy of the weight at E5, so
that no register drives the interpolation of four lanes. The transmitter
of slot *s* is *t* = 2 *p* + (*s* mod 2) (section Read schedule), so the even transmitter is always read at the even slot, in the
cycle after the read, and the odd one at the odd slot. The bank therefore
gives the lane the lower half of the macro output while read_pending is 1
and the register otherwise, and odd_d1 is no longer needed. The register
stays for the odd slot, since the macro output is unknown after a write
cycle (section Response storage), but it holds only the upper half of the
word, and it loads at every edge, because the odd slot reads it only in the
cycle after the read. H is the same bit for
bit, because 64 S_cur + w D equals S_cur (64 - w) + S_oth w (section Lane
arithmetic), and it needs no complement of the weight.

The boundary at E6 moves ahead of the sample's recoding, into the stage E5
to E6, which only copied the samples in the base. The E6 register holds
the six digits (sign, one and two) of each 12-bit component, 36 bits a lane
in place of the 24-bit sample, so the multiplier starts from registered
row selects.

No boundary moves at E7. The group start is registered twice in each lane
instead of once for the partition, so that each copy drives 27 or 28 bits
rather than 220. In the RTL the retiming adds 376 flops to the partition
and removes 306 (2,576 flops after synthesis, against 2,506 in the base).
Of those removed, 192 are the lower half of the four response words, and
one is the port register of xb_tx[0], which the partition no longer reads.

AXI request registers and response pointer
-------------------------------------------

The AXI register block copies awaddr[11:2], wdata[13:0], wdata[16], wstrb
and araddr[11:2] into registers at every cfg_clk edge. The slave raises its
ready at an edge that samples the valid and takes the transfer at the next
edge (interface description, section Handshakes). The copy made at the edge
that raises ready is taken while valid is asserted, and AXI holds the
address, data and strobes stable until the handshake, so the copy equals
the ports at the handshake edge. The decode starts from these registers
instead of from the ports' late arrival, and the port paths end at the
registers. The response and register edges do not change.

The response router forms base + 1 from its registers (the pointer, or the
load address at a load) ahead of the handshake. The handshake from the
rsp_valid port only selects between base and base + 1.

Figures after the retiming
--------------------------

The release layout (run record ``grade-1200``) was signed off at both
grades. No endpoint fails at 833 ps in either level, against 246 in the
partition and 4 at the top on the base-4305 layout timed the same way.

=================================  =============  =============
Figure                             941 ps         833 ps
=================================  =============  =============
``fdc_rx`` setup at SS             +131.9 ps      +23.9 ps
``fdc_rx`` hold at FF              +1.9 ps        +1.9 ps
``fdc_top`` setup at SS            +128.8 ps      +20.8 ps
``fdc_top`` hold                   +8.3 ps        +8.3 ps
Flat setup at SS                   +127.5 ps      +19.5 ps
Flat hold at FF                    +5.2 ps        +5.2 ps
``fdc_rx`` power, workload         29.25 mW       32.98 mW
``fdc_top`` power, workload        196.65 mW      221.71 mW
``fdc_rx`` static IR drop          0.54%          0.61%
``fdc_top`` static IR drop         1.01%          1.14%
=================================  =============  =============

The partition's worst setup path at 833 ps is the multiply, from
``response_im`` to ``product_im_im`` (16 cells), and the top's is
rsp_valid into the response pointer. The partition's hold at FF is set by
the rw_data inputs into the queue entries under the 0 ps minimum port
budget; across the boundary, in the flat design, the same paths keep more.
The partition's tree has 2,624 registers and no port buffer, and its flops
come 200.6 to 208.6 ps after the clk pin at SS.


Release 1.6
===========

Release 1.6 adds the phase correction of the link registers (section Phase
correction), so that software can make a link's contribution follow a
continuous frequency shift by setting one bit. The ID reads 32'h4644_4306,
with the revision field 8'h06 on its tie pairs as built. Both levels are a
new base on every layer, laid out once at 833 ps and signed off at both
grades as in release 1.5, with the same targets (section Release 1.5,
Targets).

With *e* = 0 on every link, which is the reset value, every output equals
that of release 1.5, and so does every edge that a port shows: ``T_RX``,
``T_OUT``, ``OUT_TAIL``, the COMMIT and block-start edges, ``T_AXI_ON`` and
512 cycles a block. Parts of earlier releases read bit 17 of LINK as 0 and
ignore it when written (interface description, section Earlier releases).

Changes by unit
---------------

=========  ===========================================================
Module     Change
=========  ===========================================================
fdc_cfg    bit 17 of each LINK register, staged, read back, cleared by
           the cfg reset; ID 32'h4644_4306
fdc_xbar   the active set's correction bits, a phase bit a link, and
           the negate bit of each receiver's beat, formed at E-1 and
           carried through E0 to E2 to the xb_negate port
fdc_rx     the xb_negate port register and two delay registers beside the
           samples' to the lanes' recode stage
fdc_lane   the sign of every radix-4 digit inverted when the beat's negate
           bit is 1
=========  ===========================================================

The core adds 32 correction bits to the active set, 32 phase bits, and a
negate bit at each of the four crossbar stages of each receiver. A
partition adds three flops. The negate bit travels with the beat's samples:

=====  ==========================  ==========================================
Edge   Negate register             Beside
=====  ==========================  ==========================================
E-1    negate_a (crossbar)         the read address, current_a, weight_a
E0     negate_b                    the SRAM read, current_b
E1     negate_c                    the tx half select, current_c
E2     xb_negate (port register)   xb_bin, xb_cur
E3     xb_negate_q (partition)     xb_bin_q, xb_cur_q
E4     negate_d1                   samples_d1
E5     negate_d2                   samples_d2
E6     (digit signs)               digits_re, digits_im
=====  ==========================  ==========================================

At E6 the negate bit is XORed into the sign of each of the twelve digits of
a lane's sample, one gate ahead of the digit registers, so no stage gets
deeper.

Partition pin
-------------

The negate bit enters each partition on the pin that carried xb_tx[0]. That
bit always equalled xb_slot[0], and no partition had read it since release
1.5. The pin is renamed xb_negate, because it now carries the beat's
negate bit, and stays where xb_tx[0] was. xb_tx keeps its bits [2:1], the
pair, under their old names. The partition's abstract therefore differs
from that of release 1.5 only in that pin's name, and its outline, its
other pins and its die-area goal are unchanged.

Figures
-------

The release run of release 1.6 (run record ``release-1.6``) signed off the
one layout of each level at both grades.

=================================  =============  =============
Figure                             941 ps         833 ps
=================================  =============  =============
``fdc_rx`` setup at SS             +133.5 ps      +25.5 ps
``fdc_rx`` hold at FF              +6.4 ps        +6.4 ps
``fdc_top`` setup at SS            +155.7 ps      +47.7 ps
``fdc_top`` hold at FF             +8.2 ps        +8.2 ps
Flat setup at SS                   +130.7 ps      +22.7 ps
Flat hold at FF                    +6.5 ps        +6.5 ps
``fdc_rx`` power, workload         29.23 mW       32.96 mW
``fdc_top`` power, workload        197.03 mW      222.14 mW
``fdc_rx`` static IR drop          0.43%          0.49%
``fdc_top`` static IR drop         1.26%          1.42%
=================================  =============  =============

The top's worst setup path is now the crossbar's read address at E-1,
whose slot select also forms the negate bit, and the partition's is the
snapshot difference after the response SRAM. The workload behind the power
figures sets the phase correction on 15 of the 32 links.



Release 1.6.1
=============

Release 1.6.1 corrects the phase rule (section Phase correction) and the
response pointer's load at the first edges of a core reset (interface
description, section Response address load). The ID reads 32'h4644_4307,
with the revision field 8'h07 on its tie pairs as built. With constant
offsets, or *e* = 0 on every link, every output and every port edge is that
of release 1.6.

=========  ===========================================================
Module     Change
=========  ===========================================================
fdc_xbar   a started flag, cleared by the core reset and set by the
           first block start; every later block start XORs each phase
           bit with bit 0 of the offset that it loads
fdc_rsp    the load acknowledge holds until the cfg side drops its
           request, through a core reset
fdc_cfg    ID 32'h4644_4307
=========  ===========================================================

The partition's sources, netlist and layout are those of release 1.6. The
top is laid out again at 833 ps with the targets of section Release 1.5,
Targets, and signed off at both grades (run record ``base-4307``).
