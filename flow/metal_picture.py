#!/usr/bin/env python3
"""Used spares picture."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from spare_picture import lef_sizes, read_def, write_png  # noqa: E402

COLOURS = {
    "background": (16, 16, 16),
    "cell": (90, 90, 90),
    "free": (120, 30, 30),
    "joined": (60, 140, 255),
    "register": (255, 230, 0),
    "revision": (255, 140, 0),
    "used": (255, 40, 40),
    "line": (235, 235, 235),
}


# Output pins of the kit's cells
OUTPUTS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}


def read_nets(path):
    """Each net's instance pins, from the DEF's NETS section."""
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = []
                if name is not None and not stripped.startswith("+") and not stripped.startswith("NEW"):
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                        if inst != "PIN" and not re.match(r"-?\d+$", inst):
                            nets[name].append((inst.replace("\\", ""), pin))
                if stripped.endswith(";"):
                    name = None
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--uses", required=True, help="used spares: lines of name and use")
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per micron")
    parser.add_argument("--margin", type=float, default=4.0, help="microns around the drawn cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout and the used spares
    sizes = lef_sizes(args.lefs)
    units, die, components = read_def(args.def_file)
    nets = read_nets(args.def_file)
    used = set()
    with open(args.uses) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#") and line.startswith("spare_"):
                used.add(line.split()[0])
    if not used:
        raise SystemExit(f"no used spare in {args.uses}")
    place = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        w, h = sizes[master]
        w, h = (h, w) if orient in ("E", "W", "FE", "FW") else (w, h)
        place[name] = (x, y, w * units, h * units, master)
    missing = used - set(place)
    if missing:
        raise SystemExit(f"used spares not in the DEF: {' '.join(sorted(missing))}")

    # Find the cells that each used spare joins
    # A spare's input joins the driver of its net, and its output every load.
    joined = {}
    registers = set()
    for net, pins in nets.items():
        for spare, spare_pin in [(inst, pin) for inst, pin in pins if inst in used]:
            drives = spare_pin in OUTPUTS
            for inst, pin in pins:
                if inst == spare or inst not in place or (pin in OUTPUTS) == drives:
                    continue
                joined.setdefault(spare, set()).add(inst)
                if place[inst][4].startswith(("DFF", "SDF")) and pin == "D":
                    registers.add(inst)

    # Frame the window around them
    drawn = set(used) | {inst for cells in joined.values() for inst in cells}
    drawn = {inst for inst in drawn if place[inst][3] < 0.3 * units}
    margin = args.margin * units
    window = (min(place[i][0] for i in drawn) - margin, min(place[i][1] for i in drawn) - margin,
              max(place[i][0] + place[i][2] for i in drawn) + margin,
              max(place[i][1] + place[i][3] for i in drawn) + margin)
    width = int((window[2] - window[0]) / units * args.scale) + 1
    height = int((window[3] - window[1]) / units * args.scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def pixel(x, y):
        return int((x - window[0]) / units * args.scale), int((y - window[1]) / units * args.scale)

    def fill(inst, colour):
        x, y, w, h, _ = place[inst]
        px0, py0 = pixel(x, y)
        px1, py1 = pixel(x + w, y + h)
        for py in range(max(0, py0), min(height, py1 + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, px0), min(width, px1 + 1)):
                pixels[3 * (row + px):3 * (row + px) + 3] = bytes(colour)

    def centre(inst):
        x, y, w, h, _ = place[inst]
        return pixel(x + w / 2, y + h / 2)

    def line(a, b, colour):
        (x0, y0), (x1, y1) = centre(a), centre(b)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            px = x0 + (x1 - x0) * step // steps
            py = y0 + (y1 - y0) * step // steps
            if 0 <= px < width and 0 <= py < height:
                row = (height - 1 - py) * width
                pixels[3 * (row + px):3 * (row + px) + 3] = bytes(colour)

    # Draw the cells, then the lines
    inside = [i for i, (x, y, w, h, m) in place.items()
              if x + w >= window[0] and x <= window[2] and y + h >= window[1] and y <= window[3]
              and h < 0.3 * units and not re.search(r"FILL|DECAP|TAP", m)]
    for inst in inside:
        if inst in used:
            continue
        if inst in registers:
            colour = COLOURS["register"]
        elif inst.startswith("u_cfg.u_revision."):
            colour = COLOURS["revision"]
        elif inst.startswith("spare_"):
            colour = COLOURS["free"]
        elif any(inst in cells for cells in joined.values()):
            colour = COLOURS["joined"]
        else:
            colour = COLOURS["cell"]
        fill(inst, colour)
    for spare in sorted(used):
        fill(spare, COLOURS["used"])
    for spare, cells in sorted(joined.items()):
        for inst in sorted(cells):
            if inst in drawn:
                line(spare, inst, COLOURS["line"])
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels, window {window[0] / units:.2f} {window[1] / units:.2f} "
          f"{window[2] / units:.2f} {window[3] / units:.2f} um, {len(used)} used spares, "
          f"{len(drawn) - len(used)} cells joined, {len(registers)} rewired registers")


if __name__ == "__main__":
    sys.exit(main())
