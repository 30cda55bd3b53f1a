#!/usr/bin/env python3
"""Scan shift simulation of a placed level"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import layout  # noqa: E402

THREADS = 4
CELL_MODELS = os.path.join(layout.PLATFORM_DIR, "verilog", "stdcell")
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
VTS = ("L", "R", "SL")
MACRO_MODELS = {
    "fdc_rx": ["tb/macros/fakeram_256x128.v"],
    "fdc_top": ["tb/macros/fakeregfile_128x64.v"],
}
# Interface description, sections Top-level ports and Partition ports
FIRST_CHAIN = {"fdc_rx": 0, "fdc_top": 16}
SCAN_WIDTH = {"fdc_rx": 4, "fdc_top": 20}
PARTITIONS = ("u_rx0", "u_rx1", "u_rx2", "u_rx3")

passed = 0
failed = 0


def report(ok, item, figure):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'} {item}: {figure}", flush=True)
    if ok:
        passed += 1
    else:
        failed += 1


def run(command, log, seconds, env=None):
    """Run a tool into a log, with a time limit; a time-out counts as exit 124."""
    try:
        return subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, text=True,
                              timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return 124


def finish():
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def trace(level, def_file):
    """Length and inversions of every chain, by port bit."""
    masters, _layers = layout.read_lefs(layout.CELL_LEFS + layout.MACRO_LEFS[level])
    design = layout.read_def(def_file)
    netlist = layout.Netlist(design, masters)
    flops = set(layout.scan_flops(design, masters))
    chains = {}
    for chain in range(4):
        bit = FIRST_CHAIN[level] + chain
        start = netlist.net_of.get(("PIN", f"scan_in[{bit}]"))
        if start is None:
            report(False, f"trace of scan_in[{bit}]", "not connected")
            continue
        order, inversions, _end, fault = layout.trace_chain(netlist, start, {("PIN", f"scan_out[{bit}]")}, flops)
        if fault:
            report(False, f"trace of scan_in[{bit}]", fault)
            continue
        chains[bit] = (len(order), inversions)

    # The partitions pass scan_in straight to scan_out in the top's run.
    if level == "fdc_top":
        for index, name in enumerate(PARTITIONS):
            for chain in range(4):
                bit = 4 * index + chain
                into = [steps for instance, pin, steps in netlist.loads(netlist.net_of[("PIN", f"scan_in[{bit}]")])
                        if (instance, pin) == (name, f"scan_in[{chain}]")]
                out = [steps for instance, pin, steps in netlist.loads(netlist.net_of[(name, f"scan_out[{chain}]")])
                       if (instance, pin) == ("PIN", f"scan_out[{bit}]")]
                if len(into) != 1 or len(out) != 1:
                    report(False, f"trace of scan_in[{bit}]", f"does not pass through {name}")
                    continue
                chains[bit] = (0, into[0] + out[0])
    return chains


def sequential_models(path):
    """Plain models of the kit's scan flops, flops and clock gates, for every Vt."""
    names = re.findall(r"^module (\w+)_ASAP7_75t_R\b", open(os.path.join(CELL_MODELS, SEQUENTIAL_FILE)).read(), re.M)
    lines = []
    for vt in VTS:
        for name in names:
            cell = f"{name}_ASAP7_75t_{vt}"
            if name.startswith("SDFH"):
                lines += [f"module {cell} (QN, D, SE, SI, CLK);", "  output reg QN;", "  input D, SE, SI, CLK;",
                          "  always @(posedge CLK) QN <= ~(SE ? SI : D);", "endmodule"]
            elif name.startswith("DFFHQN"):
                lines += [f"module {cell} (QN, D, CLK);", "  output reg QN;", "  input D, CLK;",
                          "  always @(posedge CLK) QN <= ~D;", "endmodule"]
            elif name.startswith("ICG"):
                lines += [f"module {cell} (GCLK, ENA, SE, CLK);", "  output GCLK;", "  input ENA, SE, CLK;",
                          "  reg enable;", "  always_latch if (!CLK) enable = ENA | SE;",
                          "  assign GCLK = CLK & enable;", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def cell_library(folder):
    """The kit's cell models once for every Vt, renamed, with empty physical cells."""
    os.makedirs(folder, exist_ok=True)
    files = []
    for vt in VTS:
        for name in CELL_FILES:
            source = os.path.join(CELL_MODELS, name)
            if vt == "R":
                files.append(source)
                continue
            target = os.path.join(folder, name.replace("RVT", f"{vt}VT"))
            text = open(source).read()
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}(")
            # Rename the tables and their include guards too, or the first
            # copy hides them from the others.
            text = text.replace("altos_", f"altos_{vt}_")
            with open(target, "w") as out:
                out.write(text)
            files.append(target)

    # Replace the kit's sequential cells with plain ones. The simulator
    # evaluates the kit's flop tables out of nonblocking order, so a chain
    # of them shifts through several flops at one edge.
    sequential = os.path.join(folder, "sequential.v")
    sequential_models(sequential)
    files.append(sequential)

    # Give the tap, fill and decoupling cells empty modules
    masters, _layers = layout.read_lefs(layout.CELL_LEFS)
    physical = os.path.join(folder, "physical.v")
    with open(physical, "w") as out:
        for name, master in sorted(masters.items()):
            if all(pin.use in ("POWER", "GROUND") for pin in master.pins.values()):
                out.write(f"module {name};\nendmodule\n")
    files.append(physical)
    return files


def partition_stub(path):
    """fdc_rx with its ports from the abstract and scan_in wired to scan_out."""
    masters, _layers = layout.read_lefs([layout.MACRO_LEFS["fdc_top"][1]])
    ports = {}
    for name, pin in masters["fdc_rx"].pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        width = ports.get(base, (pin.direction, 0))[1]
        ports[base] = (pin.direction, max(width, bit + 1 if bit is not None else 0))
    lines = [f"module fdc_rx ({', '.join(ports)});"]
    for base, (direction, width) in ports.items():
        kind = "output" if direction == "OUTPUT" else "input"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{base};")
    lines += ["  assign scan_out = scan_in;", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("fdc_rx", "fdc_top"))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/5_place.def)")
    parser.add_argument("--netlist", help="netlist to simulate instead of one written from the DEF")
    parser.add_argument("--work", help="folder for the run (default build/checks/scan_LEVEL)")
    parser.add_argument("--scan-en-lead", type=int, default=2,
                        help="clk periods from the last shift edge to the capture edge (default 2)")
    args = parser.parse_args()
    if args.scan_en_lead < 1:
        parser.error("--scan-en-lead must be at least 1")
    def_file = args.def_file or f"build/{args.level}/5_place.def"
    work = os.path.abspath(args.work or f"build/checks/scan_{args.level}")
    os.makedirs(work, exist_ok=True)
    print(f"scan shift of {args.level} from {def_file} in {work}", flush=True)

    # Trace the chains in the DEF
    try:
        chains = trace(args.level, def_file)
    except Exception as error:
        report(False, "trace of the chains", f"{type(error).__name__}: {error}")
        return finish()
    if failed:
        return finish()
    for bit, (length, inversions) in sorted(chains.items()):
        if args.level == "fdc_top" and bit < FIRST_CHAIN["fdc_top"]:
            print(f"scan_in[{bit}]: straight through {PARTITIONS[bit // 4]}, {inversions} inversions", flush=True)
        else:
            print(f"scan_in[{bit}]: {length} flops, {inversions} inversions", flush=True)

    # Write the netlist of the layout
    netlist = args.netlist
    if netlist is None:
        netlist = os.path.join(work, f"{args.level}.v")
        lefs = layout.CELL_LEFS + layout.MACRO_LEFS[args.level]
        env = dict(os.environ, CHECK_LEFS=" ".join(os.path.abspath(lef) for lef in lefs),
                   CHECK_DEF=os.path.abspath(def_file), CHECK_NETLIST=netlist)
        if os.path.exists(netlist):
            os.remove(netlist)
        with open(os.path.join(work, "netlist.log"), "w") as log:
            status = run(["openroad", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit",
                          os.path.join(HERE, "write_netlist.tcl")], log, 600, env)
        if status != 0 or not os.path.exists(netlist):
            report(False, "netlist from the DEF", f"openroad exited {status}, see {work}/netlist.log")
            return finish()
        print(f"wrote {netlist}", flush=True)

    # Build the simulation
    files = cell_library(os.path.join(work, "cells")) + MACRO_MODELS[args.level]
    if args.level == "fdc_top":
        stub = os.path.join(work, "fdc_rx_stub.v")
        partition_stub(stub)
        files.append(stub)
    files += [netlist, os.path.join(HERE, "scan_shift_tb.sv")]
    binary = os.path.join(work, "obj", "scan_shift_tb")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
               "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift_tb",
               f"+define+DUT={args.level}", f"+define+WIDTH={SCAN_WIDTH[args.level]}",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style"] + files
    print(f"building the simulation (log {work}/build.log)", flush=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        status = run(command, log, 1800)
    if status != 0 or not os.path.exists(binary):
        report(False, "simulation build", f"verilator exited {status}, see {work}/build.log")
        return finish()

    # Shift a pattern in, capture once and shift a second pattern out
    # scan_en opens the response SRAM clock gates at every edge, so the
    # macro model is told to allow a clock edge without chip enable.
    plusargs = ["+verilator+rand+reset+2", "+verilator+seed+7", f"+scan_en_lead={args.scan_en_lead}",
                "+fakeram_idle_clock"]
    for bit, (length, inversions) in chains.items():
        plusargs += [f"+length{bit}={length}", f"+invert{bit}={inversions % 2}"]
    with open(os.path.join(work, "run.log"), "w") as log:
        status = run([binary] + plusargs, log, 600)
    output = open(os.path.join(work, "run.log")).read().splitlines()
    done = False
    for line in output:
        match = re.match(r"(PASS|FAIL) (.*?): (.*)", line)
        if match:
            report(match.group(1) == "PASS", match.group(2), match.group(3))
        elif line.startswith("scan shift finished"):
            done = True
        elif line.startswith(("shifting", "capturing")):
            print(line, flush=True)
    chain_results = sum(1 for line in output if re.match(r"(PASS|FAIL) chain ", line))
    capture_results = sum(1 for line in output if re.match(r"(PASS|FAIL) capture ", line))
    captured_chains = sum(1 for length, _inversions in chains.values() if length > 0)
    rule_results = sum(1 for line in output if re.match(r"(PASS|FAIL) scan_en ", line))
    if (status != 0 or not done or chain_results != len(chains) or capture_results != captured_chains
            or rule_results != 1):
        report(False, "simulation run",
               f"exit {status}, {chain_results} of {len(chains)} chains, {capture_results} of {captured_chains} "
               f"captures and {rule_results} of 1 scan_en results reported")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
