#!/usr/bin/env python3
"""Classes of path on a routed level"""

import argparse
import os
import re
import sys

# Classes of each level, first match wins
# Each class names its unit and stage, and matches the endpoint and, where
# given, the startpoint. The flat netlists keep the RTL's hierarchy in the
# instance names.
SCAN_HOP = re.compile(r"/SI$")
CLASSES = {
    "fdc_rx": [
        ("lane", "selection and difference", r"u_lane\.(difference|current)_(re|im)\b", None),
        ("lane", "interpolation", r"u_lane\.response_(re|im)\b", None),
        ("lane", "sample recoding", r"u_lane\.digits_(re|im)\b", None),
        ("lane", "multiply", r"u_lane\.product_", None),
        ("lane", "accumulate", r"u_lane\.accumulator_(re|im)\b", None),
        ("lane", "weight and group start", r"u_lane\.(weight_q|start_re|start_im)\b", None),
        ("response bank", "queue from the ports", r"u_bank\.", r"^rw_"),
        ("response bank", "SRAM inputs", r"u_bank\.u_sram\.", None),
        ("response bank", "response register", r"u_bank\.response_word\b", None),
        ("response bank", "queue", r"u_bank\.", None),
        ("response bank", "ready", r"^rw_ready\b", None),
        ("lane feed", "port registers", r"^xb_\w+_q\b", None),
        ("lane feed", "delay stages", r"^(samples|weight|current|negate|start|finish)_d\d\b", None),
        ("serializer", "results", r"^(results|pending)\b", None),
        ("serializer", "output ports", r"^bin_(data|valid)\b[^/]*$", None),
        ("clock and reset", "reset pipe", r"^rst_q\d\b", None),
        ("scan", "scan_out ports", r"^scan_out\b[^/]*$", None),
    ],
    "fdc_top": [
        ("store", "SRAM inputs", r"^u_store\..*\.u_(macro|read_gate|write_gate)\b", None),
        ("store", "input and write address", r"^u_store\.", None),
        ("crossbar", "read address", r"^u_xbar\.read_(address|enable)\b", None),
        ("crossbar", "store SRAM reads and half select", r"^u_xbar\.half\b", None),
        ("crossbar", "rotation", r"^u_xbar\.xb_", None),
        ("crossbar", "sequencer and link set", r"^u_xbar\.", None),
        ("crossbar", "partition inputs", r"^u_rx\d/xb_", None),
        ("AXI", "read", r"^u_cfg\.(axi_r|read_)", None),
        ("AXI", "write to the staging set", r"^u_cfg\.staged_", None),
        ("AXI", "write and commit", r"^u_cfg\.", None),
        ("AXI", "ports", r"^axi_\w+\b[^/]*$", None),
        ("response router", "pointer", r"^u_rsp\.(pointer|word_address|load_done)\b", None),
        ("response router", "ready", r"^(u_rsp\.rsp_ready\b|rsp_ready$)", None),
        ("response router", "words", r"^u_rsp\.", None),
        ("response router", "partition inputs", r"^u_rx\d/rw_", None),
        ("output merge", "band registers", r"^u_out\.band_", None),
        ("output merge", "output registers", r"^u_out\.", None),
        ("output merge", "output ports", r"^out_(data|valid)\b[^/]*$", None),
        ("clock and reset", "root and reset pipes", r"^u_clkrst\.", None),
        ("clock and reset", "partition resets", r"^u_rx\d/rst_n$", None),
        ("clock and reset", "cfg_phase port", r"^cfg_phase$", None),
        ("scan", "scan_out ports", r"^scan_out\b[^/]*$", None),
        ("scan", "partition scan_in pins", r"^u_rx\d/scan_in\b", None),
    ],
}
HEADER = ("level", "corner", "mode", "unannotated", "endpoints")
CHECKS = ("setup", "hold")
# Scan shift at 200 MHz, the same at every grade
SHIFT_PERIOD = 5000.0
# Slacks are written to a hundredth of a ps
ROUNDING = 0.006
# A worst slack this large means that nothing was timed
NO_PATHS = 1e29


class Failure(Exception):
    pass


class Path:
    def __init__(self, slack, depth, start, end):
        self.slack = slack
        self.depth = depth
        self.start = start
        self.end = end


def read_report(path):
    """Header figures and the paths of each check, with every line parsed."""
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    figures = {"periods": {}}
    paths = {}
    section = None
    expected = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            where = f"{path} line {number}"
            if section:
                if words == ["end", section]:
                    if len(paths[section]) != expected:
                        raise Failure(f"{where}: {len(paths[section])} paths in section {section}, "
                                      f"{expected} announced")
                    section = None
                    continue
                match = re.fullmatch(r"(-?\d+\.\d+) (\d+) (\S+) (\S+)", line.strip())
                if not match:
                    raise Failure(f"{where}: unparsed path line: {line.strip()!r}")
                paths[section].append(Path(float(match[1]), int(match[2]), match[3], match[4]))
                continue
            if len(words) == 2 and words[0] in HEADER:
                figures[words[0]] = words[1]
            elif len(words) == 3 and words[0] == "period":
                figures["periods"][words[1]] = float(words[2])
            elif len(words) == 3 and words[0] in ("worst", "failing") and words[1] in CHECKS:
                figures[f"{words[0]} {words[1]}"] = float(words[2])
            elif len(words) == 3 and words[0] == "section" and words[1] in CHECKS and words[2].isdigit():
                section = words[1]
                if section in paths:
                    raise Failure(f"{where}: section {section} comes twice")
                paths[section] = []
                expected = int(words[2])
            else:
                raise Failure(f"{where}: unparsed line: {line.strip()!r}")
    if section:
        raise Failure(f"{path}: section {section} has no end line")
    for name in HEADER + tuple(f"{kind} {check}" for check in CHECKS for kind in ("worst", "failing")):
        if name not in figures:
            raise Failure(f"{path} has no {name} line")
    for check in CHECKS:
        if check not in paths:
            raise Failure(f"{path} has no {check} section")
    if not figures["periods"]:
        raise Failure(f"{path} has no clock period")
    return figures, paths


def check_report(figures, paths, period, level):
    """The session against the grade and its own totals."""
    if level and figures["level"] != level:
        raise Failure(f"the session timed {figures['level']}, not {level}")
    if figures["level"] not in CLASSES:
        raise Failure(f"no classes for level {figures['level']}")
    expected = {"clk": period, "cfg_clk": 2 * period} if figures["mode"] == "func" else {"clk": SHIFT_PERIOD}
    if "clk" not in figures["periods"]:
        raise Failure("the session has no clock clk")
    for name, value in figures["periods"].items():
        if name in expected and abs(value - expected[name]) > 0.01:
            raise Failure(f"{name} was timed at {value:g} ps, not {expected[name]:g} ps")
    if figures["unannotated"] != "0":
        raise Failure(f"{figures['unannotated']} loaded drivers have no parasitics")

    # Compare the paths with the session's own worst slack and failing count
    for check in CHECKS:
        worst = figures[f"worst {check}"]
        slacks = worst_by_endpoint(paths[check])
        if abs(worst) >= NO_PATHS or not slacks:
            raise Failure(f"no {check} path timed")
        if abs(min(slacks.values()) - worst) > ROUNDING:
            raise Failure(f"worst {check} path {min(slacks.values()):.2f} ps, session worst {worst:.2f} ps")
        failing = sum(1 for slack in slacks.values() if slack < 0)
        if failing != figures[f"failing {check}"]:
            raise Failure(f"{failing} failing {check} endpoints listed, session counts "
                          f"{figures[f'failing {check}']:.0f}")


def worst_by_endpoint(paths):
    slacks = {}
    for path in paths:
        slacks[path.end] = min(path.slack, slacks.get(path.end, path.slack))
    return slacks


def class_of(path, level):
    """Unit and stage of a path, by its endpoint and startpoint."""
    if SCAN_HOP.search(path.end):
        return "scan", "scan inputs of the flops"
    for unit, stage, end, start in CLASSES[level]:
        if re.search(end, path.end) and (start is None or re.search(start, path.start)):
            return unit, stage
    return "other", "other"


def classify(paths, level):
    """Worst path of each endpoint, grouped by class in the table's order."""
    classes = {(unit, stage): {} for unit, stage, _end, _start in CLASSES[level]}
    classes[("scan", "scan inputs of the flops")] = {}
    for path in paths:
        members = classes.setdefault(class_of(path, level), {})
        if path.end not in members or path.slack < members[path.end].slack:
            members[path.end] = path
    return {key: sorted(members.values(), key=lambda path: path.slack) for key, members in classes.items()}


def ps(value):
    return f"{value:+.1f} ps"


def table(figures, paths, source):
    level = figures["level"]
    setup = classify(paths["setup"], level)
    hold = classify(paths["hold"], level)
    clocks = ", ".join(f"{name} {value:g} ps" for name, value in sorted(figures["periods"].items()))
    lines = [f"Classes of path of {level}, {figures['mode']} mode at {figures['corner']}, {clocks}", "",
             f"Session report: {source}", "",
             "Each endpoint counts once, at its worst path. Depth counts the cells between the launching",
             "and the capturing register, port or SRAM pin on the worst setup path of the class.", ""]
    rows = [("Unit", "Stage", "Endpoints", "Setup", "Failing", "Depth", "Hold", "Failing")]
    worst_paths = []
    for key in list(dict.fromkeys(list(setup) + list(hold))):
        late = setup.get(key, [])
        early = hold.get(key, [])
        if not late and not early:
            continue
        count = len({path.end for path in late + early})
        rows.append((key[0], key[1], str(count),
                     ps(late[0].slack) if late else "-", str(sum(1 for path in late if path.slack < 0)),
                     str(late[0].depth) if late else "-",
                     ps(early[0].slack) if early else "-", str(sum(1 for path in early if path.slack < 0))))
        if late:
            worst_paths.append(f"- {key[0]}, {key[1]}: {late[0].start} to {late[0].end}")
    lines += rst_table(rows)
    lines += ["", "Worst setup path of each class:", ""] + worst_paths
    others = sorted({path.end for path in paths["setup"] + paths["hold"] if class_of(path, level) == ("other", "other")})
    if others:
        lines += ["", f"{len(others)} endpoints are in no class, first {', '.join(others[:5])}"]
    lines += ["", f"Totals: {figures['endpoints']} endpoints, worst setup {ps(figures['worst setup'])} "
              f"({figures['failing setup']:.0f} failing), worst hold {ps(figures['worst hold'])} "
              f"({figures['failing hold']:.0f} failing)"]
    return lines


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report of the timing session")
    parser.add_argument("--period", type=float, required=True, help="clk period of the grade, in ps")
    parser.add_argument("--level", choices=sorted(CLASSES), help="level that the session must have timed")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    print(f"reading {args.report}", flush=True)
    try:
        figures, paths = read_report(args.report)
        check_report(figures, paths, args.period, args.level)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL path classes: {error}", flush=True)
        return 1
    text = "\n".join(table(figures, paths, os.path.abspath(args.report))) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"table written to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
