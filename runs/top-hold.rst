top-hold: hold buffers at the top
=================================

With the clock structure of ``top-clock`` in place, hold buffers took
10.6% of the top's cell area, against a limit of 10%. Most sat on short
paths: scan hops, port inputs, the COMMIT copies from the staging set into
the active set, and the partitions' outputs. Four causes were found and
mended in turn.

* Hold repair used BUFx2 alone, since the HB delay cells are barred with
  the other small cells. It now frees them for hold repair only.
* Hold repair at global route read the clock from the global routes,
  which put some leaf nets 30 ps later than extraction does. It padded
  2,347 paths for 68 endpoints, which extraction then showed met. Hold is
  now repaired there on the placement estimate, whose clock figures
  match extraction within 5 ps.
* The top read the partition's SS timing view at both corners. Each
  corner now reads the partition's view of that corner (``@CORNER@`` in
  the Makefile's level settings).
* The routed repair padded 1,302 paths to mend six. Its hold repair is
  now held to 2% of the cells.

=========================================================  ===========  ==========
Run                                                        Hold share   Hold, FF
=========================================================  ===========  ==========
BUFx2 for hold, read at global route                       9.8%         n/a
HB cells freed, read at global route                       7.6%         n/a
``top-clock``                                              10.6%        +8.5
Buffer before the root gate, margin 5 ps                   10.1%        +5.1
Hold at global route on placement estimates                5.3%         +0.1
Margin 10 ps                                               5.8%         -1.8
Routed repair, unbounded                                   9.7%         +9.2
Routed repair held to 2%                                   6.9%         +9.2
Partition views per corner (``top-hold``)                  4.5%         +5.4
``top-band``                                               3.9%         +6.6
=========================================================  ===========  ==========

The margin is 10 ps at both levels. At the top the hold figures of the
flow and of sign-off agreed within 1.5 ps.

One hold failure came from sign-off alone. In shift mode the AXI inputs
count from the clk registers, and when the cfg_clk registers stood 26 ps
after them, two paths into the staging set missed hold by up to 2.3 ps
at FF, which the flow's func-only constraints do not time. The buffer in
front of the root gate is now sized to bring the two trees closest, and
is left out where it would not; the cfg_clk registers now stand 12 ps
ahead, and the paths pass.
