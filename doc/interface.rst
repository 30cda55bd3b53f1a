======================
Gyongyos-FDC interface
======================

You drive the fabric through the ports of ``fdc_top``: a spectrum input and a
response stream from the neighbouring blocks, a receiver output, and an
AXI4-Lite slave for the link registers. Each of the four receiver partitions
(``fdc_rx``) is reached only through the top. The function, the schedule and
the data formats are in the specification, and the latencies that the RTL
fixes are collected in `Latencies`_.


Conventions
===========

The fabric comes in two speed grades, which differ only in their clock
periods:

==========  =========  ======================  ===================
Grade       clk        cfg_clk                 Scan shift
==========  =========  ======================  ===================
1.0625 GHz  941 ps     1,882 ps (531.25 MHz)   5 ns (200 MHz)
1.2 GHz     833 ps     1,666 ps (600 MHz)      5 ns (200 MHz)
==========  =========  ======================  ===================

Every rule of this description is counted in edges and holds at both
grades.

An edge is a rising edge of clk, and every cfg_clk edge is also a clk edge. An
input is sampled at edge *e* when its value just before *e* is used. An output
is driven at edge *e* when its port register takes the new value at *e*.
A handshake at edge *e* means that valid and ready are both sampled 1 at *e*.

For the core reset, *e0* is the first edge at which rst_n is sampled 0, and
*e1* is the first later edge at which it is sampled 1. For the cfg reset, *f0*
and *f1* are the corresponding cfg_clk edges for cfg_rst_n. Block timing is
counted from *a_m*, the edge that samples beat 511 of block *m*, and *S_m* =
*a_m* + 2 is the block start (the specification, section Rates and schedule).


Top-level ports
===============

=============  ======  =====  ========  ===========================================
Port           Dir     Width  Clock     Use
=============  ======  =====  ========  ===========================================
clk            in      1      root      core clock, root of cfg_clk
rst_n          in      1      clk       core reset, synchronous, active low
cfg_rst_n      in      1      cfg_clk   configuration reset, synchronous, active
                                        low
spec_valid     in      1      clk       one spectrum beat
spec_data      in      96     clk       four 24-bit samples
out_valid      out     1      clk       one output beat
out_data       out     128    clk       one bin of each receiver
rsp_valid      in      1      clk       one response word
rsp_data       in      96     clk       response word
rsp_ready      out     1      clk       response word can be taken
axi\_          in/out         cfg_clk   AXI4-Lite slave, see `Registers`_
cfg_phase      out     1      clk       high in the clk cycle before each cfg_clk
                                        rising edge, from the first release of
                                        the core reset
scan_en        in      1      clk       shift enable, 0 in functional mode
scan_in        in      20     clk       [4r+3:4r] chains of u_rxR, [19:16] top
scan_out       out     20     clk       [4r+3:4r] chains of u_rxR, [19:16] top
=============  ======  =====  ========  ===========================================

The bit layouts of spec_data, rsp_data and out_data are in the specification,
section Data formats. scan_out is 0 in the RTL until the chains are stitched.

Every wide interface is on the west edge in the transform block's pin order.
The first row is the southernmost.

.. csv-table:: West edge pin order
   :file: ../flow/pins/fdc_top.csv
   :header-rows: 1


Spectrum input
==============

A beat is spec_valid sampled 1 at an edge. It is accepted exactly when rst_n
is sampled 1 at the same edge, and dropped otherwise. spec\_ has no ready, and
gaps in spec_valid are allowed anywhere.

After a core reset, the first accepted beat is beat 0 of block 0, which goes
to buffer 0. This is the beat sampled at the first edge at or after *e1* at
which spec_valid is 1. A beat sent in the same cycle as the rising rst_n is
therefore counted. Beats 0 to 511 then make up each block, and block *m* uses
buffer *m* mod 2.


Output
======

The out beats of block *m* are the 256 bins in natural order. The beat of bin
*k* = 4 *g* + *l* is driven at edge *a_m* + ``T_OUT`` + 8 *g* + *l*, so the
beats of group *g* take four consecutive cycles and out_valid is 0 in the
next four. out_data carries receiver *r* at [32 *r* + 31 : 32 *r*] and is
defined only while out_valid is 1. With back-to-back input out_valid is high
for 256 of every 512 cycles.


Response stream
===============

Pointer
-------

A response word is accepted by a handshake of rsp_valid and rsp_ready.
rsp_valid and rsp_data may change at any edge, and only a handshake takes a
word. The word is written to the address held by the response pointer, and
the pointer then increments, wrapping from 4095 to 0. The address is {*r*,
*p*, *k*} as in the specification, section Response storage. Words to one
address are written in the order they were accepted.

rsp_ready depends on the core reset alone. Sampled at edge *h*, it is 1
exactly when rst_n was sampled 1 at edges *h* - 1, *h* - 2, *h* - 3 and
*h* - 5. Outside a core reset it is sampled 0 at no more than ``RSP_STALL``
consecutive edges, because every partition can take a word at every edge,
also after a response-address load.

Outcome against the read
------------------------

Block *m* reads the word for (*r*, *p*, *k*) at read cycle

.. math::

   c_{read} = 8 \lfloor k / 4 \rfloor + 2 ((p - r) \ \mathrm{mod}\  4)

and at bank read edge *R* = *a_m* + 8 + *c_read*. A word accepted at an edge
*h* <= *R* - 4 is used by block *m*. A word accepted at *h* >= *R* - 3 is used
from block *m* + 1 on, unless it is overwritten first.

Only a response-address load (see `Response address load`_) can send two words
to one bank at consecutive edges. The word accepted at *L* - 1 goes to the old
pointer and the word accepted at *L* to the loaded address, and they share a
bank when both addresses have the same receiver and the same *k* mod 4. The
first of the two follows the rule above. The second is used by block *m* if
*h* <= *R* - 4 - ``N_LOAD`` and from block *m* + 1 on if *h* >= *R* - 3. At
*h* = *R* - 4 it is used from block *m* + 1 on if the partition also reads its
banks at *R* - 2, and by block *m* otherwise. During a block the banks are read
at every second edge, so *R* - 2 is a read edge unless *c_read* = 0 and block
*m* does not follow block *m* - 1 back to back (*a_m* > *a_(m-1)* + 512).


Registers
=========

The AXI4-Lite slave runs on cfg_clk, with a 12-bit address, 32-bit data and
no prot signals. Its ports are axi_awvalid, axi_awready, axi_awaddr[11:0],
axi_wvalid, axi_wready, axi_wdata[31:0], axi_wstrb[3:0], axi_bvalid,
axi_bready, axi_bresp[1:0], axi_arvalid, axi_arready, axi_araddr[11:0],
axi_rvalid, axi_rready, axi_rdata[31:0] and axi_rresp[1:0]. Addresses are word
aligned, and the low two address bits are ignored.

==========  ========  ======  ===================================================
Address     Name      Access  Fields
==========  ========  ======  ===================================================
0x000       ID        RO      32'h4644_4307. [31:8] 24'h46_4443, fixed. [7:0]
                              revision field, 8'h07, which a metal-only change
                              may set (see `Revision field`_). Parts of earlier
                              releases read other values, see `Earlier
                              releases`_.
0x004       COMMIT    RW      write [1:0] = 2'b01 or 2'b11 requests a copy of
                              the staging set at the next block start, 2'b10
                              withdraws a pending request (see `Withdraw`_),
                              and 2'b00 has no effect. Read bit 0 is PENDING.
                              Other bits read 0.
0x008       RSP_ADDR  RW      [11:0] response pointer. A write loads it, and a
                              read returns the address of the next accepted
                              word. [31:12] read 0 and are ignored when
                              written.
0x100+4i    LINK[i]   RW      [7:0] offset *d*, [13:8] weight *w*, [16] current
                              slot *c*, [17] phase correction *e* of the staging
                              set, for *i* = 8 *r* + *t* from 0 to 31. Other
                              bits read 0 (see `Phase correction`_).
==========  ========  ======  ===================================================

======  ======  ===========================================================
Code    Name    Returned for
======  ======  ===========================================================
2'b00   OKAY    every other access
2'b10   SLVERR  a write to ID, a write with any wstrb bit 0 to a mapped
                register, a write to LINK or COMMIT while PENDING reads 1
                other than a withdraw, and a withdraw that finds no COMMIT
                that it can take back
2'b11   DECERR  an access to an unmapped address, with read data 0
======  ======  ===========================================================

rresp uses the same codes. A write that returns SLVERR or DECERR changes
nothing.

Handshakes
----------

* The slave waits until awvalid and wvalid are both 1, no write response is
  outstanding and no pointer load is waiting. It raises awready and wready
  together for one cfg_clk cycle at the first cfg_clk edge that samples these
  conditions, so both handshakes fall at the next cfg_clk edge, and the write
  takes effect at that edge.
* bvalid is driven 1 at the write handshake edge and stays 1 until bready,
  except for RSP_ADDR (see `Response address load`_). An RSP_ADDR write that
  gets SLVERR loads nothing, and its bvalid is driven at the handshake.
* arready is raised for one cfg_clk cycle at the first cfg_clk edge that
  samples arvalid at 1 with no read response outstanding, so the read
  handshake falls at the next cfg_clk edge. rvalid, rdata and rresp are
  driven at the read handshake edge and stay until rready.
* While awvalid, wvalid or arvalid is 1, you must hold the address, data and
  strobes that it qualifies (awaddr, wdata and wstrb, or araddr) stable
  until its handshake, as AXI requires. The slave copies them into registers
  at every cfg_clk edge and decodes the copy made at the edge before the
  handshake, the edge that raised ready.
* Two write handshakes are at least three cfg_clk cycles apart, and so are two
  read handshakes.
* All AXI outputs come from registers.

A read and a write of one address that are accepted at the same edge are
ordered read first, so the read returns the value before the write. A read of
RSP_ADDR returns the pointer as it stood just before edge *h* - ``T_PTR``,
where *h* is the read handshake edge.

COMMIT and the block start
--------------------------

A COMMIT write with bit 0 = 1 sets PENDING at its handshake edge *h*. At the
block start *S_m* the active set is loaded from the staging set if PENDING is
1 just before *S_m*. PENDING is then cleared at the first cfg_clk edge after
*S_m*, which is *S_m* + ``T_PEND``. Therefore:

* a COMMIT with *h* <= *a_m* + 1 applies to block *m*,
* a COMMIT with *h* >= *a_m* + 2 applies to the next block start after it,
* every block is read entirely with one active set.

While PENDING reads 1, every write to a LINK register or to COMMIT gets SLVERR
and changes nothing, except a withdraw. Writes to RSP_ADDR are not affected. A
COMMIT stays pending until a block arrives or you withdraw it.

Each write to COMMIT (with every wstrb bit 1) is decoded from wdata[1:0], and
wdata[31:2] is ignored.

==========  ===========  =======================  ===========================
wdata[1:0]  Request      PENDING reads 0          PENDING reads 1
==========  ===========  =======================  ===========================
2'b01       COMMIT       OKAY, PENDING is set     SLVERR, no effect
2'b11       COMMIT       OKAY, PENDING is set     SLVERR, no effect
2'b00       none         OKAY, no effect          SLVERR, no effect
2'b10       withdraw     SLVERR, no effect        see `Withdraw`_
==========  ===========  =======================  ===========================

Every write with bit 1 = 0 has the outcome that it had in release 1.3.

Withdraw
--------

A withdraw takes back a COMMIT that no block has used yet, so that you can
correct the staging set and commit it again. It is a COMMIT write with
wdata[1:0] = 2'b10, and its handshake edge *h* decides the outcome. The
withdraw is accepted (OKAY) if PENDING is 1 just before *h*, the core has not
yet taken the copy, and no block start takes it at *h*. PENDING is then
cleared at *h*, the staging set is kept as written, and the active set is not
changed. In every other case the withdraw gets SLVERR and changes nothing.
Where a block start and a withdraw fall on the same edge, the block start
wins.

For a COMMIT that is pending for block *m*, the outcome depends on *h* against
the block start *S_m* = *a_m* + 2. A read of COMMIT whose handshake is also at
*h* returns PENDING as it stood before the withdraw.

====================================  ============  =======  ==================
Withdraw handshake *h*                PENDING       bresp    Block *m* reads
                                      read at *h*
====================================  ============  =======  ==================
*h* <= *S_m* - 1, that is *a_m* + 1   1             OKAY     the active set
                                                             before the COMMIT
*h* = *S_m* (a cfg_clk edge)          1             SLVERR   the committed set
*S_m* < *h* <= *S_m* + ``T_PEND``     1             SLVERR   the committed set
*h* > *S_m* + ``T_PEND``              0             SLVERR   the committed set
====================================  ============  =======  ==================

A withdraw is thus accepted at exactly the edges at which a COMMIT would still
apply to block *m*. At the edges from *S_m* to *S_m* + ``T_PEND`` PENDING still
reads 1, but the copy has been taken and the withdraw is refused. A withdraw
with nothing pending, or with any wstrb bit 0, also gets SLVERR. A withdraw
never changes the active set, so every block is still read entirely with one
active set.

The response tells you the outcome:

* OKAY: the set was withdrawn, and no block reads it. PENDING reads 0, so LINK
  writes get OKAY, and a new COMMIT gets OKAY and applies by the rule of
  `COMMIT and the block start`_.
* SLVERR: nothing was withdrawn. Either a block start took the set, and block
  *m* and the blocks after it read it until another COMMIT is applied, or
  nothing was pending, or the write had a wstrb bit 0. After a refused
  withdraw of a taken set PENDING has cleared (at *S_m* + ``T_PEND`` <= *h* +
  2) before the next write can be accepted, so the LINK and COMMIT writes that
  follow get OKAY and apply to a later block.

Phase correction
----------------

Bit 17 of LINK[i] is the link's phase correction bit *e*. It is staged,
committed, withdrawn and read back exactly as the offset, weight and
current slot are: a write takes effect in the staging set, a read returns
the staged value, a COMMIT copies it into the active set at the next block
start, and a withdraw leaves the active set unchanged. Its reset value is 0
in both sets.

A block read with *e* = 1 on link (*r*, *t*) negates the link's contribution
when the link's phase bit is 1 (the specification, section Phase
correction). The phase bit of block *m* is the parity of the offsets that
blocks 1 to *m* are read with, and that of block 0 is 0, where block 0 is
the first block after the last core reset (`Spectrum input`_). The core
updates it at every block start *S_m* after block 0, with bit 0 of the
offset that *S_m* loads. Each block is therefore read with one value of
*e*, one offset and one phase bit a link, and the edges of `COMMIT and the
block start`_ decide which set a block reads.

For a link whose offset changes from *d_a* to *d_b* by a COMMIT with handshake
*h*, with *e* = 1 in both sets and *m* >= 1:

=========================  ==============================  ======================
COMMIT handshake *h*       Block *m* reads                 Phase bit of block
                                                           *m*
=========================  ==============================  ======================
*h* <= *a_m* + 1           *d_b*                           phase of *m* - 1 XOR
                                                           *d_b* bit 0
*h* >= *a_m* + 2           *d_a*                           phase of *m* - 1 XOR
                                                           *d_a* bit 0
=========================  ==============================  ======================

A block whose start applies a COMMIT thus reads the committed *d* and *e*
with a phase bit that includes the committed *d*. Block 0 reads phase 0
whatever set it takes. A withdrawn COMMIT changes nothing, and a refused
withdraw leaves the set that the block start took.

The phase bits are cleared by the core reset together with the active set,
so block 0 after the reset has every phase bit 0, and the cfg reset keeps
them. A staged *e* is cleared by a cfg reset like the rest of the staging
set, and an active *e* is kept by it.

Response address load
---------------------

An RSP_ADDR write is passed to the response router, which loads the pointer
at a clk edge *L*. Outside a core reset *L* = *W* + ``T_LOAD``, where *W* is the
write handshake edge. A word accepted at *L* goes to the loaded address, and
the pointer becomes the loaded value plus one. The load takes priority over the
handshake in that cycle.

bvalid of an RSP_ADDR write is held back until the pointer has been loaded. It
rises at the first cfg_clk edge at or after *L* + ``T_LOAD_B``. Since no write
is accepted while a write response is outstanding, every AXI write waits until
then, while reads go on.

A core reset holds the pointer at 0 at every edge from *e0* + 2 to *e1* + 1.
An RSP_ADDR write with *W* from *e0* + 1 to *e1* + 1 is loaded at
*L* = *e1* + ``T_LOAD_RESET``, and the loaded value replaces the 0 that the
reset left. A write with *W* <= *e0* is loaded at *W* + 1 and then cleared by
the reset like any other pointer value, although its bresp is OKAY.

If a cfg reset comes while an RSP_ADDR write waits for its load, the load may
take place or be dropped. The pointer is then either the loaded value or the
value it would have had without the write.


Resets
======

Each reset can be asserted alone while the other domain runs. The table gives
what a reset alone does to each part of the design.

=========================  ========================================  ======================================
Item                       Core reset alone (rst_n)                  cfg reset alone (cfg_rst_n)
=========================  ========================================  ======================================
spec\_ beats               dropped while rst_n is sampled 0, and a   not affected
                           partial block is discarded
Block count, buffer        cleared, next block is block 0            not affected
Read sequencer, lanes      cleared, a block being read is cut off    not affected
out\_ beats                see below                                 not affected
Active link set            cleared to *d* = 0, *w* = 0, *c* = 0,     kept, the core goes on computing
                           *e* = 0
Phase bits                 cleared, block 0 has *phi* = 0            kept
Staging set                kept                                      cleared to 0
PENDING                    kept, see `Core reset`_                   cleared, a pending COMMIT is dropped
Response pointer           cleared to 0                              kept
Response words in flight   see `Core reset`_                         none lost
Store and response SRAMs   contents kept                             contents kept
AXI slave                  not affected                              cleared, transfers under way are lost
cfg_clk, cfg_phase         keep running, see below                   not affected
=========================  ========================================  ======================================

First accepted transfer
-----------------------

=========  ===========================================================
Port       First edge that can accept after the reset ends
=========  ===========================================================
spec\_     *e1* (a beat sampled with rst_n = 1)
rsp\_      *e1* + ``RSP_ON``, or *e1* + 3 after a reset of one edge
axi\_      cfg_clk edge *f1* + ``T_AXI_ON``
=========  ===========================================================

Core reset
----------

rsp_ready follows the rule of `Pointer`_. After a reset in which rst_n is
sampled 0 at two or more edges, rsp_ready is sampled 0 at every edge from
*e0* + ``RSP_OFF`` to *e1* + ``RSP_ON`` - 1, and the first word can be
accepted at *e1* + ``RSP_ON``. After a reset of one edge (*e1* = *e0* + 1) it
is sampled 1 at *e1* + 3, 0 at *e1* + 4 and 1 again from *e1* + 5.

Every word accepted at an edge up to *e0* - 1 - ``RSP_LOST`` is written, with
no exception, and words accepted at edges from *e0* - ``RSP_LOST`` to *e1* - 1
are lost. This holds for a reset of any length, for a second reset that
starts while the banks still write the words of the first, and for the two
words that a load at *L* = *e0* - 1 sends to one bank (see `Outcome against
the read`_). After the reset the first word goes to address 0, unless a load
has been made (see `Response address load`_).

The banks keep their queues through the first edges of the reset. The last
word accepted before *e0* reaches its bank at *e0* + 1, and the partitions
stop reading their banks after *e0* + 3. Each queue is cleared at every edge
from *e0* + 4 to *e1* + 3, the edges at which the partition's rw_ready is
sampled 0 (`Partition ports`_), and at *e0* + 4 it still writes its oldest
word before it is cleared, so every word has been written by then. After a
reset of one edge the queues are cleared at *e0* + 4 alone.

The out beats of the interrupted block that are due at edges up to
*e0* + ``OUT_TAIL`` by the rule of `Output`_ are driven as usual, and those
due later are not driven. After that out_valid stays 0 until the first block after
the reset, whose beats follow the same rule.

A block whose last beat was accepted (*a_m* <= *e0* - 1) still starts at
*S_m* <= *e0* + 1 and takes a pending COMMIT. That COMMIT is complete. PENDING
clears at the first cfg_clk edge after *S_m* as usual, the reset then clears
the active set, and the active set stays zero until the next COMMIT is applied.
A COMMIT that is still pending after *e0* + 1 is applied at the first block
start after the reset.

PENDING is kept by the reset, so the rule of `Withdraw`_ holds through it. If
a block starts at *S_m* <= *e0* + 1, a withdraw gets OKAY up to *S_m* - 1 and
SLVERR from *S_m* on, as outside a reset, and the reset then clears the set
that the block took. A COMMIT that no block has taken can be withdrawn at any
cfg_clk edge during the reset, just before *e1* and in the first cfg_clk cycle
after it (at *e1* when *e1* is a cfg_clk edge, and at *e1* + 2 otherwise), and
the withdraw gets OKAY. The first block after the reset is then read with the
cleared active set, unless you commit again. LINK and COMMIT writes during the
reset follow the usual rules.

The toggle of the cfg_clk divider is loaded with 0 at the release edge *e1*.
cfg_clk then rises at edges *e1* + 2, *e1* + 4 and so on, and the cfg_clk
period that contains *e1* can last three clk cycles. cfg_phase follows the same
rule, so a master that tracks cfg_phase needs no other notice of the reset.

Revision field
--------------

The low byte of ID is the revision field. Its bits come from tie cells that a
metal-only change can rewire, so a part of a later release made by changing
metal alone reads its own value there, while ID[31:8] stays 24'h46_4443.
Software tells releases apart by the whole word (`Earlier releases`_). A
new base on every layer starts with the field on its tie pairs as built, and
the present sources give 8'h07. A write to ID is answered with SLVERR, as for
every read-only register, and changes nothing.

Earlier releases
----------------

Parts of each release read the ID below. Every rule in this description
holds for them except those listed. Parts of every release listed also make
an RSP_ADDR load at *L* again after a core reset, so that the pointer keeps
the loaded value, where *L* is *e0* + 1 of a one-edge reset, *e0* + 1 of a
reset that starts at *e1* + 1 of the reset before, or *e0* of a one-edge
reset that starts at *e1* + 2 of the reset before. On those parts you write
RSP_ADDR again after such a reset.

=======  ==============  =====================================================
Release  ID              Differences
=======  ==============  =====================================================
1.6      32'h4644_4306   the phase bit of block *m* is the parity of the
                         offsets of blocks 0 to *m* - 1
1.5      32'h4644_4305   no phase correction: LINK bit 17 reads 0 and is
                         ignored when written, and every link computes the
                         required formula
1.4      32'h4644_4304   no phase correction; a metal-only change of 1.3, in which bits 0
                         and 1 of the revision field moved to their tie-low
                         cell and bit 2 to its tie-high cell
1.3      32'h4644_4303   no phase correction and no withdraw, see `Parts without the withdraw`_
1.2      32'h4644_4302   no phase correction and no withdraw, see `Parts without the withdraw`_
1.1      32'h4644_4301   no phase correction, no withdraw, and the bank queue rule of `Release 1.1
                         parts`_
=======  ==============  =====================================================

Parts without the withdraw
--------------------------

Parts that read ID 32'h4644_4303 or earlier have no withdraw. They ignore bit
1 of a COMMIT write, so 2'b10 is a write with no effect: OKAY while PENDING
reads 0, and SLVERR while it reads 1, and the COMMIT stays pending until a
block takes it or a cfg reset drops it. Read ID before you use the withdraw,
since on such a part an OKAY for 2'b10 means only that nothing was pending.

Release 1.1 parts
-----------------

Parts that read ID 32'h4644_4301 clear the bank queues at every edge from
*e0* + 3 to *e1* + 2. At the top's ports they follow every rule here but
one. When a load at *L* = *e0* - 1 sends the words accepted at *e0* - 2 and
*e0* - 1 to one bank, the second of them is lost if the partition reads its
banks at both *e0* + 1 and *e0* + 3. The channel-model generator must then
write that link's response again after the reset.

At the partition's own ports these parts clear the queues from *p0* + 1 to
*p1*, so a word taken at *p0* - 1 can be lost behind two others, and a word
taken at *p0* + 1 is always lost.

cfg reset
---------

The AXI logic, the staging set and PENDING are cleared at cfg_clk edge *f0* +
``T_CFG_CLEAR``. The slave raises no ready from *f0* on, so the last handshake
can fall at *f0*, and its effect on the staging set and PENDING is cleared at
the clearing edge. awready, wready, arready, bvalid and rvalid are 0 from the
clearing edge until the slave accepts again. A COMMIT that is pending is
applied to block *m* if the clearing edge is at or after *S_m*, and dropped
otherwise.

A withdraw that is accepted before the clearing edge clears PENDING at once,
as outside a reset. A block that starts after the withdraw and before the
clearing edge therefore reads the old active set, and so do the blocks after
it until another COMMIT is applied, which the reset does not undo. The
withdraw's response can be lost like that of any transfer under way, so
after a cfg reset write the links and COMMIT again rather than rely on it.
PENDING reads 0 after the reset either way. A withdraw that you offer during
the reset, up to its last cfg_clk cycle, or in the first cfg_clk cycle after
it, is accepted at *f1* + ``T_AXI_ON`` at the earliest. It then finds nothing
pending, because the reset dropped every COMMIT, and gets SLVERR.


Partition ports
===============

``fdc_rx`` is placed as ``u_rx0`` to ``u_rx3`` and runs on clk only. Every
input goes to a register and every output comes from a register.

==========  ===  =====  ==========================================================
Port        Dir  Width  Use
==========  ===  =====  ==========================================================
clk         in   1      core clock
rst_n       in   1      piped core reset, registered once more inside
xb_valid    in   1      one lane beat
xb_slot     in   3      slot *s*
xb_tx       in   2      [2:1], pair *p* of transmitter *t* = 2 *p* + (*s* mod 2)
xb_negate   in   1      negate bit of the beat, *e* AND *phi* of link
                        (*r*, *t*) for the beat's block
xb_group    in   6      group *g*
xb_weight   in   6      weight *w* of link (*r*, *t*)
xb_cur      in   1      current slot *c* of link (*r*, *t*)
xb_bin      in   96     lane *l* sample X_t[(4 *g* + *l* - *d*) mod 256] at
                        [24 *l* + 23 : 24 *l*]
rw_valid    in   1      one response word
rw_addr     in   10     {lane *l* [9:8], pair *p* [7:6], group *g* [5:0]}
rw_data     in   96     response word
rw_ready    out  1      word can be taken, from a register
bin_valid   out  1      one output bin
bin_data    out  32     I [31:16], Q [15:0]
scan_en     in   1      shift enable
scan_in     in   4      four chains
scan_out    out  4      four chains, 0 in the RTL until stitching
==========  ===  =====  ==========================================================

Lane beats
----------

The xb\_ port registers take the beat of read cycle *c* at edge E3 =
*a_m* + 7 + *c*. For a beat of an even slot, the partition reads each lane's
bank at the next edge (*a_m* + 8 + *c*), at address {xb_tx[2:1], xb_group},
and keeps the word for the odd slot. A lane uses bits [47:0] of the word for an even *t* and [95:48]
for an odd *t*, with S0 in the low and S1 in the high 24 bits of each half.
The weight and current-slot bit are those of the beat. When xb_negate is 1,
the lanes add -H X for the beat's samples in place of H X. xb_negate may be
1 at any slot, even or odd, and every lane of the beat takes it.

Response words
--------------

A word stays on rw\_ until rw_valid and rw_ready are both 1. The partition's
rw\_ port register takes a word at edge *q*, which is *h* + 2 for a word
accepted at the top at edge *h*. The word is written to its bank at the first
edge at or after *q* + 1 at which the bank is neither read nor writing an
earlier word. Bank reads only happen after beats of even slots, so a bank is
never read at two consecutive edges.

For the partition's reset, *p0* is the first edge at which its rst_n port is
sampled 0 and *p1* the first later edge at which it is sampled 1 (*p0* =
*e0* + 2 and *p1* = *e1* + 2 at the top). rw_ready is sampled 0 at every edge
from *p0* + 2 to *p1* + 1 and 1 at all others. The banks are read at no edge
from *p0* + 2 to *p1* + 1. xb_valid must be 0 at every edge from *p0* + 1 to
*p1*, and the top sends no beat there. Each bank's queue is cleared at the
edges at which rw_ready is sampled 0. Until then it goes on writing, and at
the first of those edges it still writes its oldest word before it is
cleared. A word taken at an edge up to *p0* - 1 is therefore written, for
traffic that keeps to the rule below. A word taken at *p0* or *p0* + 1 is
written only if its bank writes it by *p0* + 2, and the top sends none at
those edges. Bins due at edges up to *p0* are driven as usual, and from
*p0* + 1 bin_valid is 0 until the first group after the reset.

Each bank keeps the words that wait for it in a queue of two entries, and
writes the oldest of them at every edge at which it is not read. A word that
arrives while the queue holds two words and the bank is read overwrites a
queued word. Every edge at which rw_valid and rw_ready are sampled 1 with
rw_addr[9:8] = *l* counts as a word for bank *l*, and you must keep every
bank to the following rule.

   In any *n* consecutive edges, a bank takes at most (*n* + 3) / 2 words,
   rounded down.

The rule binds for even *n*: at most three words in four consecutive edges,
four in six, and *k* + 1 in 2 *k*. It is exact for banks that are never read
at two consecutive edges. Traffic that keeps to it never overflows a queue,
and traffic that breaks it overflows one when the reads fall at the wrong
edges.

=================================  ===========================================
Words to one bank at edges         Outcome
=================================  ===========================================
*e*, *e* + 1, *e* + 2              all written
*e*, *e* + 1, *e* + 2, then every  all written, which is the fastest rate a
second edge from *e* + 4           bank can take for long
*e* to *e* + 3                     a word is lost if the bank is read at
                                   *e* + 1 and *e* + 3
*e*, *e* + 1, *e* + 3, *e* + 4,    a word is lost if the bank is read at
*e* + 6, *e* + 7                   *e* + 1, *e* + 3, *e* + 5 and *e* + 7
=================================  ===========================================

The top keeps well inside the rule. Consecutive words go to different banks,
and only a response-address load sends two words to one bank at consecutive
edges, so a bank gets at most two words in any four consecutive edges. The
bank's RTL has an assertion that fails in simulation when a word reaches a
full queue.

Output bins
-----------

Lane *l* emits bin *k* = 4 *g* + *l* after slot 7 of group *g*. The
serializer sends the four bins of a group in four consecutive cycles, lane 0
first. Lane 0's bin is driven at ``T_RX`` edges after the E3 edge of slot 7 of
group *g*.


Latencies
=========

The RTL fixes the following constants. Each rule above uses them by name.

================  ============================================================  =======
Constant          Meaning                                                       Value
================  ============================================================  =======
``T_OUT``         edges from *a_m* to the out beat of bin 0 of block *m*, with  22
                  bin 4 *g* + *l* at *a_m* + T_OUT + 8 *g* + *l*
``T_RX``          edges from the E3 edge of slot 7 of group *g* to the edge     6
                  that drives lane 0's bin on bin\_, with lane *l* *l* edges
                  later
``RSP_OFF``       edges from *e0* to the first edge at which rsp_ready is       1
                  sampled 0
``RSP_ON``        edges from *e1* to the first edge at which rsp_ready can be   5
                  sampled 1, after a reset of two or more edges
``RSP_LOST``      edges before *e0* from which an accepted word is lost         0
``RSP_STALL``     longest run of edges at which rsp_ready is sampled 0          0
                  outside a core reset
``OUT_TAIL``      edges from *e0* to the last edge at which an out beat of the  4
                  interrupted block can be driven
``T_PEND``        edges from *S_m* to the cfg_clk edge that clears PENDING,     1 or 2
                  the first cfg_clk edge after *S_m*
``T_LOAD``        edges from the RSP_ADDR write handshake *W* to the pointer    1
                  load *L*, outside a core reset
``T_LOAD_RESET``  edges from *e1* to *L* for an RSP_ADDR write with *W* from    2
                  *e0* + 1 to *e1* + 1
``T_LOAD_B``      edges from *L* to the earliest cfg_clk edge at which bvalid   1
                  of the RSP_ADDR write can rise
``N_LOAD``        the second of two words to one bank at a load is certain to   1
                  be used by block *m* only up to *R* - 4 - N_LOAD
``T_PTR``         edges before the read handshake *h* at which the pointer      0
                  returned by an RSP_ADDR read was taken
``T_AXI_ON``      cfg_clk edges from *f1* to the first possible AXI handshake   3
``T_CFG_CLEAR``   cfg_clk edges from *f0* to the edge at which the cfg reset    2
                  clears the slave, the staging set and PENDING
================  ============================================================  =======
