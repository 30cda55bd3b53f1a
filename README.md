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

## Release 1.4

Release 1.4 lets software withdraw a pending COMMIT: a COMMIT write of
2'b10 clears PENDING and answers OKAY if no block start has taken the
staging set, and SLVERR otherwise, so a set committed while no block
arrives can be corrected and committed again without a cfg reset
(interface description, section Withdraw). The ID reads 32'h4644_4304.

It is the first metal-only change on the 1.3 base (specification, section
Release 1.4; record [runs/metal-1.4.rst](runs/metal-1.4.rst)). The 1.4 top
is the routed 1.3 top with 18 spare gates of four groups beside the AXI
register block rewired into the next state of PENDING and of bresp[1], and
three revision bits moved to the other cell of their tie pairs. No cell is
added, removed, resized or moved, the fill, pins, outline, clock tree and
every wire on M5 and above are those of 1.3, and the partition is 1.3's. A
1.4 part needs new masks for M2, M3, M4, V1, V2 and V3 only.

What changed since 1.3:

- The withdraw and the ID, as patches in `eco/` to the RTL, the top
  testbench, its reference package and the model, which make applies to a
  copy under `build/metal/src`. Three new testbench runs cover the withdraw
  at every edge around a block start and through both resets; each fails on
  the 1.3 RTL and on two wrong patches (`make bench-negative`,
  [runs/tb-1.4.rst](runs/tb-1.4.rst)).
- A metal-only ECO mode in the flow (`make eco-metal`, part of `make
  views`), with the level as a variable. It has been run on the top only,
  not on the partition.
- A sign-off configuration of its own for the 1.4 top, `fdc_top_eco`, with
  a frozen table against the 1.3 top's final layout (base layers, ports,
  pins, pin order, outline, clock tree, and layers M5 to M9 and V4 to V8)
  and the goals of no added, removed, resized or moved cell.
- The project's checks judge the levels that ship, fdc_rx and the 1.4 top,
  with the used spares counted per group and over the hierarchy and the
  revision pattern read from the patched RTL, and every revision bit's read
  arc is timed on tie-high and on tie-low
  ([runs/revision-timing.rst](runs/revision-timing.rst)).
- The record [runs/top-slack-1.3.rst](runs/top-slack-1.3.rst) explains why
  the top's sign-off setup slack fell from +80.7 ps at 1.2 to +34.1 ps at
  1.3 while the flow's own report gave +88.9 ps.

Design review items closed by 1.4: T5 (no metal-only mode), T8 (hold with
spare buffers), T10 (untimed revision arcs), T12 (revision value of the
floorplan check), T14 (spares over the hierarchy) and T15 (spare buffers in
the hold figure). The review of 1.4 found W1 to W6; each is fixed or
covered by a named run, and W1 has no test (design review, section Release
1.4 review).

Release 1.4 is commit `2c18735`. A fresh clone of it, with `build/` an
empty link to a cache folder, ran `make signoff SIGNOFF_OPTIONS=--release`
in 32 min 29 s: both 1.3 levels and the 1.4 top with every view, then
**SIGNOFF PASS** for `fdc_rx` (29 passed), `fdc_top`, the 1.3 base (30
passed), and `fdc_top_eco`, the 1.4 top (31 passed, frozen and levels
included), each record check 15 of 15, none open, and every check of `make
checks` passed on the levels that ship (record
[runs/release-1.4.rst](runs/release-1.4.rst), with the sign-off excerpts).
Later commits change only documents and records.

## Targets against results

Figures are those of the release run of `2c18735`. The partition is
the 1.3 layout. Paths through the SRAMs, and the power and IR drop, rest on
the SRAMs' typical-only views (derated by 10%) and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack at least 0 | fdc_rx +24.3 ps, 1.4 top +34.1 ps (its own paths, the partitions by their views), flat +19.7 ps | sign-off slack; flat timing check |
| Hold at FF (and SS) | slack at least 0 | fdc_rx +3.7 ps, 1.4 top +4.9 ps, flat +7.2 ps (SS flat +15.0 ps) | sign-off slack, both modes; flat timing check |
| AXI4-Lite clock | 531.25 MHz, divided from clk | cfg_clk from the root gate, timed with clk | sign-off sdc and slack |
| Scan shift | 200 MHz | shift mode timed at both corners; all chains shift | sign-off slack, shift mode; scan shift check |
| Uncertainty | setup 28 ps, hold 8 ps | as limited | sign-off sdc |
| I/O delays | 380, 470 and 940 ps; partition ports 40% of the period | as limited | sign-off sdc |
| Insertion delay | 595 ps (714 ps on cfg_clk) | 428.1 ps on clk, 436.9 ps on cfg_clk (SS) | clock budget check |
| Skew in a partition | 80 ps | 13.8 ps (SS), 9.6 ps (FF) | clock budget check |
| Skew flat | 100 ps | 37.2 ps (SS), 32.3 ps (FF) | flat timing check |
| Partition clock pins | 200 +/- 10 ps | 195.2 to 195.5 ps (SS) | clock budget check |
| Partition SRAM clock pins | not before the partition's earliest flop | 9.2 ps (SS) and 4.9 ps (FF) after it | clock budget check |
| Hold buffers | under 10% of cell area | fdc_rx 2.3%, 1.4 top 3.5% (no spare buffer used) | cell mix check |
| SLVT cells | at most 32% | fdc_rx 11.5%, 1.4 top 1.1%, whole design 9.7% | cell mix check |
| Top channels | at most 12 um | 9.504 to 9.936 um, 3.24 um north and south | floorplan check |
| Partition utilization | 54% +/- 2% | 54.8% (cells, taps and SRAMs over the core), routed | floorplan check |
| Top outline | 2:1, long west edge on the transform block; goal at most 82,802 um2 | 203.472 x 406.944 um (82,801.7 um2), 475 pins on the west edge in order | floorplan check; sign-off goals |
| Partition outline | wide ports on the crossbar edge, one abstract; goal at most 15,127 um2 | 87.264 x 173.34 um (15,126.3 um2), LEF byte for byte that of 1.1 | floorplan check; sign-off goals |
| Layers | partition M1 to M6, top M1 to M7 | no wire above M6 or M7 | floorplan check; sign-off routing |
| Static IR drop | 3% per rail (1.5% + 1.5%) | fdc_rx 0.35%, 1.4 top 1.00% with the partitions' power | sign-off ir |
| Power (workload, TT) | fdc_rx at most 30.0 mW, top at most 200 mW | fdc_rx 29.0 mW, 1.4 top 195.5 mW with the partitions | sign-off power and goals |
| Throughput | 512 cycles a block | 512 (`FIGURE block_cycles`) | sign-off bench, workload run |
| Metal-only change | no cell added, removed, resized or moved; M5 and above, V4 and above unchanged | 0, 0, 0, 0; 38 nets rerouted (sign-off's count); GDS differs on M2, M3, M4, V1, V2, V3 only | sign-off frozen and goals of `fdc_top_eco`; `make gds-layers` |
| Spare cells | 1.5% to 3% of standard cells, every group complete | fdc_rx 2.16% (24 groups), top 2.17% (21 groups) | floorplan and scan check |
| Register to a complete group | at most 30 um (Manhattan) | fdc_rx 23.6 um (mean 8.4), top 25.5 um (mean 9.2); top registers to a spare flop of their clock 26.0 um (clk), 23.4 um (cfg_clk) | floorplan and scan check |
| Spares used | nearest free spare of the kind, within 30 um | 18 gates in groups 03, 04, 11, 15, 3.1 to 23.0 um; 1,854 of 1,872 spares free | `make eco-metal`; floorplan and scan check |
| Revision field | 8'h04 on tie pairs; every read arc timed | 8'h04; all 8 read arcs timed on tie-high at SS and FF, worst hold +58.3 ps at FF | floorplan and scan check; `make revision-timing` |
| Withdraw | OKAY before *S_m*, SLVERR from *S_m* on, set kept | withdraw_edge, withdraw_core_reset, withdraw_cfg_reset pass; each fails on the 1.3 RTL and two wrong patches | sign-off bench of `fdc_top_eco`; `make bench-negative` |
| Function | every word accepted up to *e0* - 1 - RSP_LOST written; a word at *e0* lost; no bin from *p0* + 1 | reset_load_edge, core_reset, core_reset_late, reset_pulse (top), reset_queue (partition) pass | sign-off bench; partition testbench in coverage and mutants |
| Size | planned 15,300 cells a partition, 10,200 top | 15,314 synthesized (partition), 10,318 (patched top) | sign-off size |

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
- The metal-only mode has not been run on the partition. Its hold mending
  with spare buffers and its tie-off of freed gates ran only on trial
  settings, since the 1.4 change needed neither.
- A metal-only change does not use a group's tie-high cell. The sign-off's
  frozen check counts a base cell whose output gains its first net as an
  added cell: in a probe on the 1.4 top, a net on `spare_00_tiehi`'s output
  alone, with no load and no wire, gave `cells_added=1`, although the
  cell's name, master and place are those of 1.3. The revision cells that
  1.4 connects are not counted so. Nothing fails, since the flow makes a
  constant 1 with a spare inverter on the tie-low net, but the AOI21 and
  NOR2 forms of the spare mix that take the tie-high cell are not
  available to a metal-only change.
- The cell mix check counts every used spare buffer as a hold buffer, since
  the layout cannot tell one used for delay from one used as a driver.
- No run puts a block start between an accepted withdraw and the clearing
  edge of a cfg reset (design review W1); the interface description gives
  the outcome.
- The flow's final stage reads the constraints before extraction, so its
  input-budget reference pin differs from the sign-off's, and the runs
  table's slack of a top layout is its first path group's, not the worst
  of all groups ([runs/top-slack-1.3.rst](runs/top-slack-1.3.rst)). The
  fix has not been made.

## Earlier releases

Release 1.3 is commit `78f5e12` ([runs/release-1.3.rst](runs/release-1.3.rst)),
the base of every layer that 1.4 keeps; `make` on this commit still builds
its databases under `build/fdc_rx/` and `build/fdc_top/`, and `make
checks TOP_DIR=build/fdc_top` judges its top. Release 1.2 is commit
`a8299bd` ([runs/release-1.2.rst](runs/release-1.2.rst)), a functional ECO
on the 1.1 databases; release 1.1 is commit `351b26e`
([runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 is commit
`778d2df` ([runs/release.rst](runs/release.rst)). To rebuild any of them,
clone the repository afresh, check the commit out, point `build/` at an
empty folder and run `make signoff` there (at `a8299bd` it builds the 1.1
base and then the ECO of both levels).

Release 1.3 took the 1.2 patches into the sources and built a new base with
24 groups of 16 spare cells in the partition and 21 at the top, and the
ID's revision byte on tie pairs ([runs/spares-1.3.rst](runs/spares-1.3.rst)).
The ECO flow of 1.2 (`make eco`) starts from a database folder that
`ECO_BASE` names and the changed RTL that `ECO_RTL` names.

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
| `make ci` | The test command: what CI runs (8 min 25 s, 16 passed, 0 failed, on a clean clone of `2c18735` with an empty HOME, beside the release run) |
| `make views` | Both 1.3 levels from RTL to GDS, then the 1.4 top by the metal-only ECO, with every hand-off view and the spares lists, under `build/` |
| `make signoff` | Every view, then the sign-off command on `fdc_rx`, `fdc_top` (1.3) and `fdc_top_eco` (1.4), and the project's own checks; `SIGNOFF_OPTIONS=--release` for a release |
| `make checks` | The project's own checks on the levels that ship, fdc_rx and the 1.4 top; `TOP_DIR=build/fdc_top` judges the 1.3 top |
| `make eco-metal [METAL_LEVEL=fdc_top]` | The metal-only ECO of a level on its final database with the patched copy of the sources, with every view, under `build/metal/` |
| `make bench-negative` | The withdraw runs on the patched RTL, the 1.3 RTL and each wrong patch of `eco/negative/` |
| `make metal-paths` | Setup and hold to each register input that the metal-only change rewires, on the 1.3 and the 1.4 top |
| `make gds-layers` | The GDS layers of the 1.4 top, and of the partition's cell in it, that differ from 1.3 |
| `make revision-timing [REVISION_LEVEL_DIR=build/metal/fdc_top]` | Every revision bit's read arc timed on tie-high and tie-low, at SS and FF |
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
the project's own checks, and the sign-off command's lock, design and bench
checks and the withdraw runs on the patched 1.4 copy. It ends with a line
`N passed, M failed`.

The project needs the sign-off command `signoff`, the synthesis, placement
and routing, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys with
SymbiYosys, and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`). `.ci/run` installs the Debian packages that the checks
import (`python3-numpy`, `python3-docutils`, `python3-pytest`). `build/` is
where every result goes; nothing built is committed.

### Hand-off views

`make views` writes them; [doc/integration.rst](doc/integration.rst) says
what each holds and leaves out. Release 1.4 ships the partition of 1.3 and
the 1.4 top; the 1.3 top's views stay under `build/fdc_top/`.

| View | `fdc_rx` | `fdc_top` (1.4) |
|---|---|---|
| GDS | `build/fdc_rx/final/fdc_rx.gds` | `build/metal/fdc_top/final/fdc_top.gds` |
| LEF | `build/fdc_rx/views/fdc_rx.lef` | `build/metal/fdc_top/views/fdc_top.lef` |
| Liberty SS, FF, TT | `build/fdc_rx/views/fdc_rx_{SS,FF,TT}.lib` | `build/metal/fdc_top/views/fdc_top_{SS,FF,TT}.lib` |
| Netlist | `build/fdc_rx/final/fdc_rx.v` | `build/metal/fdc_top/final/fdc_top.v` |
| SPEF per corner | `build/fdc_rx/final/fdc_rx_{SS,FF,TT}.spef` | `build/metal/fdc_top/final/fdc_top_{SS,FF,TT}.spef` |
| SDC, func and shift mode | `build/fdc_rx/views/fdc_rx_{func,shift}.sdc` | `build/metal/fdc_top/views/fdc_top_{func,shift}.sdc` |
| DEF | `build/fdc_rx/final/fdc_rx.def` | `build/metal/fdc_top/final/fdc_top.def` |
| Spare and revision cells | `build/fdc_rx/views/fdc_rx_spares.txt` | `build/metal/fdc_top/views/fdc_top_spares.txt` (with the partitions' spares and what each used spare now drives) |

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
| `eco/` | The make rules of a functional ECO and of the metal-only ECO, the 1.4 patches, the wrong patches of the withdraw runs, and the 1.4 design file |
| `tb/` | The testbenches of the top and the partition, and the project's own SRAM models |
| `model/` | The bit-exact Python reference model and its self-test |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Floorplan, grid, scan, spares, placement, clock tree, routing, finishing, ECO and view scripts; the partition's 1.1 pins in `flow/pins/` |
| `tools/` | Everything that names a tool: the make include, synthesis script and hooks |
| `checks/`, `tests/checks/` | The project's own checks and their negative tests |
| `signoff/` | Sign-off configurations and locked limits (the pending list is `tb/pending`) |
| `runs/` | Run records and layout pictures |
