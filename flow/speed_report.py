#!/usr/bin/env python3
"""Timing at a faster clock"""

import argparse
import json
import os
import re
import sys

SRAMS = {"fakeregfile_128x64": "store SRAM", "fakeram_256x128": "response SRAM"}
PARTITIONS = re.compile(r"^u_rx\d/")
VIEWS = {"fdc_rx": "the partition alone", "fdc_top": "the top with the partitions' views", "flat": "both levels flat"}

# Units by instance name, first match wins
TOP_UNITS = [
    (r"^u_store\.", "store"),
    (r"^u_xbar\.", "crossbar"),
    (r"^u_rsp\.", "response"),
    (r"^u_cfg\.", "AXI"),
    (r"^u_out\.", "output merge"),
    (r"^u_clkrst\.", "clock and reset"),
]
PARTITION_UNITS = [
    (r"^g_lane\[\d+\]\.u_bank\.", "response bank"),
    (r"^g_lane\[\d+\]\.u_lane\.", "lane"),
    (r"^xb_\w+_q\b", "crossbar"),
    (r"^(samples|weight|complement|current|odd|start|finish)_d\d", "lane feed"),
    (r"^(results|pending)\b", "serializer"),
    (r"^rw_ready\b", "response"),
    (r"^rst_q3\b", "clock and reset"),
]
PARTITION_PINS = [(r"^xb_", "crossbar"), (r"^rw_", "response"), (r"^bin_", "serializer")]

# Groups by the units at both ends, first match wins
GROUPS = [
    ("port paths", lambda start, end: "port" in (start, end)),
    ("store SRAM reads", lambda start, end: start == "store SRAM"),
    ("AXI", lambda start, end: "AXI" in (start, end)),
    ("lane multiply and accumulate", lambda start, end: {start, end} & {"lane", "lane feed"}),
    ("response path", lambda start, end: {start, end} & {"response", "response bank", "response SRAM"}),
    ("crossbar", lambda start, end: "crossbar" in (start, end)),
]
UNCLASSIFIED = "unclassified"
SCAN = "scan hops"


class Failure(Exception):
    pass


# Paths

def unit(point, view):
    """The unit that a path point lies in, from its instance name."""
    instance = point.get("instance", "")
    cell = point.get("cell", "")
    if not instance:
        return "port"
    if cell in SRAMS:
        return SRAMS[cell]
    if instance.startswith("spare_") or "/spare_" in instance:
        return "spare"
    if view == "fdc_rx" or PARTITIONS.match(instance):
        table = PARTITION_UNITS
        instance = PARTITIONS.sub("", instance)
    elif cell == "fdc_rx":
        table = PARTITION_PINS
        instance = point["pin"].split("/", 1)[1]
    else:
        table = TOP_UNITS
    for pattern, name in table:
        if re.match(pattern, instance):
            return name
    return "other"


def group_of(start, end):
    for name, rule in GROUPS:
        if rule(start, end):
            return name
    return UNCLASSIFIED


class Path:
    def __init__(self, check, view):
        data = check["source_path"]
        clock = check.get("source_clock_path") or []
        if not data:
            raise Failure("a path without points")
        self.slack = check["slack"] * 1e12
        self.arrival = check["data_arrival_time"] * 1e12
        self.startpoint = check["startpoint"]
        self.endpoint = check["endpoint"]
        self.start_unit = unit(data[0], view)
        self.end_unit = unit(data[-1], view)
        self.group = SCAN if self.endpoint.endswith("/SI") else group_of(self.start_unit, self.end_unit)

        # Count the cells between the launching and the capturing one
        inner = [point["instance"] for point in data]
        ends = {inner[0], inner[-1], ""}
        self.depth = len({name for name in inner if name not in ends})

        # Take the SRAM's clock to output from its clock pin
        self.launch = clock[-1]["arrival"] * 1e12 if clock and self.start_unit != "port" else None
        self.sram_delay = None
        if data[0].get("cell") in SRAMS and self.launch is not None:
            self.sram_delay = data[0]["arrival"] * 1e12 - self.launch

    @property
    def share(self):
        if self.sram_delay is None or self.arrival <= 0:
            return None
        return self.sram_delay / self.arrival


def read_view(folder, view, period):
    """Figures and the worst paths of one session."""
    log = os.path.join(folder, "session.log")
    if not os.path.exists(os.path.join(folder, "done")):
        raise Failure(f"the session did not finish, see {log}")
    figures = {"periods": {}}
    with open(os.path.join(folder, "summary.txt")) as summary:
        for line in summary:
            words = line.split()
            if len(words) == 3 and words[0] == "period":
                figures["periods"][words[1]] = float(words[2])
            elif len(words) == 2:
                figures[words[0]] = float(words[1])
    for name in ("setup_wns", "setup_tns", "failing_endpoints", "unannotated"):
        if name not in figures:
            raise Failure(f"{folder}/summary.txt has no {name}")
    if figures["unannotated"]:
        raise Failure(f"{figures['unannotated']:.0f} loaded drivers have no parasitics, see {folder}/unannotated.txt")

    # Check that the period reached the session
    expected = {"clk": period, "cfg_clk": 2 * period}
    if "clk" not in figures["periods"]:
        raise Failure(f"the session has no clock clk, see {log}")
    for name, value in figures["periods"].items():
        if name in expected and abs(value - expected[name]) > 0.01:
            raise Failure(f"{name} was timed at {value:g} ps, not {expected[name]:g} ps")

    for name, files in (("endpoints", ["endpoints"]), ("pool", ["pool", "srams"])):
        checks = []
        for file in files:
            with open(os.path.join(folder, f"{file}.json")) as source:
                found = json.load(source).get("checks", [])
            if not found:
                raise Failure(f"{folder}/{file}.json lists no path")
            checks += found
        paths = sorted((Path(check, view) for check in checks), key=lambda path: path.slack)
        figures[name] = paths
    return figures


# Summary report

def ps(value):
    return f"{value:.1f}"


def section(figures, count, pool):
    lines = []
    periods = ", ".join(f"{name} {value:g} ps" for name, value in sorted(figures["periods"].items()))
    lines.append(f"Clocks: {periods}")
    lines.append(f"Setup WNS {ps(figures['setup_wns'])} ps, TNS {ps(figures['setup_tns'])} ps, "
                 f"{figures['failing_endpoints']:.0f} failing endpoints")
    lines.append("")

    paths = figures["endpoints"][:count]
    lines.append(f"The {len(paths)} worst endpoints")
    lines.append(f"{'Slack':>8}  {'Group':28}  {'Start unit':15}  {'End unit':15}  Startpoint -> endpoint")
    for path in paths:
        lines.append(f"{ps(path.slack):>8}  {path.group:28}  {path.start_unit:15}  {path.end_unit:15}  "
                     f"{path.startpoint} -> {path.endpoint}")
    lines.append("")

    lines.append("Worst path of each group among them")
    lines += group_table(paths)
    lines.append("")
    lines.append(f"Worst path of each group among the {pool} worst endpoints of each path group and the")
    lines.append(f"{pool} worst paths from SRAM outputs")
    lines += group_table(figures["pool"])
    return lines


def group_table(paths):
    lines = []
    lines.append(f"{'Group':28}  {'Ends':>4}  {'Slack':>8}  {'Depth':>5}  {'Launch':>7}  {'SRAM CK->Q':>10}  "
                 f"{'Arrival':>8}  {'Share':>6}  Startpoint -> endpoint")
    names = [name for name, _rule in GROUPS] + [SCAN, UNCLASSIFIED]
    for name in names:
        members = [path for path in paths if path.group == name]
        if not members:
            lines.append(f"{name:28}  {0:4}")
            continue
        worst = members[0]
        launch = "-" if worst.launch is None else ps(worst.launch)
        sram = "-" if worst.sram_delay is None else ps(worst.sram_delay)
        share = "-" if worst.share is None else f"{100 * worst.share:.0f}%"
        lines.append(f"{name:28}  {len(members):4}  {ps(worst.slack):>8}  {worst.depth:5}  {launch:>7}  {sram:>10}  "
                     f"{ps(worst.arrival):>8}  {share:>6}  {worst.startpoint} -> {worst.endpoint}")
    return lines


def report(args):
    count = args.endpoints
    lines = [f"Setup at SS in functional mode with clk at {args.period:g} ps", "",
             f"Levels: {os.path.abspath(args.levels)}",
             f"Constraints: {os.path.abspath(args.constraints)}, read with CLK_PERIOD {args.period:g}", "",
             f"Sessions: {os.path.abspath(args.out)}/VIEW, with the full paths in setup.rpt", "",
             "Depth counts the cells between the launching and the capturing cell. Launch is the clock arrival",
             "at the launching pin. Share is the SRAM's clock to output over the path's data arrival, where an",
             "SRAM launches the path.", ""]
    totals = []
    status = 0
    for view in args.views:
        folder = os.path.join(args.out, view)
        print(f"reading {folder}", flush=True)
        lines.append(f"== {view}: {VIEWS.get(view, view)}")
        try:
            figures = read_view(folder, view, args.period)
        except (Failure, OSError, ValueError, KeyError) as error:
            lines.append(f"MISSING: {error}")
            lines.append("")
            totals.append(f"{view:8} {'missing':>10}")
            status = 1
            continue
        lines += section(figures, count, args.pool)
        lines.append("")
        totals.append(f"{view:8} {ps(figures['setup_wns']):>10} {ps(figures['setup_tns']):>12} "
                      f"{figures['failing_endpoints']:>8.0f}")

    lines.append("== Summary")
    lines.append(f"{'View':8} {'WNS (ps)':>10} {'TNS (ps)':>12} {'Failing':>8}")
    lines += totals
    text = "\n".join(lines) + "\n"
    path = os.path.join(args.out, "speed_timing.rpt")
    with open(path, "w") as out:
        out.write(text)
    print(text, end="")
    print(f"{'FAIL' if status else 'done'}: {path}", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="clk period of the sessions, in ps")
    parser.add_argument("--levels", required=True, help="folder of the routed levels")
    parser.add_argument("--constraints", required=True, help="folder of the constraints that the sessions read")
    parser.add_argument("--out", required=True, help="folder of the sessions, which gets the summary")
    parser.add_argument("--endpoints", type=int, default=20)
    parser.add_argument("--pool", type=int, default=1000)
    parser.add_argument("views", nargs="+")
    return report(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
