Runs
====

Each row is a run that decided something. Slack is in ps, setup at SS and
hold at FF, from the flow's own timing on extracted parasitics where the run
reached the final stage, and from the estimate of its last stage otherwise.
Area is the router's design area in um2 (cells, taps and SRAMs, fill left
out). Overflow is that of global routing and DRC the detailed router's
count at the end of its run. The record of each run has the detail.

=================  ==========================================  ==========  ======  =====  ======  ========  ===  ======
Run                Change                                      Stage       WNS     TNS    Hold    Overflow  DRC  Area
=================  ==========================================  ==========  ======  =====  ======  ========  ===  ======
``rx-ties``        own tie cell for each tied pin              placement   +41.1   0      n/a     n/a       n/a  8132
``rx-lvt-tree``    LVT clock tree, M5 clock wires              final       +19.5   0      +8.6    0         0    8257
``rx-lvt-small``   LVT tree of BUFx4f to BUFx8 only            final       +22.5   0      +9.6    0         0    8266
``rx-rvt-tree``    RVT clock tree                              final       +16.3   0      +9.6    0         0    8259
=================  ==========================================  ==========  ======  =====  ======  ========  ===  ======

The layout of the routed partition is in ``fdc_rx_routed.png``.
