#!/usr/bin/env python3
"""Power by group from a sign-off power report

Reads the per-instance table that the sign-off power check writes
(power/instances.tsv) and sums it by group: SRAM views, registers, clock
gates, clock tree buffers and combinational logic. Several reports give one
column each, so that runs can be set side by side.
"""

import argparse
import csv
import sys

GROUPS = ("SRAM views", "Registers", "Clock gates", "Clock tree buffers", "Combinational logic")


def group(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAM views"
    if cell.startswith(("DFF", "SDF", "DH", "DL")):
        return "Registers"
    if cell.startswith("ICG"):
        return "Clock gates"
    if instance.startswith(("clkbuf", "clock_")):
        return "Clock tree buffers"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    return "Combinational logic"


def read(path):
    sums = {name: [0, 0.0] for name in GROUPS}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            name = group(row["instance"], row["cell"])
            if name is None:
                continue
            sums[name][0] += 1
            sums[name][1] += float(row["total_w"]) * 1e3
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="LABEL=PATH of an instances.tsv")
    args = parser.parse_args()
    columns = []
    for item in args.reports:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"power_groups: give LABEL=PATH, not {item}")
        columns.append((label, read(path)))
    header = "Group".ljust(22) + "".join(f"{label:>22}" for label, _ in columns)
    print(header)
    for name in GROUPS:
        line = name.ljust(22)
        for _, sums in columns:
            count, mw = sums[name]
            line += f"{count:>8} {mw:9.2f} mW "
        print(line)
    line = "Instances, total".ljust(22)
    for _, sums in columns:
        line += f"{sum(c for c, _ in sums.values()):>8} {sum(m for _, m in sums.values()):9.2f} mW "
    print(line)


if __name__ == "__main__":
    main()
