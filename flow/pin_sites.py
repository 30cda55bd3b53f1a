#!/usr/bin/env python3
"""Write a level's signal pin places from a routed DEF, as place_pin commands.

The partition keeps the pins of release 1.1, so that its abstract, which the
top places four times, keeps its pins and pin order: the Tcl that this writes
is committed under flow/pins/ and sourced by global placement in place of the
pin placer. Supply pins are left to the power grid.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        raise SystemExit(f"no PINS section in {args.def_file}")
    lines = [f"# Signal pins of the partition, from {args.source},",
             "# written by flow/pin_sites.py. Each pin keeps its layer, place and size."]
    count = 0
    for entry in re.split(r"\n\s*- ", pins.group(1))[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layer) != 1 or not place or place.group(4) != "N":
            raise SystemExit(f"pin {name}: one rectangle and an N place expected")
        metal, x0, y0, x1, y1 = layer[0][0], *(int(v) for v in layer[0][1:])
        x, y = int(place.group(2)), int(place.group(3))
        centre = ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
        size = ((x1 - x0) / units, (y1 - y0) / units)
        lines.append(f"place_pin -pin_name {{{name.replace(chr(92), '')}}} -layer {metal} "
                     f"-location {{{centre[0]:g} {centre[1]:g}}} -pin_size {{{size[0]:g} {size[1]:g}}}")
        count += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {count} pins")


if __name__ == "__main__":
    sys.exit(main())
