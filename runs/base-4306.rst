Release 1.6 layout
==================

Both levels were built from the release 1.6 sources (commit ``aa27f84``,
the phase correction) as a new base, laid out once with the constraints at
833 ps, and signed off on the same DEF and GDS in the four configurations
of release 1.5. The build of commit ``dcca291`` (``make views``, then ``make
checks``) gave the layouts, and sign-off ran on them at commit ``8a444d7``,
whose testbench runs the new function. The sources changed after the build
only in a comment of ``fdc_bank.sv``, and the synthesized netlists and the
final DEFs of both levels were the same after it.

Every target held at the first attempt at both grades, so this is the only
layout of the release.

Sign-off, in ``runs/signoff.csv`` (``--record``):

.. code-block:: text

   SIGNOFF PASS fdc_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdc_rx_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fdc_top_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Worst paths, from the sign-off slack items:

.. code-block:: text

   fdc_rx_1200 setup/func/SS 0.025537 ns, g_lane[0].u_bank.u_sram.u_macro/rd_out[12] to g_lane[0].u_lane.difference_re[11]
   fdc_rx_1200 hold/func/FF  0.006377 ns, xb_bin[95] to xb_bin_q[95]
   fdc_top_1200 setup/func/SS 0.047707 ns, u_xbar.slot_select[4] to u_xbar.read_address[68]
   fdc_top_1200 hold/func/FF  0.008168 ns, u_rsp.rw_data[305] to u_rsp.rw_data[369]/SI

Against release 1.5
-------------------

======================================  ==================  ==================
Figure                                  Release 1.5         Release 1.6
======================================  ==================  ==================
``fdc_rx`` setup at SS, 941 / 833 ps    +131.9 / +23.9 ps   +133.5 / +25.5 ps
``fdc_rx`` hold at FF                   +1.9 ps             +6.4 ps
``fdc_top`` setup at SS, 941 / 833 ps   +128.8 / +20.8 ps   +155.7 / +47.7 ps
``fdc_top`` hold at FF                  +8.3 ps             +8.2 ps
Flat setup at SS, 941 / 833 ps          +127.5 / +19.5 ps   +130.7 / +22.7 ps
Flat hold at FF (SS)                    +5.2 (+13.5) ps     +6.5 (+15.5) ps
Flat skew SS / FF                       35.9 / 37.6 ps      28.2 / 32.6 ps
``fdc_rx`` power, 941 / 833 ps          29.25 / 32.98 mW    29.23 / 32.96 mW
``fdc_top`` power, 941 / 833 ps         196.65 / 221.71 mW  197.03 / 222.14 mW
``fdc_rx`` static IR drop, 941 / 833    0.54 / 0.61%        0.43 / 0.49%
``fdc_top`` static IR drop, 941 / 833   1.01 / 1.14%        1.26 / 1.42%
Hold buffers, ``fdc_rx`` / top          2.1 / 3.6%          2.2 / 6.2%
SLVT, ``fdc_rx`` / top / whole          8.4 / 2.3 / 7.2%    7.9 / 3.2 / 7.0%
Cells synthesized, ``fdc_rx`` / top     14,767 / 10,315     15,119 / 10,618
Partition utilization                   54.4%               54.5%
======================================  ==================  ==================

The partition's hold at FF rose from +1.9 to +6.4 ps. The rw_data inputs
into the bank queues, the worst hold paths of 1.5, now keep more, and the
worst is an xb_bin input into its port register under the 0 ps minimum
port budget. The top's hold at FF fell by 0.1 ps, to +8.2 ps. Its worst hold
path is a scan shift path from one rw_data port register to the next in its
chain, which the flow's hold repair brings to its 8 ps margin and stops
there, as in 1.5, where the worst was a path of the same kind.

The top's worst setup path is now the crossbar's read address at E-1, whose
one-hot slot select drives four more loads a receiver for the negate bit.
The response pointer path, the worst of 1.5, keeps more than +47.7 ps here.
The top's hold buffers rose from 3.6% to 6.2% of its cell area, under the
10% bound. The top's IR drop rose by a quarter at both grades, to 1.42% at
833 ps against the 1.5% share of the level, with nearly the same power.
Its cause was not looked into.

The power figures run the workload with the phase correction set on 15 of
the 32 links, 10 of them at odd offsets (run record ``tb-1.6``), so the
negate bits toggle at the block starts and the digit signs of the negated
beats flip.

The partition's LEF
-------------------

The partition keeps the outline of RTL freeze (87.264 x 173.34 um) and every
pin place. Its LEF differs from that of release 1.5 in the name of one pin,
xb_tx[0], which is now xb_negate (specification, section Release 1.6,
Partition pin). The comparison was made against a build of the 1.5
partition from commit ``e227565``.

Path classes at 833 ps
----------------------

``make path-classes CLASS_LEVEL_DIR=build/fdc_rx CLASS_PERIOD=833`` and the
same for ``build/fdc_top`` gave these tables on the release layouts, in
functional mode at SS, with OpenSTA on OpenROAD's extraction. Their worst
setup equals the sign-off's (+25.5 and +47.7 ps). The negate bit's paths
fall in the partition's sample recoding class (+290.4 ps, worst from
negate_d2) and in the top's crossbar classes.

.. code-block:: text

   ===============  ========================  =========  =========  =======  =====  =========  =======
   Unit             Stage                     Endpoints  Setup      Failing  Depth  Hold       Failing
   ===============  ========================  =========  =========  =======  =====  =========  =======
   lane             selection and difference  200        +25.5 ps   0        16     +82.2 ps   0
   lane             interpolation             96         +29.1 ps   0        22     +120.1 ps  0
   lane             sample recoding           144        +290.4 ps  0        5      +62.4 ps   0
   lane             multiply                  384        +26.1 ps   0        14     +77.5 ps   0
   lane             accumulate                220        +31.2 ps   0        29     +51.0 ps   0
   lane             weight and group start    32         +583.6 ps  0        1      +79.3 ps   0
   response bank    queue from the ports      845        +113.6 ps  0        10     +24.7 ps   0
   response bank    SRAM inputs               428        +148.7 ps  0        8      +70.6 ps   0
   response bank    response register         192        +513.3 ps  0        0      +161.2 ps  0
   response bank    queue                     516        +253.0 ps  0        8      +79.4 ps   0
   response bank    ready                     2          +243.8 ps  0        2      +130.6 ps  0
   lane feed        port registers            116        +245.2 ps  0        2      +27.4 ps   0
   lane feed        delay stages              209        +564.7 ps  0        2      +30.0 ps   0
   serializer       results                   132        +131.2 ps  0        11     +60.5 ps   0
   serializer       output ports              33         +276.0 ps  0        2      +105.5 ps  0
   clock and reset  reset pipe                1          +293.9 ps  0        2      +57.2 ps   0
   scan             scan_out ports            4          +271.8 ps  0        1      +95.1 ps   0
   scan             scan inputs of the flops  2579       +297.7 ps  0        2      +21.2 ps   0
   ===============  ========================  =========  =========  =======  =====  =========  =======

.. code-block:: text

   ===============  ================================  =========  =========  =======  =====  =========  =======
   Unit             Stage                             Endpoints  Setup      Failing  Depth  Hold       Failing
   ===============  ================================  =========  =========  =======  =====  =========  =======
   store            SRAM inputs                       1056       +149.2 ps  0        4      +78.5 ps   0
   store            input and write address           323        +146.8 ps  0        2      +38.1 ps   0
   crossbar         read address                      113        +47.7 ps   0        13     +85.4 ps   0
   crossbar         store SRAM reads and half select  384        +187.5 ps  0        7      +113.7 ps  0
   crossbar         rotation                          464        +75.3 ps   0        8      +40.3 ps   0
   crossbar         sequencer and link set            711        +65.6 ps   0        12     +35.1 ps   0
   crossbar         partition inputs                  464        +274.1 ps  0        1      +90.3 ps   0
   AXI              read                              46         +335.6 ps  0        4      +57.5 ps   0
   AXI              write to the staging set          512        +175.4 ps  0        8      +88.2 ps   0
   AXI              write and commit                  49         +200.9 ps  0        10     +69.1 ps   0
   AXI              ports                             41         +456.9 ps  0        2      +98.1 ps   0
   response router  pointer                           25         +49.4 ps   0        8      +27.6 ps   0
   response router  ready                             2          +71.4 ps   0        4      +74.9 ps   0
   response router  words                             525        +108.7 ps  0        2      +37.9 ps   0
   response router  partition inputs                  428        +272.5 ps  0        1      +89.7 ps   0
   output merge     band registers                    129        +313.7 ps  0        3      +50.9 ps   0
   output merge     output registers                  129        +245.7 ps  0        5      +40.3 ps   0
   output merge     output ports                      129        +126.3 ps  0        5      +107.0 ps  0
   clock and reset  root and reset pipes              13         +106.3 ps  0        4      +38.2 ps   0
   clock and reset  partition resets                  4          +476.6 ps  0        1      +121.3 ps  0
   clock and reset  cfg_phase port                    1          +170.0 ps  0        2      +130.0 ps  0
   scan             scan_out ports                    20         +53.8 ps   0        3      +124.7 ps  0
   scan             partition scan_in pins            16         -          0        -      +157.7 ps  0
   scan             scan inputs of the flops          3423       +366.9 ps  0        2      +17.1 ps   0
   ===============  ================================  =========  =========  =======  =====  =========  =======

Not run
-------

The layout was not built at 941 ps, since one layout serves both grades.
The functional ECO and metal-only ECO flows were not run on this base.
