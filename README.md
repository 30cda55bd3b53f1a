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

## Release 1.2

Release 1.2 is commit `a8299bd`. It writes every response word that was
accepted before a core reset: release 1.1 lost one word in a single case
(a pointer load at *e0* - 1 that sends the words of *e0* - 2 and *e0* - 1
to one bank, read at *e0* + 1 and *e0* + 3). Each bank queue now takes its
reset from the partition's rw_ready register, one edge later, and the ID
register reads 32'h4644_4302 (1.1 parts read 32'h4644_4301). The change is
a functional ECO on the signed-off 1.1 databases: the frozen RTL,
testbenches, model, constraints and flow of 1.1 are unchanged and still
rebuild those databases, the RTL and test changes are patches in `eco/`
that make applies to a copy, and `make eco` patches both levels' 1.1 final
databases (specification, section Release 1.2 ECO; record
[runs/eco-1.2.rst](runs/eco-1.2.rst)).

A fresh clone of `a8299bd`, with `build/` an empty link to a cache folder,
ran `make signoff SIGNOFF_OPTIONS=--release`: both levels from RTL to GDS,
the ECO of both, every view, `signoff run --release` on all four
configurations with the record check comparing against
`runs/signoff.csv`, then `make checks` on the 1.1 and the ECO'd levels.
The run took 71 min 16 s, every step passing on its first run (record [runs/release-1.2.rst](runs/release-1.2.rst), with the sign-off excerpts). Later commits change only documents and run records.

| Configuration | Sign-off verdict (release run, `--release`) |
|---|---|
| `fdc_rx_eco` (1.2) | **SIGNOFF PASS**: 30 passed, none open; frozen, goals (outline, power 28.9 of 30.0 mW, 31 cells added of at most 200) and record included |
| `fdc_top_eco` (1.2) | **SIGNOFF PASS**: 31 passed, none open; frozen, levels, goals (outline, throughput, power 195.0 of 200 mW, 3 cells added of at most 40) and record included |
| `fdc_rx` (1.1 base) | **SIGNOFF PASS**: 29 passed, none open, record included |
| `fdc_top` (1.1 base) | **SIGNOFF PASS**: 30 passed, none open, record included |

Every own check of `make checks` passed on the same build, on the 1.1
levels and again on the ECO'd ones (the ECO'd partition's final netlist is
equivalent to the patched RTL). Both releases' levels are signed off. The
pending list (`tb/pending`) is empty.

## Targets against results

Figures are those of the ECO'd levels in the release 1.2 run. Paths
through the SRAMs, and the power and IR drop, rest on the SRAMs'
typical-only views (derated by 10%) and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack at least 0 | fdc_rx +34.0 ps, fdc_top +80.7 ps (its own paths, the partitions by their views), flat +29.5 ps | sign-off slack; flat timing check |
| Hold at FF (and SS) | slack at least 0 | functional mode: fdc_rx +5.7 ps, fdc_top +6.5 ps, flat +6.0 ps (SS: +18.1, +17.6 and +14.7 ps) | sign-off slack; flat timing check |
| AXI4-Lite clock | 531.25 MHz, divided from clk | cfg_clk from the root gate, timed with clk | sign-off sdc and slack |
| Scan shift | 200 MHz | shift mode at FF: hold fdc_rx +5.7 ps, fdc_top +6.5 ps; all chains shift | sign-off slack, shift mode; scan shift check |
| Uncertainty | setup 28 ps, hold 8 ps | as limited | sign-off sdc |
| I/O delays | 380, 470 and 940 ps; partition ports 40% of the period | as limited | sign-off sdc |
| Insertion delay | 595 ps (714 ps on cfg_clk) | 417.9 ps on clk, 422.9 ps on cfg_clk (SS) | clock budget check |
| Skew in a partition | 80 ps | 12.0 ps (SS), 10.3 ps (FF) | clock budget check |
| Skew flat | 100 ps | 33.0 ps (SS), 33.4 ps (FF) | flat timing check |
| Partition clock pins | 200 +/- 10 ps | 198.2 to 200.4 ps (SS) | clock budget check |
| Partition SRAM clock pins | not before the partition's earliest flop | 10.4 ps (SS) and 5.9 ps (FF) after it | clock budget check |
| Hold buffers | under 10% of cell area | fdc_rx 2.6%, fdc_top 3.6% | cell mix check |
| SLVT cells | at most 32% | fdc_rx 14.9%, fdc_top 0.3%, whole design 12.3% | cell mix check |
| Partition utilization | 54% | 54.4% by sign-off's count, routed | sign-off placement |
| Top channels | at most 12 um | 9.504 to 9.936 um, 3.24 um north and south | floorplan check |
| Top outline | 2:1, long west edge on the transform block; goal at most 82,802 um2 | 203.472 x 406.944 um (82,801.7 um2), 475 pins on the west edge in order | floorplan check; sign-off goals |
| Partition outline | wide ports on the crossbar edge, one abstract; goal at most 15,127 um2 | 87.264 x 173.34 um (15,126.3 um2), LEF byte for byte that of 1.1 | floorplan check; sign-off goals and frozen |
| Layers | partition M1 to M6, top M1 to M7 | no wire above M6 or M7 | floorplan check; sign-off routing |
| Static IR drop | 3% per rail (1.5% + 1.5%) | fdc_rx 0.44%, fdc_top 1.00% with the partitions' power | sign-off ir |
| Power (workload, TT) | release 1.1 goals: fdc_rx at most 30.0 mW, fdc_top at most 200 mW | fdc_rx 28.9 mW, fdc_top 195.0 mW with the partitions | sign-off power and goals |
| Throughput | 512 cycles a block | 512 (`FIGURE block_cycles`) | sign-off bench, workload run |
| ECO: cells added | fdc_rx at most 200, fdc_top at most 40 | fdc_rx 31, fdc_top 3 | sign-off frozen and goals |
| ECO: cells removed, moved, resized | recorded | fdc_rx 23 removed (the old reset gates, excepted by name), 0 moved, 0 resized; fdc_top 0, 0, 0 | sign-off frozen and goals |
| ECO: nets rerouted | recorded | fdc_rx 116, fdc_top 7 | sign-off frozen and goals |
| ECO: frozen | ports, pins, pin order, outline, placement, clock tree as 1.1 | kept at both levels | sign-off frozen |
| Function | no word accepted before a core reset is lost | reset_load_edge (top) and reset_queue (partition) pass, and fail on the 1.1 RTL | sign-off bench (top), coverage and mutants (the partition's extra testbench); run record eco-1.2 |
| Size | planned 15,300 cells a partition, 10,200 top | 15,314 and 10,206 synthesized from the patched RTL | sign-off size |

Open:

- The partition's write-queue mutant of `rtl/fdc_bank.sv` line 29 (the
  data entry written without a request) survives the top testbench. Only
  the partition testbench (run `rule_edge`) catches it, and an extra
  testbench does not count at a release, where the partition's control
  mutants stand at 19 of 20 (bar 14). The bank property check proves that
  it cannot show under the top's traffic, which sends at most two words to
  a bank in four edges ([runs/bank_rule.rst](runs/bank_rule.rst)). The
  mutant of line 30 is now caught by the top testbench's reset_load_edge
  cases.
- The scan shift check shows that a capture changes the flops and that
  scan_en keeps its two-cycle rule, but it does not compare the captured
  values with a model.
- The top testbench lets a response word accepted at *e0* be either written
  or lost, where the interface description says that it is lost. A design
  that wrote it would pass.
- The partition testbench's reset_queue run does not check the bins due
  during a partition reset; the interface description gives them (none
  from *p0* + 1), and only the top testbench's out beats cover them.

Closed by 1.2: the word lost at a core reset after a pointer load. The
interface description no longer has an exception to the core-reset rule.

## Earlier releases

Release 1.1 is commit `351b26e`, signed off by the run recorded in
[runs/release-1.1.rst](runs/release-1.1.rst), and release 1.0 is commit
`778d2df` ([runs/release.rst](runs/release.rst)). To rebuild either,
check the commit out into a fresh clone and run `make signoff` there, with
`build/` empty. The 1.1 databases are also what this checkout's `make`
builds, and `signoff/fdc_rx.toml` and `signoff/fdc_top.toml` sign them off.

The sign-off rtl check of each partition notes that it is not a full
proof: 417 of 8,112 compare points (the lanes' product bits and one
accumulator bit in each lane) rest on 64 random runs of 20,000 cycles, in
1.1 and in the ECO'd partition alike. The project's equivalence check
compares the partition's placed netlist (`make equivalence-rx`, in CI),
its routed 1.1 netlist (`make
equivalence-rx-final`) and its ECO'd netlist against the patched RTL
(`make equivalence-rx-eco`, both in `make checks`) as a whole: all
outputs and SRAM pins equal with registers free, scan_en held at 0, and a
certificate that its checker accepted. The sign-off equiv check proves
each final netlist equal to its synthesized netlist at every register.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs (16 min 13 s, 16 passed, on a clean clone of `a8299bd` with an empty HOME, beside the release run) |
| `make views` | Both levels from RTL to GDS with every hand-off view, and the ECO of both (`make eco`), under `build/` |
| `make eco` | The 1.2 ECO of both levels on their 1.1 final databases, with every view, under `build/eco/` |
| `make eco-src` | The patched copy of the RTL, testbenches and model under `build/eco/src` |
| `make signoff` | Every view, then the sign-off command on the four configurations (1.1 base and 1.2 ECO) and the project's own checks; `SIGNOFF_OPTIONS=--release` for a release |
| `make checks` | The project's own checks on the 1.1 and the ECO'd levels |
| `make eco-paths` | Setup and hold to each register input that the ECO moves, on the 1.1 and the ECO'd databases |
| `make property-bank` | The response bank's property check (33 s) |
| `make sram-paths-rx` | The partition's worst paths into and out of its SRAMs and their clock gates, and its SRAM clock pins against the flops |
| `make branch-delays-rx BRANCH_DB=... [BRANCH_EXTRACT=1]` | The arrivals along each gated SRAM clock branch on one of the partition's databases |

`make ci` runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutant checks on both levels side by side, the
flow of both levels through placement with its constraint and macro checks,
the equivalence of the partition's placed netlist with the RTL, the sign-off
command's early checks on both placed levels, the floorplan and scan targets,
the four-state reset check, the bank property check and the negative tests
of the project's own checks, then the sign-off command's lock, design and
bench checks of both ECO configurations on the patched copy. It ends with a
line `N passed, M failed`.

The project needs the sign-off command `signoff`, the synthesis, placement
and routing, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys with
SymbiYosys, and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`). `.ci/run` installs the Debian packages that the checks
import (`python3-numpy`, `python3-docutils`, `python3-pytest`). `build/` is
where every result goes; nothing built is committed.

### Hand-off views

`make views` writes them; [doc/integration.rst](doc/integration.rst) says
what each holds and leaves out. The release 1.2 views are those of the
ECO'd levels, under `build/eco/LEVEL/` with the same file names as the 1.1
views below (for example `build/eco/fdc_rx/final/fdc_rx.gds` and
`build/eco/fdc_top/views/fdc_top_SS.lib`). The partition's LEF is the same
for both.

| View | `fdc_rx` | `fdc_top` |
|---|---|---|
| GDS | `build/fdc_rx/final/fdc_rx.gds` | `build/fdc_top/final/fdc_top.gds` |
| LEF | `build/fdc_rx/views/fdc_rx.lef` | `build/fdc_top/views/fdc_top.lef` |
| Liberty SS, FF, TT | `build/fdc_rx/views/fdc_rx_{SS,FF,TT}.lib` | `build/fdc_top/views/fdc_top_{SS,FF,TT}.lib` |
| Netlist | `build/fdc_rx/final/fdc_rx.v` | `build/fdc_top/final/fdc_top.v` |
| SPEF per corner | `build/fdc_rx/final/fdc_rx_{SS,FF,TT}.spef` | `build/fdc_top/final/fdc_top_{SS,FF,TT}.spef` |
| SDC, func and shift mode | `build/fdc_rx/views/fdc_rx_{func,shift}.sdc` | `build/fdc_top/views/fdc_top_{func,shift}.sdc` |
| DEF | `build/fdc_rx/final/fdc_rx.def` | `build/fdc_top/final/fdc_top.def` |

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
| `rtl/` | SystemVerilog, one module per file, as frozen for 1.1 |
| `eco/` | The 1.2 ECO: patches to the RTL, testbenches and model, the patched copy's design descriptions, and its make rules |
| `tb/` | The testbenches of the top and the partition, and the project's own SRAM models |
| `model/` | The bit-exact Python reference model and its self-test |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, finishing, ECO and view scripts |
| `tools/` | Everything that names a tool: the make include, synthesis script and hooks |
| `checks/`, `tests/checks/` | The project's own checks and their negative tests |
| `signoff/` | Sign-off configurations and locked limits (the pending list is `tb/pending`) |
| `runs/` | Run records and layout pictures |
