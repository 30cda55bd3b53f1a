"""Timing sessions for the flat timing and clock checks"""

import concurrent.futures
import hashlib
import os
import subprocess
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SCRIPT = os.path.join(ROOT, "checks", "flat_timing.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(FLOW_HOME, "platforms", "asap7"))
LIB_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")

CORNERS = ("SS", "FF")
PARTITION = "fdc_rx"
PARTITIONS = ("u_rx0", "u_rx1", "u_rx2", "u_rx3")
SRAMS = {"fdc_rx": "fakeram_256x128", "fdc_top": "fakeregfile_128x64"}
# Clock gates are no sinks of the tree
CLOCK_GATE = "ICG"

# Stop a session that hangs
TIME_LIMIT = 1800

# The specification's clk period in ps, which the constraints also take
# when no grade is given
DEFAULT_PERIOD = 941


class SessionError(Exception):
    pass


def cell_libraries(corner):
    """The kit's Liberty files of one corner, in the Makefile's order."""
    files = []
    for vt in ("L", "R", "SL"):
        files += [
            f"asap7sc7p5t_AO_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib",
        ]
    return [os.path.join(LIB_DIR, name) for name in files]


def sram_masters(level):
    return [SRAMS["fdc_rx"]] if level == PARTITION else [SRAMS["fdc_top"], SRAMS["fdc_rx"]]


def sram_libraries(level):
    """Typical-only SRAM views, which serve every corner."""
    return [os.path.join(LIB_DIR, f"{name}.lib") for name in sram_masters(level)]


def path(given, default):
    """A path from the command line, or the default under the project's root."""
    return os.path.abspath(given) if given else os.path.join(ROOT, default)


class Setup:
    """Files of one session, flat (fdc_top) or of the partition alone."""

    def __init__(self, level, out, period, top_netlist=None, top_spef=None, rx_netlist=None, rx_spef=None,
                 top_sdc=None, rx_sdc=None, threads=4):
        self.level = level
        self.out = os.path.join(out, "flat" if level == "fdc_top" else PARTITION)
        self.period = period
        self.threads = threads
        rx_netlist = path(rx_netlist, "build/fdc_rx/final/fdc_rx.v")

        # Read each level's one SPEF at every corner, because the kit has one
        # set of extraction rules and the flow extracts once
        rx_spef = path(rx_spef, "build/fdc_rx/final/fdc_rx.spef")
        rx_sdc = path(rx_sdc, "constraints/fdc_rx.sdc")
        if level == PARTITION:
            self.design = PARTITION
            self.netlists = [rx_netlist]
            self.spef = rx_spef
            self.blocks = []
            self.block_spef = ""
            self.sdc = rx_sdc
            self.extra_sdc = ""
        else:
            self.design = "fdc_top"
            self.netlists = [rx_netlist, path(top_netlist, "build/fdc_top/final/fdc_top.v")]
            self.spef = path(top_spef, "build/fdc_top/final/fdc_top.spef")
            self.blocks = list(PARTITIONS)
            self.block_spef = rx_spef
            self.sdc = path(top_sdc, "constraints/fdc_top.sdc")
            self.extra_sdc = rx_sdc

    def inputs(self, corner):
        files = self.netlists + [self.spef, self.sdc, SCRIPT] + cell_libraries(corner) + sram_libraries(self.level)
        if self.blocks:
            files += [self.block_spef, self.extra_sdc]
        return files

    def folder(self, corner):
        return os.path.join(self.out, corner)


def digest(setup, corner):
    """Hash of every input's content, so that a session is run again only when one changes."""
    total = hashlib.sha256()
    total.update(repr((setup.design, setup.blocks, corner, setup.period)).encode())
    for name in setup.inputs(corner):
        total.update(name.encode())
        with open(name, "rb") as source:
            for chunk in iter(lambda: source.read(1 << 20), b""):
                total.update(chunk)
    return total.hexdigest()


def run_corner(setup, corner):
    """Run the session of one corner, or reuse its results. Returns the folder and a note."""
    missing = [name for name in setup.inputs(corner) if not os.path.exists(name)]
    if missing:
        raise SessionError(f"missing {', '.join(missing)}")
    folder = setup.folder(corner)
    stamp = os.path.join(folder, "inputs.sha")
    key = digest(setup, corner)
    if os.path.exists(stamp) and open(stamp).read().strip() == key:
        return folder, "results reused"

    # Clear the old results first, so that a failed run leaves none behind
    os.makedirs(folder, exist_ok=True)
    for name in ("inputs.sha", "summary.txt", "arrivals.txt", "setup.rpt", "hold.rpt", "skew.rpt"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    env = dict(os.environ, CHECK_OUT=folder, CHECK_LIBS=" ".join(cell_libraries(corner) + sram_libraries(setup.level)),
               CHECK_NETLISTS=" ".join(setup.netlists), CHECK_DESIGN=setup.design, CHECK_SDC=setup.sdc,
               CHECK_EXTRA_SDC=setup.extra_sdc, CHECK_SPEF=setup.spef, CHECK_BLOCKS=" ".join(setup.blocks),
               CHECK_BLOCK_SPEF=setup.block_spef, CHECK_MACROS=" ".join(sram_masters(setup.level)),
               CHECK_PERIOD=f"{setup.period:g}")
    command = ["sta", "-threads", str(setup.threads), "-no_init", "-no_splash", "-exit", SCRIPT]
    log_path = os.path.join(folder, "session.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
        except OSError as error:
            raise SessionError(f"cannot start sta: {error}")
        watchdog = threading.Timer(TIME_LIMIT, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("session: "):
                print(f"  {setup.level} {corner} {line[9:].rstrip()} ({time.time() - start:.0f} s)", flush=True)
        code = process.wait()
        watchdog.cancel()
    if time.time() - start >= TIME_LIMIT:
        raise SessionError(f"{corner} session stopped after {TIME_LIMIT} s, see {log_path}")
    if code != 0:
        raise SessionError(f"{corner} session exited with {code}, see {log_path}")
    for name in ("summary.txt", "arrivals.txt"):
        if not os.path.exists(os.path.join(folder, name)):
            raise SessionError(f"{corner} session wrote no {name}, see {log_path}")
    with open(stamp, "w") as out:
        out.write(key + "\n")
    return folder, f"run in {time.time() - start:.0f} s"


def run_sessions(tasks, jobs):
    """Run (setup, corner) sessions side by side. Returns {(level, corner): folder or SessionError}."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {(setup.level, corner): pool.submit(run_corner, setup, corner) for setup, corner in tasks}
        for key, future in futures.items():
            try:
                folder, note = future.result()
                print(f"  {key[0]} {key[1]} session: {note}", flush=True)
                results[key] = folder
            except (SessionError, OSError) as error:
                results[key] = SessionError(str(error))
    return results


def read_summary(folder):
    """Figures of summary.txt in ps, the clock periods and the unannotated drivers."""
    figures = {"periods": {}}
    with open(os.path.join(folder, "summary.txt")) as summary:
        for line in summary:
            words = line.split()
            if not words:
                continue
            if words[0] == "unannotated":
                figures["unannotated"] = (int(words[1]), words[2:])
            elif words[0] == "period":
                figures["periods"][words[1]] = float(words[2])
            else:
                figures[words[0]] = float(words[1])
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated"):
        if name not in figures:
            raise SessionError(f"{folder}/summary.txt has no {name}")
    return figures


class Sink:
    def __init__(self, clock, pin, cell, early, late):
        self.clock = clock
        self.pin = pin
        self.cell = cell
        self.early = early
        self.late = late
        # Take the arrival midway between early and late, as the port
        # budgets do
        self.arrival = (early + late) / 2

    @property
    def kind(self):
        if self.cell in SRAMS.values():
            return "sram"
        if self.cell.startswith(CLOCK_GATE):
            return "gate"
        return "flop"


def read_arrivals(folder):
    """Clock pins with a rising clock, each once a clock, and the pins that stand for each partition's clk pin.

    A pin that no clock reaches is listed with the clock "unclocked".
    """
    sinks = []
    entries = []
    with open(os.path.join(folder, "arrivals.txt")) as arrivals:
        for number, line in enumerate(arrivals, 1):
            words = line.split()
            if len(words) != 5:
                raise SessionError(f"{folder}/arrivals.txt line {number} is not clock, pin, cell, early, late")
            sink = Sink(words[0], words[1], words[2], float(words[3]), float(words[4]))
            (entries if sink.clock == "entry" else sinks).append(sink)
    if not sinks:
        raise SessionError(f"{folder}/arrivals.txt lists no clock pin")
    return sinks, entries


def spread(sinks):
    """Skew of a set of sinks, with the earliest and the latest."""
    first = min(sinks, key=lambda sink: sink.arrival)
    last = max(sinks, key=lambda sink: sink.arrival)
    return last.arrival - first.arrival, first, last


def partition_of(sink):
    """The partition copy that holds a sink in a flat session, or None for the top."""
    head = sink.pin.split("/", 1)[0]
    return head if head in PARTITIONS and "/" in sink.pin else None


def check_period(tally, item, folder, period):
    """The session's clocks against the grade: clk at the period and cfg_clk, where it exists, at twice it."""
    periods = read_summary(folder)["periods"]
    expected = {"clk": period, "cfg_clk": 2 * period}
    figure = ", ".join(f"{name} {value:g} ps" for name, value in sorted(periods.items())) or "no clock"
    ok = "clk" in periods and all(abs(value - expected[name]) <= 0.01
                                  for name, value in periods.items() if name in expected)
    bound = f"clk {period:g} ps" + (f", cfg_clk {2 * period:g} ps" if "cfg_clk" in periods else "")
    tally.report(ok, item, figure, bound)


class Tally:
    """Item lines and the closing count."""

    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def report(self, ok, item, figure, bound):
        line = f"{'PASS' if ok else 'FAIL'} {item}: {figure} (bound {bound})"
        print(line, flush=True)
        self.lines.append(line)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def positive(text):
    value = float(text)
    if not value > 0:
        raise ValueError(text)
    return value


def add_arguments(parser, level_help):
    parser.add_argument("--level", choices=("fdc_top", PARTITION), default="fdc_top", help=level_help)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--top-dir", help="folder of the top's build, whose final/ gives its netlist and parasitics "
                        "(default build/fdc_top)")
    parser.add_argument("--rx-dir", help=f"folder of the partition's build (default build/{PARTITION})")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--rx-netlist")
    parser.add_argument("--rx-spef")
    parser.add_argument("--top-sdc")
    parser.add_argument("--rx-sdc")
    parser.add_argument("--period", type=positive, default=DEFAULT_PERIOD,
                        help=f"clk period of the grade in ps, which the constraints read (default {DEFAULT_PERIOD})")
    parser.add_argument("--out", help="results folder, which gets flat/ and fdc_rx/ (default build/checks2/clk_PERIOD)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions run side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")


def level_file(folder, name, given):
    """A file given on the command line, or the one in a level's build folder."""
    if given or not folder:
        return given
    return os.path.join(os.path.abspath(folder), "final", name)


def setup_from(args, level):
    out = path(args.out, os.path.join("build", "checks2", f"clk_{args.period:g}"))
    top_netlist = level_file(args.top_dir, "fdc_top.v", args.top_netlist)
    top_spef = level_file(args.top_dir, "fdc_top.spef", args.top_spef)
    rx_netlist = level_file(args.rx_dir, f"{PARTITION}.v", args.rx_netlist)
    rx_spef = level_file(args.rx_dir, f"{PARTITION}.spef", args.rx_spef)
    return Setup(level, out, args.period, top_netlist=top_netlist, top_spef=top_spef, rx_netlist=rx_netlist,
                 rx_spef=rx_spef, top_sdc=args.top_sdc, rx_sdc=args.rx_sdc, threads=args.threads)
