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

## Release 1.3

Release 1.3 takes the function of release 1.2 into
the sources, so that one source builds the design again, and builds a new
base for every layer that is ready for metal-only changes (specification,
section Release 1.3; record [runs/spares-1.3.rst](runs/spares-1.3.rst)):

- 24 groups of 16 spare cells in the partition (384 cells, 2.16% of its
  standard cells) and 21 at the top (336, 2.17%), each with two SDFHx1
  flops, INVx2, INVx4, BUFx2, BUFx4, two NAND2x1, two NOR2x1, AOI22x1,
  OAI22x1, XOR2x1, XNOR2x1, TIEHIx1 and TIELOx1. They are placed after
  global placement by a scripted stage, 40% of the groups on the registers
  of the logic most likely to change (bank queues, lane control, crossbar
  control, AXI registers) and the rest on the data flow, FIXED, inputs tied
  to the group's tie-low cell, outputs open, flops clocked by the tree and
  out of the chains. Every register lies within 23.6 um (partition) and
  25.5 um (top) of a complete group. `make views` lists every spare under
  its flat name (`build/LEVEL/views/LEVEL_spares.txt`).
- The ID register reads 32'h4644_4303. Its low byte, the revision field,
  comes from eight tie-high/tie-low pairs in the AXI register block, kept
  through synthesis and fixed beside the gates that read them, so that a
  metal-only change can set it.
- The two testbench weaknesses open at 1.2 are closed: the top testbench
  checks that a word accepted at *e0* is lost, and the partition's
  reset_queue run checks that no bin leaves from *p0* + 1 of a partition
  reset; each new check was seen to fail on a one-line RTL change that the
  1.2 testbench passes ([runs/tb-1.3.rst](runs/tb-1.3.rst)).
- The partition keeps the outline, pins and pin order of 1.1: its LEF is byte
  for byte that of 1.1.

Release 1.3 is commit `78f5e12`. A fresh clone of it, with `build/` an
empty link to a cache folder, ran `make signoff SIGNOFF_OPTIONS=--release`
in 43 min 24 s: both levels from RTL to GDS with every view, then
**SIGNOFF PASS** for `fdc_rx` (29 passed) and `fdc_top` (30 passed, levels
included) with `--release`, each record check 15 of 15 against the figures
recorded at `6d55cd3`, none open, and every check of `make checks` passed
(record [runs/release-1.3.rst](runs/release-1.3.rst), with the sign-off
excerpts). Later commits change only documents and records.

## Targets against results

Figures are those of the release run of `78f5e12` (equal to the recorded
sign-off of the build of `6d55cd3`). Paths
through the SRAMs, and the power and IR drop, rest on the SRAMs'
typical-only views (derated by 10%) and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack at least 0 | fdc_rx +24.3 ps, fdc_top +34.1 ps (its own paths, the partitions by their views), flat +19.7 ps | sign-off slack; flat timing check |
| Hold at FF (and SS) | slack at least 0 | fdc_rx +3.7 ps, fdc_top +2.7 ps, flat +7.2 ps (SS flat +15.0 ps) | sign-off slack, both modes; flat timing check |
| AXI4-Lite clock | 531.25 MHz, divided from clk | cfg_clk from the root gate, timed with clk | sign-off sdc and slack |
| Scan shift | 200 MHz | shift mode timed at both corners; all chains shift | sign-off slack, shift mode; scan shift check |
| Uncertainty | setup 28 ps, hold 8 ps | as limited | sign-off sdc |
| I/O delays | 380, 470 and 940 ps; partition ports 40% of the period | as limited | sign-off sdc |
| Insertion delay | 595 ps (714 ps on cfg_clk) | 428.1 ps on clk, 436.8 ps on cfg_clk (SS) | clock budget check |
| Skew in a partition | 80 ps | 13.8 ps (SS), 9.6 ps (FF) | clock budget check |
| Skew flat | 100 ps | 37.2 ps (SS), 32.3 ps (FF) | flat timing check |
| Partition clock pins | 200 +/- 10 ps | 195.2 to 195.8 ps (SS) | clock budget check |
| Partition SRAM clock pins | not before the partition's earliest flop | 9.2 ps (SS) and 4.9 ps (FF) after it | clock budget check |
| Hold buffers | under 10% of cell area | fdc_rx 2.3%, fdc_top 3.5% | cell mix check |
| SLVT cells | at most 32% | fdc_rx 11.5%, fdc_top 1.1%, whole design 9.7% | cell mix check |
| Partition utilization | 54% +/- 2% | 54.8% (cells, taps and SRAMs over the core), routed | floorplan check |
| Top channels | at most 12 um | 9.504 to 9.936 um, 3.24 um north and south | floorplan check |
| Top outline | 2:1, long west edge on the transform block; goal at most 82,802 um2 | 203.472 x 406.944 um (82,801.7 um2), 475 pins on the west edge in order | floorplan check; sign-off goals |
| Partition outline | wide ports on the crossbar edge, one abstract; goal at most 15,127 um2 | 87.264 x 173.34 um (15,126.3 um2), LEF byte for byte that of 1.1 | floorplan check; sign-off goals |
| Layers | partition M1 to M6, top M1 to M7 | no wire above M6 or M7 | floorplan check; sign-off routing |
| Static IR drop | 3% per rail (1.5% + 1.5%) | fdc_rx 0.35%, fdc_top 1.00% with the partitions' power | sign-off ir |
| Power (workload, TT) | fdc_rx at most 30.0 mW, fdc_top at most 200 mW | fdc_rx 29.0 mW, fdc_top 195.5 mW with the partitions | sign-off power and goals |
| Throughput | 512 cycles a block | 512 (`FIGURE block_cycles`) | sign-off bench, workload run |
| Spare cells | 1.5% to 3% of standard cells, every group complete | fdc_rx 2.16% (24 groups), fdc_top 2.17% (21 groups) | floorplan and scan check |
| Register to a complete group | at most 30 um (Manhattan) | fdc_rx 23.6 um (mean 8.4), fdc_top 25.5 um (mean 9.2); top registers to a spare flop of their clock 26.0 um (clk), 23.4 um (cfg_clk) | floorplan and scan check |
| Revision field | 8'h03 on tie pairs beside the read gates | 8'h03; pairs 0.16 to 1.73 um from their read gates | floorplan and scan check; `make revision-paths` |
| Function | every word accepted up to *e0* - 1 - RSP_LOST written; a word at *e0* lost; no bin from *p0* + 1 | reset_load_edge, core_reset, core_reset_late, reset_pulse (top), reset_queue (partition) pass | sign-off bench; partition testbench in coverage and mutants |
| Size | planned 15,300 cells a partition, 10,200 top | 15,314 and 10,189 synthesized | sign-off size |

Open:

- Two control mutants of the partition's write queue (`rtl/fdc_bank.sv`
  lines 29 and 30 in this draw) survive the top testbench. Only the
  partition testbench (run `rule_edge`) catches them, and an extra testbench
  does not count at a release, where the partition's control mutants stand
  at 90% (bar 70%). The bank property check proves that the line 29 mutant
  cannot show under the top's traffic
  ([runs/bank_rule.rst](runs/bank_rule.rst)).
- The scan shift check shows that a capture changes the flops and that
  scan_en keeps its two-cycle rule, but it does not compare the captured
  values with a model.
- No metal-only change has been made on this base: the flow has no
  metal-only ECO mode yet (design review T5), and the timing of a tie-low
  revision bit's read arc, which the timer takes as constant, has not been
  run on a copy with its pair swapped (T10).
- A spare buffer that a later change puts on a hold path keeps its spare
  name, so the cell mix check counts it as a design cell, not as a hold
  buffer.

Closed by 1.3: the top testbench's acceptance of either outcome for a word
at *e0*, and the partition testbench's missing check of bins during a
partition reset.

## Earlier releases

Release 1.2 is commit `a8299bd` ([runs/release-1.2.rst](runs/release-1.2.rst)),
a functional ECO on the 1.1 databases; release 1.1 is commit `351b26e`
([runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 is commit
`778d2df` ([runs/release.rst](runs/release.rst)). To rebuild any of them,
clone the repository afresh, check the commit out, point `build/` at an
empty folder and run `make signoff` there (at `a8299bd` it builds the 1.1
base and then the ECO of both levels). Since 1.2: the 1.2 patches are part
of the sources, the patched-copy rules and the two ECO sign-off
configurations are gone, the ECO flow (`make eco`) starts from a database
folder that `ECO_BASE` names and the changed RTL that `ECO_RTL` names, and
the levels carry spares and the revision field.

The sign-off rtl check of the partition notes that it is not a full proof:
some compare points (the lanes' product bits) rest on random runs. The
project's equivalence check compares the partition's placed netlist (`make
equivalence-rx`, in CI) and its routed netlist (`make equivalence-rx-final`,
in `make checks`) with the RTL as a whole: all outputs and SRAM pins equal
with registers free, scan_en held at 0, and a certificate that its checker
accepted; the spare cells drive nothing and do not change it. The sign-off
equiv check proves each final netlist equal to its synthesized netlist at
every register.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs (10 min 6 s, 14 passed, 0 failed, on a clean clone of `78f5e12` with an empty HOME, beside the release run) |
| `make views` | Both levels from RTL to GDS with every hand-off view and the spares lists, under `build/` |
| `make signoff` | Every view, then the sign-off command on both levels and the project's own checks; `SIGNOFF_OPTIONS=--release` for a release |
| `make checks` | The project's own checks on the built levels |
| `make eco ECO_BASE=DIR ECO_RTL=DIR` | A functional ECO of both levels on the final databases under `DIR` with the changed RTL, with every view, under `build/eco/` |
| `make eco-paths` | Setup and hold to each register input that the ECO moves, before and after |
| `make revision-paths` | The distance from each revision pair to its read gate and the paths through that gate |
| `make pictures` | Pictures of the placed and routed levels and of the spare groups |
| `make property-bank` | The response bank's property check (33 s) |
| `make sram-paths-rx` | The partition's worst paths into and out of its SRAMs and their clock gates, and its SRAM clock pins against the flops |
| `make branch-delays-rx BRANCH_DB=... [BRANCH_EXTRACT=1]` | The arrivals along each gated SRAM clock branch on one of the partition's databases |

`make ci` runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutant checks on both levels side by side, the
flow of both levels through placement (spares included) with its constraint
and macro checks, the equivalence of the partition's placed netlist with the
RTL, the sign-off command's early checks on both placed levels, the
floorplan and scan targets with the spare and revision items, the
four-state reset check, the bank property check and the negative tests of
the project's own checks. It ends with a line `N passed, M failed`.

The project needs the sign-off command `signoff`, the synthesis, placement
and routing, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys with
SymbiYosys, and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`). `.ci/run` installs the Debian packages that the checks
import (`python3-numpy`, `python3-docutils`, `python3-pytest`). `build/` is
where every result goes; nothing built is committed.

### Hand-off views

`make views` writes them; [doc/integration.rst](doc/integration.rst) says
what each holds and leaves out.

| View | `fdc_rx` | `fdc_top` |
|---|---|---|
| GDS | `build/fdc_rx/final/fdc_rx.gds` | `build/fdc_top/final/fdc_top.gds` |
| LEF | `build/fdc_rx/views/fdc_rx.lef` | `build/fdc_top/views/fdc_top.lef` |
| Liberty SS, FF, TT | `build/fdc_rx/views/fdc_rx_{SS,FF,TT}.lib` | `build/fdc_top/views/fdc_top_{SS,FF,TT}.lib` |
| Netlist | `build/fdc_rx/final/fdc_rx.v` | `build/fdc_top/final/fdc_top.v` |
| SPEF per corner | `build/fdc_rx/final/fdc_rx_{SS,FF,TT}.spef` | `build/fdc_top/final/fdc_top_{SS,FF,TT}.spef` |
| SDC, func and shift mode | `build/fdc_rx/views/fdc_rx_{func,shift}.sdc` | `build/fdc_top/views/fdc_top_{func,shift}.sdc` |
| DEF | `build/fdc_rx/final/fdc_rx.def` | `build/fdc_top/final/fdc_top.def` |
| Spare and revision cells | `build/fdc_rx/views/fdc_rx_spares.txt` | `build/fdc_top/views/fdc_top_spares.txt` (with the partitions' spares) |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Function, schedule, arithmetic, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | Every port and register, with the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, port and clock-latency budgets, power and scan |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan and the design, and the test or run that covers each |
| [runs/runs.rst](runs/runs.rst) | The table of layout runs, with a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | Tool versions and which tool runs each step |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | The make rules of a functional ECO on a routed database |
| `tb/` | The testbenches of the top and the partition, and the project's own SRAM models |
| `model/` | The bit-exact Python reference model and its self-test |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Floorplan, grid, scan, spares, placement, clock tree, routing, finishing, ECO and view scripts; the partition's 1.1 pins in `flow/pins/` |
| `tools/` | Everything that names a tool: the make include, synthesis script and hooks |
| `checks/`, `tests/checks/` | The project's own checks and their negative tests |
| `signoff/` | Sign-off configurations and locked limits (the pending list is `tb/pending`) |
| `runs/` | Run records and layout pictures |
