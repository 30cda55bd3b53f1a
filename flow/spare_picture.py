#!/usr/bin/env python3
"""Draw where the spare groups and revision pairs sit over a placed level.

Reads a DEF and the LEFs of its masters and writes a PNG: macros in green,
standard cells in grey, the registers of the logic most likely to change in
blue, spare groups in red and revision pairs in yellow. For the run records.
"""

import argparse
import re
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from spare_sites import KEY_REGISTERS  # noqa: E402

COLOURS = {
    "background": (16, 16, 16),
    "core": (40, 40, 40),
    "macro": (70, 130, 70),
    "cell": (110, 110, 110),
    "key": (60, 140, 255),
    "spare": (255, 40, 40),
    "revision": (255, 230, 0),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    units, die, components = 1000, None, []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    components.append((fields[1].replace("\\", ""), fields[2], int(place.group(2)),
                                       int(place.group(3)), place.group(4)))
    if die is None:
        raise SystemExit(f"no DIEAREA in {path}")
    return units, die, components


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die, in microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    units, die, components = read_def(args.def_file)
    key = re.compile(KEY_REGISTERS[args.level])
    if args.window:
        die = tuple(round(v * units) for v in args.window)
    width = int((die[2] - die[0]) / units * args.scale) + 1
    height = int((die[3] - die[1]) / units * args.scale) + 1
    pixels = bytearray(COLOURS["background"] * (width * height))

    def fill(x0, y0, w, h, colour, grow=0):
        px0 = max(0, int((x0 - die[0]) / units * args.scale) - grow)
        px1 = min(width, int((x0 + w - die[0]) / units * args.scale) + 1 + grow)
        py0 = max(0, int((y0 - die[1]) / units * args.scale) - grow)
        py1 = min(height, int((y0 + h - die[1]) / units * args.scale) + 1 + grow)
        for py in range(py0, py1):
            row = (height - 1 - py) * width
            for px in range(px0, px1):
                pixels[3 * (row + px):3 * (row + px) + 3] = bytes(colour)

    layers = {"macro": [], "cell": [], "key": [], "spare": [], "revision": []}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        w, h = sizes[master]
        w, h = (h, w) if orient in ("E", "W", "FE", "FW") else (w, h)
        if "FILL" in master or "DECAP" in master or "TAP" in master:
            continue
        if h > 0.3:
            kind = "macro"
        elif name.startswith("spare_"):
            kind = "spare"
        elif name.startswith("u_cfg.u_revision."):
            kind = "revision"
        elif key.match(name):
            kind = "key"
        else:
            kind = "cell"
        layers[kind].append((x, y, w * units, h * units))
    for kind in ("macro", "cell", "key", "spare", "revision"):
        for x, y, w, h in layers[kind]:
            fill(x, y, w, h, COLOURS[kind], 1 if kind in ("spare", "revision") else 0)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels, {len(layers['spare'])} spare cells, "
          f"{len(layers['revision'])} revision cells, {len(layers['key'])} key registers")


if __name__ == "__main__":
    sys.exit(main())
