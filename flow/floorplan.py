#!/usr/bin/env python3
"""Outlines of the partition and the top"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from cell_count import lef_sizes, summary  # noqa: E402

UTILIZATION = 0.54
# Placed cell area, taps included, over synthesized cell area, as measured
# on the placed partition
GROWTH = 1.17
BAND = 50.0
SRAM_GAP_MIN = 4.32
RX_SRAM = (16.72, 84.0)
TOP_SRAM = (8.36, 33.6)
SIDE_CHANNEL = 6.048
# West part of the band, kept free of SRAMs for the port registers
PORT_AREA = 16.0
END_CHANNEL = 3.24
GRID_X = 0.432
GRID_Y = 2.16


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def partition(area):
    """Width P and height Q such that the top, 2P + 18 by 2Q + B + 6, is 2:1 at band B."""
    # Solve P (2P + 6S - 2E - B) / 2 = area, which is Q = 2P + 3S - E - B/2.
    offset = 3 * SIDE_CHANNEL - END_CHANNEL - BAND / 2
    width = (-offset + math.sqrt(offset * offset + 8.0 * area)) / 4.0
    height = 2 * width + offset
    lowest = 2 * RX_SRAM[1] + SRAM_GAP_MIN
    if height < lowest:
        height = lowest
        width = (height - offset) / 2
        print(f"partition: height held at {lowest} um for the SRAM stack, "
              f"utilization falls to {area * UTILIZATION / (width * height):.0%}")
    return snap(width, GRID_X), snap(height, GRID_Y)


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--rx", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Size the partition
    rx_lef = os.path.join(os.path.dirname(args.lefs[0]), "fakeram_256x128.lef")
    figures = summary(args.netlist, args.lefs + [rx_lef])
    cell_area = figures["logic_area"] + figures["registers_area"]
    macro_area = figures["macros_area"]
    core_area = (GROWTH * cell_area + macro_area) / UTILIZATION
    width, height = partition(core_area)
    print(f"partition: {cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of SRAMs, "
          f"growth {GROWTH}, target {UTILIZATION:.0%}: core {core_area:.0f} um2")
    print(f"partition outline: {width} x {height} um ({width * height:.0f} um2)")

    sram_width, sram_height = lef_sizes([rx_lef])["fakeram_256x128"]
    east = round(width - sram_width, 3)
    north = round(height - sram_height, 3)
    rx_lines = [
        f"set die_area {{0 0 {width} {height}}}",
        f"set core_area {{0 0 {width} {height}}}",
        "# lanes 0 and 1 south, 2 and 3 north, pin edges towards the centre",
        f"set sram_sites {{{{0 0 MY}} {{{east} 0 R0}} {{0 {north} MY}} {{{east} {north} R0}}}}",
    ]
    write_if_changed(args.rx, "\n".join(rx_lines) + "\n")

    # Size the top
    top_width = round(2 * width + 3 * SIDE_CHANNEL, 3)
    top_height = round(2 * top_width, 3)
    band = round(top_height - 2 * height - 2 * END_CHANNEL, 3)
    if band < BAND - 10.0:
        sys.exit(f"floorplan: band of {band} um is too low for the SRAM row")
    band_low = round(END_CHANNEL + height, 3)
    band_high = round(band_low + band, 3)
    print(f"top outline: {top_width} x {top_height} um, band {band} um at y {band_low} to {band_high}")

    west = SIDE_CHANNEL
    east = round(2 * SIDE_CHANNEL + width, 3)
    partitions = [
        (west, band_high, "R0"),
        (east, band_high, "R0"),
        (west, round(band_low - height, 3), "MX"),
        (east, round(band_low - height, 3), "MX"),
    ]

    # Eight facing pairs, backs abutting, east of the port area
    row_start = SIDE_CHANNEL + PORT_AREA
    row_width = top_width - row_start - SIDE_CHANNEL
    pair_pitch = row_width / 8
    channel = pair_pitch - 2 * TOP_SRAM[0]
    sram_y = snap(band_low + (band - TOP_SRAM[1]) / 2, 0.048)
    srams = []
    for pair in range(8):
        # Round the left one up and the right one down, so that backs never overlap.
        left = round(math.ceil((row_start + pair * pair_pitch) / 0.048) * 0.048, 3)
        right = round(math.floor((row_start + (pair + 1) * pair_pitch - TOP_SRAM[0]) / 0.048) * 0.048, 3)
        srams += [(left, sram_y, "MY"), (right, sram_y, "R0")]
    print(f"top SRAM row: pair pitch {pair_pitch:.2f} um, pin channel {channel:.2f} um")

    def sites(items):
        return " ".join(f"{{{x} {y} {orient}}}" for x, y, orient in items)

    top_lines = [
        f"set die_area {{0 0 {top_width} {top_height}}}",
        f"set core_area {{0 0 {top_width} {top_height}}}",
        f"set band {{0 {band_low} {top_width} {band_high}}}",
        f"set partition_size {{{width} {height}}}",
        f"set partition_sites {{{sites(partitions)}}}",
        f"set sram_sites {{{sites(srams)}}}",
    ]
    write_if_changed(args.top, "\n".join(top_lines) + "\n")


if __name__ == "__main__":
    main()
