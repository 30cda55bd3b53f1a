# Gyongyos-FDC

Gyongyos-FDC is the frequency-domain link fabric of a networked-radio channel
emulator. It takes the 256-bin overlap-save spectra of eight transmitters from
the adjacent transform block and returns four receiver spectra, each bin a sum
over the eight transmitters of the link's interpolated channel response times
the transmitter's bin shifted by the link's integer bin offset. It is built in
ASAP7 at 1.0625 GHz (941 ps): a top level (`fdc_top`) with 16 two-port store
SRAMs, the bin crossbar, the AXI4-Lite registers and the response router, and
one receiver partition (`fdc_rx`, four lanes and four response SRAMs) placed
four times.

![Routed fdc_top](runs/fdc_top_routed.png)

## Status

Figures come from the release run at commit `1ca8818` (RTL frozen at
`acfc425`): a clean checkout built with `make final-rx final-top`, then
`signoff run` on each level and `make checks`. The top was signed off with
the configuration of commit `7c5d8a7`, which lists the AXI bits that the
register map ignores as unread inputs. Later commits change documents,
records and one negative test of the project's own checks. Paths through the
SRAMs, and the power and IR drop, rest on the SRAMs' typical-only views
(derated by 10%) and are estimates.

| Level | Sign-off verdict (release run) |
|---|---|
| `fdc_rx` | **SIGNOFF PASS**: 27 checks passed, none open |
| `fdc_top` | **SIGNOFF PASS**: 29 checks passed, none open, the levels check included |

Both levels are signed off: each gave SIGNOFF PASS in one run, and every own
check passed on the same databases. The pending list (`tb/pending`) is
empty. The sign-off excerpts are in [runs/release.rst](runs/release.rst) and
the recorded figures in `runs/signoff.csv`.

### Targets against results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack at least 0 | fdc_rx +27.9 ps, fdc_top +97.6 ps (its own paths, the partitions by their views), flat +23.1 ps | sign-off slack; flat timing check |
| Hold at FF (and SS) | slack at least 0 | functional mode: fdc_rx +3.2 ps, fdc_top +7.8 ps, flat +7.8 ps (SS: +19.6, +20.8 and +19.6 ps) | sign-off slack; flat timing check |
| AXI4-Lite clock | 531.25 MHz, divided from clk | cfg_clk from the root gate, timed with clk | sign-off sdc and slack |
| Scan shift | 200 MHz | shift mode at FF: hold fdc_rx +3.2 ps, fdc_top +6.6 ps; setup over 2.2 ns | sign-off slack, shift mode; scan shift check |
| Uncertainty | setup 28 ps, hold 8 ps | as limited | sign-off sdc |
| I/O delays | 380, 470 and 940 ps; partition ports 40% of the period | as limited | sign-off sdc |
| Insertion delay | 595 ps (714 ps on cfg_clk) | 410.9 ps on clk, 390.9 ps on cfg_clk (SS) | clock budget check |
| Skew in a partition | 80 ps | 11.1 ps (SS), 12.1 ps (FF) | clock budget check |
| Skew flat | 100 ps | 34.5 ps (SS), 41.1 ps (FF) | flat timing check |
| Partition clock pins | 200 +/- 10 ps | 205.1 to 206.4 ps (SS) | clock budget check |
| Hold buffers | under 10% of cell area | fdc_rx 2.6%, fdc_top 3.9% | cell mix check |
| SLVT cells | at most 32% | fdc_rx 11.7%, fdc_top 0.3%, whole design 9.6% | cell mix check |
| Partition utilization | 54% | 53.8% placed (54.4% by sign-off's count, routed) | floorplan check; sign-off placement |
| Top channels | at most 12 um | 9.504 to 9.936 um, 3.24 um north and south | floorplan check |
| Top outline | 2:1, long west edge on the transform block | 203.472 x 406.944 um, 475 pins on the west edge in order | floorplan check |
| Partition outline | wide ports on the crossbar edge, one abstract | 87.264 x 173.34 um, 268 of 268 ports on the port edge | floorplan check |
| Layers | partition M1 to M6, top M1 to M7 | no wire above M6 or M7 | floorplan check; sign-off routing |
| Static IR drop | 3% per rail (1.5% + 1.5%) | fdc_rx 0.63%, fdc_top 1.20% with the partitions' power | sign-off ir |
| Throughput | 512 cycles a block | 512 (`FIGURE block_cycles`) | sign-off bench, workload run |
| Size | planned 15,300 cells a partition, 10,200 top | 15,234 and 10,280 synthesized; 84,503 placed cells without taps and fill | sign-off size; cell mix check |

### Closed

- The specification, the interface description, the integration notes, the
  review table and the bit-exact reference model.
- The RTL, frozen at `acfc425`, and its testbench: twelve runs, 100% of lines
  and branches, all 50 top mutants caught.
- Both levels from RTL to GDS with every hand-off view, signed off, with flat
  timing across both levels at SS and FF and every own check passing. No ECO
  was needed: the routed databases had no violation left.

### Open


- Two mutants of the partition's write queue survive the bench (rtl/fdc_bank.sv
  lines 28 and 29). They change only a queue entry that holds no word unless
  three words reach one bank within three edges, which the top never sends
  (a k-induction property check of the bank under that traffic rule, run
  outside the repository, found no difference at the SRAM pins). Only a
  bench of the partition alone could reach them, and none exists yet. The mutant bar is met (18 of 20 control mutants).
- A word accepted one edge before a core reset, right after a pointer load,
  can be lost when it queues behind another word of the same bank. The
  interface description states this as the one exception to the loss rule.
- The top route needs the router's rip-up passes (four in the release run) to
  close its last violations.
- Partition hold at FF is thin: +3.2 ps in sign-off against +5.7 ps in the
  flow's own timing.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs (about 8 minutes) |
| `make final-rx final-top` | Both levels from RTL to GDS and every hand-off view, under `build/` |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks |
| `make checks` | The project's own checks on the built levels |

`make ci` runs the reference model's self-test, the sign-off command's lock,
design, bench and mutant checks on both levels, the flow of both levels
through placement with its constraint and macro checks, the equivalence of
the partition's placed netlist with the RTL, the sign-off command's early
checks on both placed levels, the floorplan and scan targets, the four-state
reset check and the negative tests of the project's own checks. It ends with
a line `N passed, M failed`.

The project needs the sign-off command `signoff`, the synthesis, placement
and routing, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys and KLayout,
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `.ci/run`
installs the Debian packages that the checks import (`python3-numpy`,
`python3-docutils`, `python3-pytest`). `build/` is where every result goes;
nothing built is committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, schedule, arithmetic, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | Every port and register, with the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, port and clock-latency budgets, power and scan |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and the test or run that covers each |
| [runs/runs.rst](runs/runs.rst) | The table of layout runs, with a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tool versions and which tool runs each step |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench and the project's own SRAM models |
| `model/` | The bit-exact Python reference model and its self-test |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing and finishing scripts |
| `tools/` | Everything that names a tool: the make include, synthesis script and hooks |
| `checks/`, `tests/checks/` | The project's own checks and their negative tests |
| `signoff/` | Sign-off configurations and locked limits (the pending list is `tb/pending`) |
| `runs/` | Run records and layout pictures |
