# Gyongyos-FDC

Gyongyos-FDC is the frequency-domain link fabric of a networked-radio channel
emulator. It takes the 256-bin overlap-save spectra of eight transmitters from
the adjacent transform block and returns four receiver spectra, each bin a sum
over the eight transmitters of the link's interpolated channel response times
the transmitter's bin shifted by the link's integer bin offset. It is built in
ASAP7 as a top level (`fdc_top`) with 16 two-port store SRAMs, the bin
crossbar, the AXI4-Lite registers and the response router, and one receiver
partition (`fdc_rx`, four lanes and four response SRAMs) placed four times.
One layout serves two speed grades: 1.0625 GHz (941 ps), the specification's
clock, and 1.2 GHz (833 ps). From release 1.6 each link can follow a
continuous frequency shift by its phase correction bit.

![Routed fdc_top](runs/fdc_top_routed.png)

## Release 1.6.1, the latest release

Release 1.6.1 corrects two faults of release 1.6 that show at the top's
ports, and the ID reads 32'h4644_4307:

- Phase correction. Overlap-save keeps the last 128 samples of each
  block, and a shift by *d* bins makes that half start with the factor
  (-1)^*d(m)*, so the phase bit of block *m* is now the parity of the
  offsets of blocks 1 to *m*. Release 1.6 used blocks 0 to *m* - 1, which
  negated a link with *e* = 1 in every block whose offset differed in
  parity from its first block's, a step of pi at each such change of a
  Doppler track. Every block start after block 0 now XORs each phase bit
  with bit 0 of the offset that it loads (specification, section Phase
  correction; interface description, section Phase correction).
- RSP_ADDR load at a core reset. A load made at the first edges of a core
  reset lost its acknowledge to the reset and was made again after it, so
  the pointer kept the written value where the interface description
  (section Response address load) gives 0. The router's acknowledge now
  holds until the cfg side drops its request, as the COMMIT's does.

With constant offsets, or *e* = 0 on every link, every output and every
port edge is that of release 1.6. The documents also state the power-up
sequence as the rule, cfg_phase from the first release of the core reset,
the AXI ready edges, the register bits outside the fields, a refused
RSP_ADDR write, the response source, the partition's beat rule at its
reset and the overlap-save output.

Release 1.6.1 is commit `006c951`: the RTL, flow and layouts of commit
`da8caec`, whose layouts were signed off with `--record`, and a testbench
that the sign-off's simulator builds in far less time, with every run
printing the same lines. A fresh clone of `006c951` ran `make signoff
SIGNOFF_OPTIONS=--release`: **SIGNOFF PASS** for `fdc_rx` and
`fdc_rx_1200` (29 passed each) and for `fdc_top` and `fdc_top_1200` (30
passed each), every record check 15 of 15, and every check of `make
checks` passed, in 95 min 20 s (record [runs/release-1.6.1.rst](runs/release-1.6.1.rst)). The figures in
this README are those of that run and of the recorded build of `da8caec`,
which are the same. Later commits change the CI script, the testbench,
documents and records only (section Since release 1.6.1).

What changed since 1.6:

- RTL: the crossbar's phase bits and a started flag (`fdc_xbar`), the
  router's load acknowledge (`fdc_rsp`), and the revision field 8'h07
  (`fdc_cfg`). No stage is deeper, and no port changes.
- The model takes the new rule, and its self-test judges the kept half of
  each block against a continuous shift (18 tests). The top testbench has
  the runs `reset_load_start` and `phase_track`, each seen to fail on the
  1.6 RTL, and `make bench-negative` runs three new wrong versions of the
  RTL (168 runs as expected; [runs/tb-4307.rst](runs/tb-4307.rst)).
- The partition's netlist, DEF, LEF and Liberty views are byte for byte
  those of 1.6, built again from the same sources. The top is a new
  layout at 833 ps. Two flow changes came from its first two layouts: the
  spare groups' cover rounds move each group once at most, and the top's
  tree aims the partition pins where the clock budget is read
  ([runs/base-4307.rst](runs/base-4307.rst)).
- The top testbench runs each run as a process of its own, started from
  one call site, and keeps its loops. Its C++ in the sign-off's Verilator
  fell from 167.5 MB, nearly all of it in two functions, to 22.9 MB, and
  the sign-off bench of `fdc_top` in CI from 1,642 s to 247 s. `make
  bench-negative` no longer judges a run broken at random: its test for a
  model error ended a pipeline early under `pipefail`, which failed the
  first CI of the 1.6.1 sources ([runs/tb-4307.rst](runs/tb-4307.rst),
  section The first CI of release 1.6.1).

### Since release 1.6.1

The top testbench has the run `last_beat_gaps`, and `make bench-negative`
the wrong store `beat_accepted_without_valid`, which counts a beat at every
edge outside the core reset. That store passed every earlier run. The run
drives idle cycles right before a block's last beat (1 to 4 and 600) and
inside the block, and a core reset whose first edge samples a block's last
beat with a COMMIT pending; it fails on that store and passes on the RTL,
which is unchanged ([runs/tb-beat-rule.rst](runs/tb-beat-rule.rst); design
review row Q3). It follows `cfg_reset` and `withdraw_cfg_reset` in the
sign-off bench.

A fresh clone of that commit, `03287b5`, ran `make signoff` in 42 min 17 s
and exited 0: **SIGNOFF PASS** for `fdc_rx` and `fdc_rx_1200` (29 passed
each) and for `fdc_top` and `fdc_top_1200` (30 passed each), bench 15 of
15, gate simulations 24 of 24 and record 15 of 15 in each, and every check
of `make checks` passed. The slack, power and IR drop of the sign-off
reports, and the skew, insertion delay and spare distances of `make
checks`, equal those in the table below. This run was not made with `--release`, and
release 1.6.1 stays commit `006c951`.

## Targets against results

The figures come from sign-off and `make checks` of the build of
`da8caec` and equal those of the release run of `006c951` and of the
sign-off of `03287b5`, and both grade columns judge the same layout of each level. Paths through the SRAMs, and
the power and IR drop, rest on the SRAMs' typical-only views (derated by
10%) and are estimates. The flat timing and clock budget figures come from
`make checks`, which runs them at each grade.

| Target (specification) | Limit | 1.0625 GHz (941 ps) | 1.2 GHz (833 ps) | Run |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | slack at least 0 | fdc_rx +133.5 ps, top +129.9 ps (its own paths, the partitions by their views), flat +130.7 ps | fdc_rx +25.5 ps, top +21.9 ps, flat +22.7 ps | sign-off slack; flat timing check |
| Hold at FF (and SS) | slack at least 0 | fdc_rx +6.4 ps, top +8.6 ps, flat +6.5 ps (SS flat +19.0 ps) | as at 941 ps | sign-off slack, both modes; flat timing check |
| AXI4-Lite clock | divided from clk | cfg_clk 1,882 ps from the root gate, timed with clk | cfg_clk 1,666 ps | sign-off sdc and slack |
| Scan shift | 200 MHz | shift mode timed at both corners; all 20 chains shift | as at 941 ps | sign-off slack, shift mode; scan shift check |
| Uncertainty | setup 28 ps, hold 8 ps | as limited | as limited | sign-off sdc |
| I/O delays | top 380, 470 and 940 ps; partition ports 40% of the period | as limited, partition 376.4 ps | as limited, partition 333.2 ps | sign-off sdc |
| Insertion delay | 595 ps (714 ps on cfg_clk) | 392.0 ps on clk, 398.4 ps on cfg_clk (SS) | as at 941 ps | clock budget check |
| Skew in a partition | 80 ps | 11.2 ps (SS), 9.3 ps (FF) | as at 941 ps | clock budget check |
| Skew flat | 100 ps | 30.5 ps (SS), 30.1 ps (FF) | as at 941 ps | flat timing and clock budget checks |
| Partition clock pins | 200 +/- 10 ps | 204.3 to 207.9 ps at each partition's root buffer (SS) | as at 941 ps | clock budget check |
| Partition sinks after its clk pin | 180 to 230 ps | 187.6 to 198.8 ps (SS) | as at 941 ps | clock budget check |
| Partition SRAM clock pins | not before the partition's earliest flop | 8.5 ps (SS) and 3.5 ps (FF) after it | as at 941 ps | clock budget check |
| Hold buffers | under 10% of cell area | fdc_rx 2.2%, top 5.4% | as at 941 ps | cell mix check |
| SLVT cells | at most 32% | fdc_rx 7.9%, top 2.3%, whole design 6.8% | as at 941 ps | cell mix check |
| Top channels | at most 12 um | 9.504 and 9.936 um, 3.24 um north and south | as at 941 ps | floorplan check |
| Partition utilization | 54% +/- 2% | 54.5% (cells, taps and SRAMs over the core) | as at 941 ps | floorplan check; sign-off |
| Top outline | 2:1, long west edge on the transform block; goal at most 82,802 um2 | 203.472 x 406.944 um (82,801.7 um2), every wide pin on the west edge in order | as at 941 ps | floorplan check; sign-off goals |
| Partition outline | wide ports on the crossbar edge, one abstract; goal at most 15,127 um2 | 87.264 x 173.34 um (15,126.3 um2), LEF that of 1.5 but for the xb_negate pin's name | as at 941 ps | floorplan check; sign-off goals |
| Layers | partition M1 to M6, top M1 to M7 | no wire above M6 or M7 | as at 941 ps | floorplan check; sign-off routing |
| Static IR drop | 3% per rail (1.5% + 1.5%) | fdc_rx 0.43%, top 0.96% with the partitions' power | fdc_rx 0.49%, top 1.08% | sign-off ir |
| Power (workload, TT) | 941 ps: fdc_rx 30.0 mW, top 200 mW; 833 ps: fdc_rx 33.8 mW, top 225.9 mW | fdc_rx 29.23 mW, top 197.0 mW with the partitions | fdc_rx 32.96 mW, top 222.1 mW | sign-off power and goals |
| Throughput | 512 cycles a block | 512 (`FIGURE block_cycles`) | 512 | sign-off bench, workload run |
| Spare cells | 1.5% to 3% of standard cells, every group complete | fdc_rx 2.23% (24 groups), top 1.96% (21 groups) | as at 941 ps | floorplan and scan check |
| Register to a complete group | at most 30 um (Manhattan) | fdc_rx 22.7 um (mean 7.9), top 26.7 um (mean 9.2); top registers to a spare flop of their clock 27.6 um (clk), 25.1 um (cfg_clk) | as at 941 ps | floorplan and scan check |
| Revision field | on tie pairs; every read arc timed | 8'h07; all 8 read arcs timed on tie-high and tie-low at SS and FF, worst hold +155.0 ps at FF | as at 941 ps | `make revision-timing` |
| Function | the testbench | every run passes at both grades, with the testbench of release 1.6.1 and with that of `03287b5` (`last_beat_gaps` added) | every run passes | sign-off bench and gate simulations of all four configurations |
| Size | planned 15,300 cells a partition, 10,200 top | 15,119 synthesized (partition), 10,717 (top) | same netlists | sign-off size |

Open:

- The queue mutant of `rtl/fdc_bank.sv` line 29 survives the top
  testbench. The bank property check proves that it cannot show under the
  top's traffic ([runs/bank_rule.rst](runs/bank_rule.rst)), and only the
  partition testbench (run `rule_edge`) catches it.
- A response SRAM's chip enable held at 1 between accesses, while its clock
  is gated, shows at no pin, so the sign-off's mutant run sets such mutants
  aside as equivalent. The clock-gate enable itself is checked by the SRAM
  model ([runs/tb-1.6.rst](runs/tb-1.6.rst)).
- The layout tool's own timer, on which the flow repairs, differs from
  sign-off's where a port budget has a reference pin: it reads the AXI
  input paths about 60 ps low (no clock reconvergence credit) and output
  ports low (the top's scan_out[12] at -4.9 ps, which sign-off gives
  +49.8 ps at 833 ps). Both err on the safe side
  ([runs/base-4307.rst](runs/base-4307.rst)).
- The top's clock tree aims the partition pins on placement estimates,
  and the extracted trunk to the partitions has come out 6 ps faster (1.6)
  and 7 ps slower (this layout) than that estimate, so the pins' budget
  rests on that spread (204.3 to 207.9 ps against 200 +/- 10 ps).
- The functional ECO and metal-only ECO flows were not run on the 1.6 or
  1.6.1 base. They stay in the tree, outside the build and CI. Their
  rules, which write one SDC view a mode and grade, came in at commit
  `fa987f8` and are unchanged since. They were run with those rules on a
  build of the release 1.5 sources with a wrong withdraw patch as the
  changed RTL. The metal-only ECO rewired one register input with
  five spares and wrote its four SDC views. The functional ECO wrote its
  eight with an empty patch: its patch finder, which compares the two
  netlists on 4,096 random input values, missed the change, so it can miss
  a real one, and it was not changed.
- No test starts the design from random register values and checks the
  response pointer after the power-up sequence. The four-state check and
  the testbench follow the sequence from unknown values only.
- The scan shift check shows that a capture changes the flops and that
  scan_en keeps its two-cycle rule, but it does not compare the captured
  values with a model.
- The metal-only mode has been run only on the 1.3 top, for release 1.4. A
  metal-only change does not use a group's tie-high cell, since the
  sign-off's frozen check counts a base cell whose output gains its first
  net as an added cell.
- The cell mix check counts every used spare buffer as a hold buffer, since
  the layout cannot tell one used for delay from one used as a driver.

## Earlier releases

Every release is rebuilt from its own commit: clone the repository afresh,
check the commit out, point `build/` at an empty folder and run `make
signoff` there (`SIGNOFF_OPTIONS=--release` repeats the release run).

| Release | Commit | What `make signoff` builds there | Record |
|---|---|---|---|
| 1.6.1 | `006c951` | the partition of 1.6 and the new top, signed off at 941 ps and 833 ps (`fdc_rx`, `fdc_rx_1200`, `fdc_top`, `fdc_top_1200`) | [runs/release-1.6.1.rst](runs/release-1.6.1.rst) |
| 1.6 | `750cf6b` | both levels, signed off at 941 ps and 833 ps (`fdc_rx`, `fdc_rx_1200`, `fdc_top`, `fdc_top_1200`) | [runs/release-1.6.rst](runs/release-1.6.rst) |
| 1.5 | `e227565` | both levels, signed off at 941 ps and 833 ps (`fdc_rx`, `fdc_rx_1200`, `fdc_top`, `fdc_top_1200`) | [runs/release-1.5.rst](runs/release-1.5.rst) |
| 1.4 | `2c18735` | the 1.3 base of both levels, then the 1.4 top by the metal-only ECO, and signs off `fdc_rx`, `fdc_top` and `fdc_top_eco` | [runs/release-1.4.rst](runs/release-1.4.rst) |
| 1.3 | `78f5e12` | both levels | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.2 | `a8299bd` | the 1.1 base of both levels, then the functional ECO of both | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.1 | `351b26e` | both levels | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.0 | `778d2df` | both levels | [runs/release.rst](runs/release.rst) |

Release 1.6 is commit `750cf6b`, which added the phase correction of the
link registers on a new base of both levels (ID 32'h4644_4306), with the
phase rule and the RSP_ADDR load that 1.6.1 corrects (interface
description, section Earlier releases; record
[runs/release-1.6.rst](runs/release-1.6.rst)).

Release 1.5 is commit `e227565`, which added the 1.2 GHz grade to the next
base with the lanes, the AXI register block and the response router
retimed within their stages (record
[runs/release-1.5.rst](runs/release-1.5.rst)).

Release 1.4 is commit `2c18735`, a metal-only change of the 1.3 top that
lets software withdraw a pending COMMIT (ID 32'h4644_4304; record
[runs/release-1.4.rst](runs/release-1.4.rst)). The sources after it held the
next base (ID 32'h4644_4305), signed off at 941 ps at commit `96bca7e`
(record [runs/base-4305.rst](runs/base-4305.rst)) but not released; release
1.5 is built from it.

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
| `make ci` | The test command: what CI runs (20 passed, 0 failed, 10 min 36 s on a clean clone of `03287b5` with an empty HOME, beside a sign-off run) |
| `make views` | Both levels from RTL to GDS, with every hand-off view, the final timing of each mode and corner (`build/LEVEL/final/timing.rpt`) and the spares lists, under `build/` |
| `make signoff` | Every view, then the sign-off command on `fdc_rx`, `fdc_rx_1200`, `fdc_top` and `fdc_top_1200`, and the project's own checks; `SIGNOFF_OPTIONS=--release` for a release |
| `make checks` | The project's own checks on both levels, with the flat timing and clock budget checks at 941 ps and at 833 ps; `TOP_DIR=build/metal/fdc_top` judges the top of a metal-only change with `METAL_RTL` |
| `make eco-metal METAL_BASE=DIR METAL_RTL=DIR [METAL_LEVEL=fdc_top]` | The metal-only ECO of a level on the final database under `DIR` with the changed RTL, with every view, under `build/metal/` |
| `make bench-negative` | The withdraw, phase correction, pointer load, beat rule and workload runs of the top testbench and the partition's negate_slots run, on the sources and on each wrong patch of `eco/negative/` applied to a copy of them |
| `make metal-paths`, `make metal-picture`, `make gds-layers` | After `make eco-metal` with the same variables: setup and hold to each register input that the change rewires, before and after; a picture of the used spares; the GDS layers that differ from the start |
| `make revision-timing [REVISION_LEVEL_DIR=build/metal/fdc_top]` | Every revision bit's read arc timed on tie-high and tie-low, at SS and FF |
| `make path-classes CLASS_LEVEL_DIR=build/LEVEL [CLASS_PERIOD=833] [CLASS_CORNER=SS] [CLASS_MODE=func]` | The classes of path of a routed level by unit and stage, with OpenSTA on OpenROAD's extraction, under `build/path_classes/` |
| `make eco ECO_BASE=DIR ECO_RTL=DIR` | A functional ECO of both levels on the final databases under `DIR` with the changed RTL, with every view, under `build/eco/` |
| `make eco-paths` | Setup and hold to each register input that the ECO moves, before and after |
| `make revision-paths` | The distance from each revision pair to its read gate and the paths through that gate |
| `make pictures` | Pictures of the placed and routed levels and of the spare groups |
| `make property-bank` | The response bank's property checks, under the partition's word rule and under the top's traffic (37 s) |
| `make sram-paths-rx` | The partition's worst paths into and out of its SRAMs and their clock gates, and its SRAM clock pins against the flops |
| `make branch-delays-rx BRANCH_DB=... [BRANCH_EXTRACT=1]` | The arrivals along each gated SRAM clock branch on one of the partition's databases |

`make ci` runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutant checks on both levels side by side and
its lock, design and bench checks of the 1.2 GHz configurations, the
flow of both levels through placement (spares included) at 833 ps with its
constraint and macro checks, the equivalence of the partition's placed
netlist with the RTL, the sign-off command's early checks on both placed
levels in all four configurations, the
floorplan and scan targets with the spare and revision items, the
four-state reset check, the bank property check and the negative tests of
the project's own checks, and the sign-off command's lock, design and bench
checks and the testbench runs on the sources and the wrong patches. It ends with a line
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
what each holds and leaves out, and which SDC view serves which grade.
These are the views of release 1.6.1, whose other views serve both grades. At
commit `2c18735` the 1.4 top's views are under `build/metal/fdc_top/` with
the same names.

| View | `fdc_rx` | `fdc_top` |
|---|---|---|
| GDS | `build/fdc_rx/final/fdc_rx.gds` | `build/fdc_top/final/fdc_top.gds` |
| LEF | `build/fdc_rx/views/fdc_rx.lef` | `build/fdc_top/views/fdc_top.lef` |
| Liberty SS, FF, TT | `build/fdc_rx/views/fdc_rx_{SS,FF,TT}.lib` | `build/fdc_top/views/fdc_top_{SS,FF,TT}.lib` |
| Netlist | `build/fdc_rx/final/fdc_rx.v` | `build/fdc_top/final/fdc_top.v` |
| SPEF per corner | `build/fdc_rx/final/fdc_rx_{SS,FF,TT}.spef` | `build/fdc_top/final/fdc_top_{SS,FF,TT}.spef` |
| SDC, func and shift mode at each grade | `build/fdc_rx/views/fdc_rx_{func,shift}_{941,833}.sdc` | `build/fdc_top/views/fdc_top_{func,shift}_{941,833}.sdc` |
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
| `eco/` | The make rules of a functional ECO and of the metal-only ECO, and the wrong patches of the testbench runs |
| `tb/` | The testbenches of the top and the partition, and the project's own SRAM models |
| `model/` | The bit-exact Python reference model and its self-test |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Floorplan, grid, scan, spares, placement, clock tree, routing, finishing, ECO and view scripts; the partition's 1.1 pins in `flow/pins/` |
| `tools/` | Everything that names a tool: the make include, synthesis script and hooks |
| `checks/`, `tests/checks/` | The project's own checks and their negative tests |
| `signoff/` | Sign-off configurations and locked limits of both grades (the pending list is `tb/pending`) |
| `runs/` | Run records and layout pictures |
