#!/usr/bin/env python3
"""Top pins on the west edge"""

import argparse
import re

LAYER = "M4"
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
TRACKS_PER_PIN = 2
PIN_DEPTH = 0.240
PIN_WIDTH = 0.024


def read_order(path):
    """Rows of order, port, direction, width and group; the group may hold commas."""
    rows = []
    with open(path) as table:
        next(table)
        for line in table:
            if line.strip():
                order, port, direction, width, _group = line.rstrip("\n").split(",", 4)
                rows.append((int(order), port, direction, int(width)))
    return [row[1:] for row in sorted(rows)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("order", help="pin order table, south to north")
    parser.add_argument("outline", help="the top's outline.tcl, which gives the band")
    parser.add_argument("out")
    args = parser.parse_args()

    band = re.search(r"set band \{(\S+) (\S+) (\S+) (\S+)\}", open(args.outline).read())
    low, high = float(band.group(2)), float(band.group(4))

    # Bits go north in rising order, ports in the table's order.
    pins = []
    for port, _direction, width in read_order(args.order):
        pins += [f"{port}[{bit}]" if width > 1 else port for bit in range(width)]
    span = len(pins) * TRACKS_PER_PIN * TRACK_PITCH
    if span > high - low:
        raise SystemExit(f"pins: {len(pins)} pins need {span:.1f} um, the band has {high - low:.1f}")
    first = round((low + high - span) / 2 / TRACK_PITCH) * TRACK_PITCH + TRACK_OFFSET

    with open(args.out, "w") as out:
        for index, pin in enumerate(pins):
            y = first + index * TRACKS_PER_PIN * TRACK_PITCH
            out.write(f"place_pin -pin_name {{{pin}}} -layer {LAYER} -location {{{PIN_DEPTH / 2} {y:.3f}}} "
                      f"-pin_size {{{PIN_DEPTH} {PIN_WIDTH}}} -force_to_die_boundary -placed_status\n")
    print(f"pins: {len(pins)} on the west edge from y {first:.3f} to {first + span:.3f} um")


if __name__ == "__main__":
    main()
