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

## Targets against results

Figures come from the release 1.1 run at commit `351b26e` (see below),
whose routed layouts are byte for byte those of the `--record` sign-off at
`a5b5a6b` that [runs/rx-power.rst](runs/rx-power.rst) records. Paths through the SRAMs,
and the power and IR drop, rest on the SRAMs' typical-only views (derated
by 10%) and are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack at least 0 | fdc_rx +34.0 ps, fdc_top +80.7 ps (its own paths, the partitions by their views), flat +29.6 ps | sign-off slack; flat timing check |
| Hold at FF (and SS) | slack at least 0 | functional mode: fdc_rx +5.7 ps, fdc_top +6.5 ps, flat +5.9 ps (SS: +18.2, +17.6 and +14.7 ps) | sign-off slack; flat timing check |
| AXI4-Lite clock | 531.25 MHz, divided from clk | cfg_clk from the root gate, timed with clk | sign-off sdc and slack |
| Scan shift | 200 MHz | shift mode at FF: hold fdc_rx +5.7 ps, fdc_top +6.5 ps; setup over 2.2 ns | sign-off slack, shift mode; scan shift check |
| Uncertainty | setup 28 ps, hold 8 ps | as limited | sign-off sdc |
| I/O delays | 380, 470 and 940 ps; partition ports 40% of the period | as limited | sign-off sdc |
| Insertion delay | 595 ps (714 ps on cfg_clk) | 417.9 ps on clk, 422.9 ps on cfg_clk (SS) | clock budget check |
| Skew in a partition | 80 ps | 12.0 ps (SS), 10.3 ps (FF) | clock budget check |
| Skew flat | 100 ps | 33.0 ps (SS), 33.3 ps (FF) | flat timing check |
| Partition clock pins | 200 +/- 10 ps | 198.2 to 200.4 ps (SS) | clock budget check |
| Partition SRAM clock pins | not before the partition's earliest flop | 10.3 ps (SS) and 5.9 ps (FF) after it | clock budget check |
| Hold buffers | under 10% of cell area | fdc_rx 2.6%, fdc_top 3.6% | cell mix check |
| SLVT cells | at most 32% | fdc_rx 14.9%, fdc_top 0.3%, whole design 12.3% | cell mix check |
| Partition utilization | 54% | 53.8% placed (54.4% by sign-off's count, routed) | floorplan check; sign-off placement |
| Top channels | at most 12 um | 9.504 to 9.936 um, 3.24 um north and south | floorplan check |
| Top outline | 2:1, long west edge on the transform block; goal at most 82,802 um2 | 203.472 x 406.944 um (82,801.7 um2), 475 pins on the west edge in order | floorplan check; sign-off goals |
| Partition outline | wide ports on the crossbar edge, one abstract; goal at most 15,127 um2 | 87.264 x 173.34 um (15,126.3 um2), 268 of 268 ports on the port edge | floorplan check; sign-off goals |
| Layers | partition M1 to M6, top M1 to M7 | no wire above M6 or M7 | floorplan check; sign-off routing |
| Static IR drop | 3% per rail (1.5% + 1.5%) | fdc_rx 0.44%, fdc_top 1.00% with the partitions' power | sign-off ir |
| Power (workload, TT) | release 1.1 goals: fdc_rx at most 30.0 mW, fdc_top at most 200 mW | fdc_rx 28.9 mW, fdc_top 195.0 mW with the partitions (1.0: 36.6 and 225.9 mW) | sign-off power and goals |
| Throughput | 512 cycles a block | 512 (`FIGURE block_cycles`) | sign-off bench, workload run |
| Size | planned 15,300 cells a partition, 10,200 top | 15,144 and 10,315 synthesized; 17,346 and 15,236 placed cells without taps and fill | sign-off size; cell mix check |

## Release 1.1

Release 1.1 is commit `351b26e`. It recovers the power of the partition's
response SRAM clocks: each response SRAM is clocked through its own clock
gate (RTL `a70d307`), with a clock structure built for the gates and a
post-route stage that trims each gated branch on extracted wires
(`b7ab8d6`). The function, the outlines and every limit of 1.0 are
unchanged. A fresh clone of it, with `build/` an empty link under
`/var/cache`, ran `make signoff SIGNOFF_OPTIONS=--release`: both levels
rebuilt from RTL with every view, each level judged by
`signoff run --release` with the record check comparing against
`runs/signoff.csv`, then `make checks`. Later commits change only
documents and run records.

| Level | Sign-off verdict (release run, `--release`) |
|---|---|
| `fdc_rx` | **SIGNOFF PASS**: 29 checks passed, none open, goals (outline, power 28.9 of 30.0 mW) and record included |
| `fdc_top` | **SIGNOFF PASS**: 30 checks passed, none open, levels, goals (outline, throughput, power 195.0 of 200 mW) and record included |

Every own check of `make checks` passed on the same build (269 items in
ten checks, and the final partition netlist's equivalence with the RTL).
Both levels are signed off. The pending list (`tb/pending`) is empty. The
run took 48 min 14 s. The excerpts of both sign-offs and of the own checks
are in [runs/release-1.1.rst](runs/release-1.1.rst); the record of the
change is [runs/rx-power.rst](runs/rx-power.rst).

Signed off: the RTL (last changed at `a70d307`, which gates the response
SRAM clocks, after `8762ae5`, which gates the store SRAM port clocks), its
testbenches, and both levels from RTL to GDS with the views below.

The sign-off rtl check of `fdc_rx` proves 2,093 of 2,510 registers' next
states against the RTL, and all 34 outputs and 556 SRAM inputs, and notes
that it is not a full proof: 417 of 8,112 compare points (the lanes'
product bits and one accumulator bit in each lane) rest on 64 random runs
of 20,000 cycles. What proves them in full is the project's equivalence
check, which compares the partition's placed netlist (`make
equivalence-rx`, in CI) and its routed final netlist (`make
equivalence-rx-final`, in `make checks`) with the RTL as a whole: all 34
outputs and 556 SRAM pins equal, the RTL starting in whatever state serves,
with registers free (not paired one to one), scan_en held at 0, and a
certificate that its checker accepted. Those registers are covered as far as they act on an output or
an SRAM pin, not one by one. The sign-off equiv check also proves the
final netlist equal to the synthesized one at all 2,510 registers. What
rests on random cycles alone is the register-by-register match of the 417
points between the RTL and the synthesized netlist.

Release 1.0 is commit `778d2df`, signed off by the run recorded in
[runs/release.rst](runs/release.rst). To rebuild it, check that commit out
into a fresh clone and run `make signoff` there, with `build/` empty.

Open:

- Two mutants of the partition's write queue (rtl/fdc_bank.sv lines 29
  and 30) survive the top testbench. Both show only when two words reach
  one bank at consecutive edges, which the top sends only after a
  response-address load. The partition testbench (run `rule_edge`)
  catches both, but an extra testbench does not count at a release, where
  the partition's control mutants stand at 18 of 20 (bar 14). The bank
  property check proves them invisible under the narrower traffic
  ([runs/bank_rule.rst](runs/bank_rule.rst)).
- A word accepted one edge before a core reset, right after a pointer
  load, can be lost when it queues behind another word of the same bank.
  The interface description states this as the one exception to the loss
  rule.
- The scan shift check shows that a capture changes the flops and that
  scan_en keeps its two-cycle rule, but it does not compare the captured
  values with a model.

Closed since 1.0: the response SRAM clocks are gated
([runs/rx-power.rst](runs/rx-power.rst)). The top's IR drop rose from
0.85% to 1.00% although its power fell, inside its 1.5% share: its worst
point is now a short row in the 7.16 um pin channel between store SRAMs 6
and 7, where the rebuilt top's repair placed four buffers at the row's
west end (at 1.0 it was a row end at the die's west edge). Partition hold at FF, listed
as thin at 1.0 (+3.2 ps), is +5.7 ps. The top's detailed route still
clears its last violations with the stage's re-route passes (34
violations on 20 nets after the first pass, none after three more in the
release run); a route that closes that way is the stage working as
written, so it is no longer listed.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs (12 min 32 s, 13 passed, on a clean clone of `d76a929` with an empty HOME) |
| `make views` | Both levels from RTL to GDS with every hand-off view, under `build/` |
| `make signoff` | Every view, then the sign-off command on each level and the project's own checks; `SIGNOFF_OPTIONS=--release` for a release |
| `make checks` | The project's own checks on the built levels |
| `make property-bank` | The response bank's property check (33 s) |
| `make sram-paths-rx` | The partition's worst paths into and out of its SRAMs and their clock gates, and its SRAM clock pins against the flops |
| `make branch-delays-rx BRANCH_DB=... [BRANCH_EXTRACT=1]` | The arrivals along each gated SRAM clock branch on one of the partition's databases |

`make ci` runs the reference model's self-test, the sign-off command's lock,
design, bench, coverage and mutant checks on both levels side by side, the
flow of both levels through placement with its constraint and macro checks,
the equivalence of the partition's placed netlist with the RTL, the sign-off
command's early checks on both placed levels, the floorplan and scan targets,
the four-state reset check, the bank property check and the negative tests
of the project's own checks. It ends with a line `N passed, M failed`.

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
| `tb/` | The testbenches of the top and the partition, and the project's own SRAM models |
| `model/` | The bit-exact Python reference model and its self-test |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Floorplan, grid, scan, placement, clock tree, routing, finishing and view scripts |
| `tools/` | Everything that names a tool: the make include, synthesis script and hooks |
| `checks/`, `tests/checks/` | The project's own checks and their negative tests |
| `signoff/` | Sign-off configurations and locked limits (the pending list is `tb/pending`) |
| `runs/` | Run records and layout pictures |
