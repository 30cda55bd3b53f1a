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

## Release 1.4, the latest release

Release 1.4 lets software withdraw a pending COMMIT: a COMMIT write of
2'b10 clears PENDING and answers OKAY if no block start has taken the
staging set, and SLVERR otherwise (interface description, section
Withdraw). Its ID reads 32'h4644_4304. It is a metal-only change of the 1.3
top: 18 spare gates near the AXI register block rewired on M2 to M4, three
revision bits moved to the other cell of their tie pairs, no cell added,
removed, resized or moved, and the partition that of 1.3 (specification,
section Release 1.4; record [runs/metal-1.4.rst](runs/metal-1.4.rst)). A
1.4 part needs new masks for M2, M3, M4, V1, V2 and V3 only.

Release 1.4 is commit `2c18735`. A fresh clone of it, with `build/` an
empty link to a cache folder, ran `make signoff SIGNOFF_OPTIONS=--release`
in 32 min 29 s: **SIGNOFF PASS** for `fdc_rx` (29 passed), `fdc_top`, the
1.3 base (30 passed), and `fdc_top_eco`, the 1.4 top (31 passed, frozen and
levels included), each record check 15 of 15, and every check of `make
checks` passed on the levels that ship (record
[runs/release-1.4.rst](runs/release-1.4.rst)).

## The sources: the next base

The sources after release 1.4 hold its function and build a new base on
every layer, not yet released. The withdraw, its testbench runs and the
model's withdraw are in `rtl/`, `tb/` and `model/`, and the ID reads
32'h4644_4305 (revision field 8'h05 on its tie pairs as built;
specification, section Next base). The partition's sources are those of
1.3, and its rebuilt files are byte for byte 1.3's. The top is built again
from synthesis.

The testbench (`tb/` with its reference package and SRAM models, and
`tb/pending`) is frozen as it stands at commit `abb36f2`, its last change,
until the speed job ends: a test addition waits for the job after it.

A fresh clone of commit `96bca7e`, with `build/` an empty link to a cache
folder, ran `make signoff` in 23 min 9 s: both levels from RTL to GDS with
every view, then **SIGNOFF PASS** for `fdc_rx` (29 passed) and `fdc_top`
(30 passed) at 941 ps, each record check 15 of 15, and every check of
`make checks` passed (record [runs/base-4305.rst](runs/base-4305.rst),
with the figures in the table below). The top has +88.9 ps of setup and
+7.9 ps of hold slack, 195.4 mW and 1.14% IR drop. This is not a release:
its grade and targets come with the speed job. The figures in this README
are those of `96bca7e`; later commits change only documents and records.

Its timing with the clock at 833 ps (cfg_clk 1,666 ps), from a scratch copy
of the constraints with every other value as it stands, is the starting
point of a faster speed grade (`make speed-timing`, record
[runs/base-4305.rst](runs/base-4305.rst)): WNS -88.6 ps in the partition
(lane multiply and accumulate, 24 cells deep), -44.0 ps at the top (AXI
port paths under their 940 ps input budget), -88.6 ps flat, and TNS
-12,961 ps, -917 ps and -52,769 ps. The SRAM reads keep +352.8 ps (store)
and +465.4 ps (response) at 833 ps, with clock-to-output 30% and 46% of
their arrival. No committed constraint or setting changed for it.

What changed since 1.4:

- The 1.4 patches are folded into the sources, and the 1.4 sign-off
  configuration and the patched-copy rules are gone. Release 1.4 is built
  from its commit.
- The metal-only ECO rules stay for the next metal change, with the start
  folder and the changed sources as make variables (`make eco-metal
  METAL_BASE=DIR METAL_RTL=DIR [METAL_LEVEL=fdc_top]`). `make
  bench-negative` runs the withdraw runs on the sources, where they pass,
  and on each wrong patch of `eco/negative/` applied to a copy of them,
  where the runs that the patch names must fail (every run unless the
  make rules list some) and the others pass.
- Two testbench runs. `withdraw_cfg_clear` puts a block start between an
  accepted withdraw and the clearing edge of a cfg reset (design review W1)
  and fails on a wrong patch that only it can show. `load_pair` times a
  response-address load against a read of the bank it fills, for every
  bank, and kills the queue mutant of `rtl/fdc_bank.sv` line 30 that only
  the partition testbench caught. The bank property check proves the line
  29 mutant invisible under the top's traffic (record
  [runs/tb-4305.rst](runs/tb-4305.rst)).
- The flow's final stage reads the constraints on the extracted wires and
  times each mode and corner in a session of its own, and
  `build/LEVEL/final/timing.rpt` gives the worst setup, TNS and hold over
  every path group. On the new top it is within 1 ps of sign-off's setup
  and 0.2 ps of its hold (runs table, from row `base-4305` on).
- Seven flow and RTL files open with a title only.

## Targets against results

The release 1.4 column gives the release run of `2c18735`, whose partition
is the 1.3 layout. The next base column gives the sign-off and checks run of
the sources (record [runs/base-4305.rst](runs/base-4305.rst)), whose
partition is again byte for byte the 1.3 layout. Paths through the SRAMs,
and the power and IR drop, rest on the SRAMs' typical-only views (derated
by 10%) and are estimates.

| Target (specification) | Limit | Release 1.4 | Next base | Run |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack at least 0 | fdc_rx +24.3 ps, top +34.1 ps (its own paths, the partitions by their views), flat +19.7 ps | fdc_rx +24.3 ps, top +88.9 ps, flat +19.7 ps | sign-off slack; flat timing check |
| Hold at FF (and SS) | slack at least 0 | fdc_rx +3.7 ps, top +4.9 ps, flat +7.2 ps (SS flat +15.0 ps) | fdc_rx +3.7 ps, top +7.9 ps, flat +7.2 ps (SS flat +24.2 ps) | sign-off slack, both modes; flat timing check |
| AXI4-Lite clock | 531.25 MHz, divided from clk | cfg_clk from the root gate, timed with clk | as 1.4 | sign-off sdc and slack |
| Scan shift | 200 MHz | shift mode timed at both corners; all chains shift | as 1.4 | sign-off slack, shift mode; scan shift check |
| Uncertainty | setup 28 ps, hold 8 ps | as limited | as limited | sign-off sdc |
| I/O delays | 380, 470 and 940 ps; partition ports 40% of the period | as limited | as limited | sign-off sdc |
| Insertion delay | 595 ps (714 ps on cfg_clk) | 428.1 ps on clk, 436.9 ps on cfg_clk (SS) | 424.6 ps on clk, 417.7 ps on cfg_clk (SS) | clock budget check |
| Skew in a partition | 80 ps | 13.8 ps (SS), 9.6 ps (FF) | 13.8 ps (SS), 9.6 ps (FF) | clock budget check |
| Skew flat | 100 ps | 37.2 ps (SS), 32.3 ps (FF) | 26.9 ps (SS), 38.1 ps (FF) | flat timing check |
| Partition clock pins | 200 +/- 10 ps | 195.2 to 195.5 ps (SS) | 194.0 to 197.3 ps (SS) | clock budget check |
| Partition SRAM clock pins | not before the partition's earliest flop | 9.2 ps (SS) and 4.9 ps (FF) after it | 9.2 ps (SS) and 4.9 ps (FF) after it | clock budget check |
| Hold buffers | under 10% of cell area | fdc_rx 2.3%, top 3.5% (no spare buffer used) | fdc_rx 2.3%, top 4.0% | cell mix check |
| SLVT cells | at most 32% | fdc_rx 11.5%, top 1.1%, whole design 9.7% | fdc_rx 11.5%, top 0.4%, whole design 9.5% | cell mix check |
| Top channels | at most 12 um | 9.504 to 9.936 um, 3.24 um north and south | as 1.4 | floorplan check |
| Partition utilization | 54% +/- 2% | 54.8% (cells, taps and SRAMs over the core), routed | 54.8% | floorplan check |
| Top outline | 2:1, long west edge on the transform block; goal at most 82,802 um2 | 203.472 x 406.944 um (82,801.7 um2), 475 pins on the west edge in order | as 1.4 | floorplan check; sign-off goals |
| Partition outline | wide ports on the crossbar edge, one abstract; goal at most 15,127 um2 | 87.264 x 173.34 um (15,126.3 um2), LEF byte for byte that of 1.1 | as 1.4 | floorplan check; sign-off goals |
| Layers | partition M1 to M6, top M1 to M7 | no wire above M6 or M7 | as 1.4 | floorplan check; sign-off routing |
| Static IR drop | 3% per rail (1.5% + 1.5%) | fdc_rx 0.35%, top 1.00% with the partitions' power | fdc_rx 0.35%, top 1.14% | sign-off ir |
| Power (workload, TT) | fdc_rx at most 30.0 mW, top at most 200 mW | fdc_rx 29.0 mW, top 195.5 mW with the partitions | fdc_rx 29.0 mW, top 195.4 mW | sign-off power and goals |
| Throughput | 512 cycles a block | 512 (`FIGURE block_cycles`) | 512 | sign-off bench, workload run |
| Metal-only change (1.4) | no cell added, removed, resized or moved; M5 and above, V4 and above unchanged | 0, 0, 0, 0; 38 nets rerouted (sign-off's count); GDS differs on M2, M3, M4, V1, V2, V3 only | not a metal-only change | sign-off frozen and goals of `fdc_top_eco` at `2c18735`; `make gds-layers` |
| Spare cells | 1.5% to 3% of standard cells, every group complete | fdc_rx 2.16% (24 groups), top 2.17% (21 groups) | fdc_rx 2.16%, top 2.15% (21 groups) | floorplan and scan check |
| Register to a complete group | at most 30 um (Manhattan) | fdc_rx 23.6 um (mean 8.4), top 25.5 um (mean 9.2); top registers to a spare flop of their clock 26.0 um (clk), 23.4 um (cfg_clk) | fdc_rx as 1.4, top 25.3 um (mean 9.7); to a spare flop 26.5 um (clk), 23.4 um (cfg_clk) | floorplan and scan check |
| Spares used | nearest free spare of the kind, within 30 um | 18 gates in groups 03, 04, 11, 15, 3.1 to 23.0 um; 1,854 of 1,872 spares free | none used | `make eco-metal`; floorplan and scan check |
| Revision field | on tie pairs; every read arc timed | 8'h04; all 8 read arcs timed on tie-high at SS and FF, worst hold +58.3 ps at FF | 8'h05; all 8 read arcs timed on tie-high and tie-low at SS and FF, worst hold +53.8 ps at FF | floorplan and scan check; `make revision-timing` |
| Withdraw | OKAY before *S_m*, SLVERR from *S_m* on, set kept | withdraw_edge, withdraw_core_reset, withdraw_cfg_reset pass; each fails on the 1.3 RTL and two wrong patches | withdraw_edge, withdraw_core_reset, withdraw_cfg_reset and withdraw_cfg_clear pass; each fails on the wrong patches that it must catch (20 of 20 as expected) | sign-off bench; `make bench-negative` |
| Function | every word accepted up to *e0* - 1 - RSP_LOST written; a word at *e0* lost; no bin from *p0* + 1 | reset_load_edge, core_reset, core_reset_late, reset_pulse (top), reset_queue (partition) pass | as 1.4 | sign-off bench; partition testbench in coverage and mutants |
| Size | planned 15,300 cells a partition, 10,200 top | 15,314 synthesized (partition), 10,318 (top) | 15,314 and 10,318 | sign-off size |

Open:

- The queue mutant of `rtl/fdc_bank.sv` line 29 survives the top
  testbench. The bank property check proves that it cannot show under the
  top's traffic, at most two words to one bank in any four edges
  ([runs/bank_rule.rst](runs/bank_rule.rst)). Only the partition testbench
  (run `rule_edge`) catches it, and an extra testbench does not count at a
  release.
- The scan shift check shows that a capture changes the flops and that
  scan_en keeps its two-cycle rule, but it does not compare the captured
  values with a model.
- The metal-only mode has been run only on the 1.3 top, for release 1.4,
  not on the partition and not on the next base. Its hold mending with
  spare buffers and its tie-off of freed gates ran only on trial settings.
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
- The flow's final timing of the partition reads setup 4.9 ps below and
  hold 2.3 ps above the sign-off's; the cause has not been looked into. For
  the top the two agree within 1 ps.
- The 833 ps figures are a measurement of the 941 ps layout at SS in
  functional mode only. Hold, FF and shift mode were not timed at 833 ps,
  the partition's port budget was held at 376.4 ps (40% of 941 ps), and the
  flat session times the partitions without their port budgets.

## Earlier releases

Every release is rebuilt from its own commit: clone the repository afresh,
check the commit out, point `build/` at an empty folder and run `make
signoff` there (`SIGNOFF_OPTIONS=--release` repeats the release run).

| Release | Commit | What `make signoff` builds there | Record |
|---|---|---|---|
| 1.4 | `2c18735` | the 1.3 base of both levels, then the 1.4 top by the metal-only ECO, and signs off `fdc_rx`, `fdc_top` and `fdc_top_eco` | [runs/release-1.4.rst](runs/release-1.4.rst) |
| 1.3 | `78f5e12` | both levels | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.2 | `a8299bd` | the 1.1 base of both levels, then the functional ECO of both | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | `351b26e` | both levels | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | `778d2df` | both levels | [runs/release.rst](runs/release.rst) |

Release 1.3 is the base of every layer that 1.4 keeps. Release 1.2 is commit
`a8299bd`, a functional ECO on the 1.1 databases.

Release 1.3 took the 1.2 patches into the sources and built a new base with
24 groups of 16 spare cells in the partition and 21 at the top, and the
ID's revision byte on tie pairs ([runs/spares-1.3.rst](runs/spares-1.3.rst)).
The ECO flow of 1.2 (`make eco`) starts from a database folder that
`ECO_BASE` names and the changed RTL that `ECO_RTL` names, and the
metal-only flow of 1.4 (`make eco-metal`) from `METAL_BASE` and `METAL_RTL`.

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
| `make ci` | The test command: what CI runs (8 min 24 s, 15 passed, 0 failed, on a clean clone of `96bca7e` with an empty HOME, beside a sign-off run) |
| `make views` | Both levels from RTL to GDS, with every hand-off view, the final timing of each mode and corner (`build/LEVEL/final/timing.rpt`) and the spares lists, under `build/` |
| `make signoff` | Every view, then the sign-off command on `fdc_rx` and `fdc_top`, and the project's own checks; `SIGNOFF_OPTIONS=--release` for a release |
| `make checks` | The project's own checks on both levels, with the flat timing and clock budget checks at 941 ps and at 833 ps; `TOP_DIR=build/metal/fdc_top` judges the top of a metal-only change with `METAL_RTL` |
| `make eco-metal METAL_BASE=DIR METAL_RTL=DIR [METAL_LEVEL=fdc_top]` | The metal-only ECO of a level on the final database under `DIR` with the changed RTL, with every view, under `build/metal/` |
| `make bench-negative` | The withdraw runs on the sources and on each wrong patch of `eco/negative/` applied to a copy of them |
| `make metal-paths`, `make metal-picture`, `make gds-layers` | After `make eco-metal` with the same variables: setup and hold to each register input that the change rewires, before and after; a picture of the used spares; the GDS layers that differ from the start |
| `make revision-timing [REVISION_LEVEL_DIR=build/metal/fdc_top]` | Every revision bit's read arc timed on tie-high and tie-low, at SS and FF |
| `make speed-timing [SPEED_PERIOD=833]` | Both routed levels and the flat design timed at SS in functional mode, with the constraints read at another clk period, under `build/speed/` |
| `make eco ECO_BASE=DIR ECO_RTL=DIR` | A functional ECO of both levels on the final databases under `DIR` with the changed RTL, with every view, under `build/eco/` |
| `make eco-paths` | Setup and hold to each register input that the ECO moves, before and after |
| `make revision-paths` | The distance from each revision pair to its read gate and the paths through that gate |
| `make pictures` | Pictures of the placed and routed levels and of the spare groups |
| `make property-bank` | The response bank's property checks, under the partition's word rule and under the top's traffic (37 s) |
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
checks and the withdraw runs on the sources and the wrong patches. It ends with a line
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
what each holds and leaves out. These are the views of the next base. At
commit `2c18735` the 1.4 top's views are under `build/metal/fdc_top/` with
the same names.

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
| `eco/` | The make rules of a functional ECO and of the metal-only ECO, and the withdraw runs with their wrong patches |
| `tb/` | The testbenches of the top and the partition, and the project's own SRAM models |
| `model/` | The bit-exact Python reference model and its self-test |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Floorplan, grid, scan, spares, placement, clock tree, routing, finishing, ECO and view scripts; the partition's 1.1 pins in `flow/pins/` |
| `tools/` | Everything that names a tool: the make include, synthesis script and hooks |
| `checks/`, `tests/checks/` | The project's own checks and their negative tests |
| `signoff/` | Sign-off configurations and locked limits (the pending list is `tb/pending`) |
| `runs/` | Run records and layout pictures |
