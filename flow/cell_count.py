#!/usr/bin/env python3
"""Cell count"""

import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    return Counter(master for master, _ in INSTANCE.findall(text) if master not in keywords)


def summary(netlist, lefs):
    sizes = lef_sizes(lefs)
    masters = netlist_masters(netlist)
    figures = Counter()
    for master, count in masters.items():
        if master not in sizes:
            if VT_SUFFIX.search(master):
                sys.exit(f"cell_count: no LEF size for {master}")
            figures["blocks_count"] += count
            continue
        width, height = sizes[master]
        vt = VT_SUFFIX.search(master)
        kind = ("macros" if not vt else "registers" if re.match(r"(DFF|SDF|DH|DL)", master)
                else "taps" if master.startswith("TAPCELL") else "logic")
        figures[kind + "_count"] += count
        figures[kind + "_area"] += count * width * height
        if vt and kind != "taps":
            figures["vt_" + vt.group(1)] += count
            figures["cells"] += count
    return figures


def main():
    netlist, lefs = sys.argv[1], sys.argv[2:]
    figures = summary(netlist, lefs)
    cells = figures["cells"]
    print(f"netlist {netlist}")
    print(f"{'item':<22}{'count':>10}{'area um2':>12}")
    for kind in ("logic", "registers", "taps", "macros"):
        print(f"{kind:<22}{figures[kind + '_count']:>10}{figures[kind + '_area']:>12.1f}")
    if figures["blocks_count"]:
        print(f"{'blocks without a view':<22}{figures['blocks_count']:>10}")
    print(f"{'standard cells':<22}{cells:>10}{figures['logic_area'] + figures['registers_area']:>12.1f}")
    for vt in ("L", "R", "SL"):
        share = 100.0 * figures["vt_" + vt] / cells if cells else 0.0
        print(f"{vt + 'VT cells':<22}{figures['vt_' + vt]:>10}{share:>11.1f}%")


if __name__ == "__main__":
    main()
