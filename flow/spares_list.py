#!/usr/bin/env python3
"""Write the hand-off list of spare cells and revision pairs.

For the partition, one line per spare cell from its final DEF. For the top,
the top's own spares and revision cells and, for each placement of the
partition, the partition's spares under their flat names, in the top's frame.
Each line gives the flat name, the master, the group, the kind, the clock net
of a spare flop (the level's net name), and the cell's lower-left corner and
orientation in microns. Written by flow/spares_list.py. With --uses, a last
column tells what each spare does after a metal-only change, or "free".
"""

import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(path):
    """Components and the nets on spare clock pins of a DEF."""
    units, die, components, clocks = 1000, None, {}, {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                die = numbers[:4]
            elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not place or place.group(4) not in ORIENTS:
                    raise SystemExit(f"unread component in {path}: {stripped}")
                components[fields[1]] = (fields[2], int(place.group(2)), int(place.group(3)),
                                         place.group(4), place.group(1))
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                for inst in re.findall(r"\( (spare_\d+_flop_\d+) CLK \)", stripped):
                    clocks[inst] = net
    if die is None:
        raise SystemExit(f"no DIEAREA in {path}")
    return units, die, components, clocks


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def spare_lines(components, clocks, units, prefix="", transform=None, uses=None):
    lines = []
    for name in sorted(components):
        plain = name.replace("\\", "")
        spare = re.match(r"^spare_(\d+)_(\w+)$", plain)
        revision = re.match(r"^u_cfg\.u_revision\.g_bit\[(\d)\]\.u_(high|low)$", plain)
        if not spare and not revision:
            continue
        master, x, y, orient, status = components[name]
        if transform:
            x, y, orient = transform(x, y, master, orient)
        group, kind = (spare.group(1), spare.group(2)) if spare else ("rev" + revision.group(1), revision.group(2))
        clock = clocks.get(name, "-")
        line = f"{prefix}{plain} {master} {group} {kind} {clock} {x / units:.3f} {y / units:.3f} {orient} {status}"
        if uses is not None:
            line += " " + uses.get(prefix + plain, "free")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-def", help="the partition's final DEF, for the top's list")
    parser.add_argument("--partition", default="fdc_rx")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--uses", help="what each spare does after a metal-only change: lines of name and use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    uses = None
    if args.uses:
        uses = {}
        with open(args.uses) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    name, use = line.split(None, 1)
                    uses[name] = use.strip().replace(" ", "_")

    units, die, components, clocks = read_def(args.def_file)
    header = [
        "# Spare cells and revision cells, written by flow/spares_list.py from " + args.def_file,
        "# name master group kind clock_net x_um y_um orient status (lower-left corner, this level's frame)"
        + (" use" if uses is not None else ""),
    ]
    lines = spare_lines(components, clocks, units, uses=uses)
    if args.partition_def:
        sizes = lef_sizes(args.lefs)
        if args.partition not in sizes:
            raise SystemExit(f"no LEF size for {args.partition}")
        part_units, _, part_components, part_clocks = read_def(args.partition_def)
        width, height = (round(v * part_units) for v in sizes[args.partition])
        cell_sizes = sizes
        placements = sorted(n for n, c in components.items() if c[0] == args.partition)
        if not placements:
            raise SystemExit(f"no placement of {args.partition} in {args.def_file}")
        for placement in placements:
            _, px, py, porient, _ = components[placement]
            if porient not in ("N", "FS"):
                raise SystemExit(f"{placement}: orientation {porient} not handled")

            def transform(x, y, master, orient, px=px, py=py, porient=porient):
                if porient == "N":
                    return px + x, py + y, orient
                # FS: mirrored about the x axis, within the partition's outline
                if master not in cell_sizes:
                    raise SystemExit(f"no LEF size for {master}")
                cell_height = round(cell_sizes[master][1] * part_units)
                flipped = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}[orient]
                return px + x, py + height - y - cell_height, flipped

            lines += spare_lines(part_components, part_clocks, part_units, placement.replace("\\", "") + "/",
                                 transform, uses)
        header.append(f"# the partition's spares appear once for each of {', '.join(placements)}")
    if not lines:
        raise SystemExit("no spare cells found")
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"{args.out}: {len(lines)} cells")


if __name__ == "__main__":
    sys.exit(main())
