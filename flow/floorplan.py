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
# on the placed partition: 8,132 um2 placed less 5,618 um2 of SRAMs, over
# 2,152 um2 synthesized
GROWTH = 1.17
RX_SRAM = (16.72, 84.0)
TOP_SRAM = (8.36, 33.6)
SRAM_GAP_MIN = 4.32
# Band height to aim at. Its strips above and below the SRAM row hold the
# crossbar, the port registers and the wires to the partitions' port edges.
# At 50 um the router could not always close where they crowd.
BAND = 54.0
# Partition to die edge, north and south
END_CHANNEL = 3.24
CHANNEL_MIN = 4.32
CHANNEL_MAX = 12.0
# West part of the band, kept free of SRAMs for the port registers, and
# the margin at the east end. Every other micron of the row goes to the pin
# channels, which carry 420 SRAM pins each.
PORT_AREA = 10.0
ROW_MARGIN = 2.16
# x positions on 0.432 um serve the M1, M3 and M5 tracks and the site alike
GRID_X = 0.432
GRID_Y = 2.16
M4_PITCH = 0.048
M5_PITCH = 0.048
PIN_EDGE_OFFSET = 0.016
# The rails of the first and last rows, with their vias, reach 23 nm past
# the core. One row between core and die keeps them inside the die, so that
# the abstract blocks the die alone and the top reaches the edge pins.
DIE_MARGIN = 0.27
# The partition keeps the outline of RTL freeze, 87.264 x 173.34 um, so that
# its abstract, pins and place at the top stay those that integration has.
# The outline is the widest that the specification's die-area goal of
# 15,127 um2 allows on the placement grid, and the core runs near the
# target utilization as long as the logic stays close to its size at
# freeze.
RX_DIE_GOAL = 15127
UTILIZATION_BAND = 0.02


def snap(value, grid, rounding=round):
    return round(rounding(round(value / grid, 6)) * grid, 3)


def partition(area):
    """Width P and height Q of the partition for a core area."""
    # The two stacked SRAMs and the gap between them fix Q, so the width
    # alone sets the utilization: P = area / Q.
    height = snap(2 * RX_SRAM[1] + SRAM_GAP_MIN, GRID_Y, math.ceil)
    width = snap(area / height, GRID_X)
    return width, height


def top(width, height):
    """Width W, band B and the channels of the top around four partitions."""
    # The top is 2Q + B + 2E tall and half that wide, with B near its aim.
    # What W leaves beside two partitions goes to the three channels across
    # it, the outer two snapped and the middle one taking the rest, so the
    # outline stays exactly 2:1 whatever P is.
    top_width = snap((2 * height + BAND + 2 * END_CHANNEL) / 2, GRID_X)
    top_height = round(2 * top_width, 3)
    band = round(top_height - 2 * height - 2 * END_CHANNEL, 3)
    outer = snap((top_width - 2 * width) / 3, GRID_X, math.floor)
    middle = round(top_width - 2 * width - 2 * outer, 3)
    for name, gap in (("outer", outer), ("middle", middle)):
        if not CHANNEL_MIN - 0.001 <= gap <= CHANNEL_MAX + 0.001:
            sys.exit(f"floorplan: {name} channel of {gap} um is outside {CHANNEL_MIN} to {CHANNEL_MAX} um")
    return top_width, top_height, band, outer, middle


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

    # Hold the placed cells and the SRAMs at the target utilization
    core_area = (GROWTH * cell_area + macro_area) / UTILIZATION
    width, height = partition(core_area)
    print(f"partition: {cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of SRAMs, "
          f"growth {GROWTH}, target {UTILIZATION:.0%}: core {core_area:.0f} um2")

    # Hold the outline of RTL freeze
    width = snap(RX_DIE_GOAL / round(height + 2 * DIE_MARGIN, 3), GRID_X, math.floor)
    expected = (GROWTH * cell_area + macro_area) / (width * height)
    print(f"partition: outline of RTL freeze, expected utilization {expected:.1%}")
    if abs(expected - UTILIZATION) > UTILIZATION_BAND:
        sys.exit(f"floorplan: expected utilization {expected:.1%} is outside {UTILIZATION:.0%} +/- "
                 f"{UTILIZATION_BAND:.0%}; the partition's outline no longer fits its logic")
    print(f"partition core: {width} x {height} um ({width * height:.0f} um2)")

    sram_width, sram_height = lef_sizes([rx_lef])["fakeram_256x128"]
    die_height = round(height + 2 * DIE_MARGIN, 3)
    # Put the SRAM pins on the M4 tracks
    east = round(width - sram_width, 3)
    south = snap(DIE_MARGIN, M4_PITCH, math.ceil)
    north = snap(DIE_MARGIN + height - sram_height, M4_PITCH, math.floor)
    rx_lines = [
        f"set die_area {{0 0 {width} {die_height}}}",
        f"set core_area {{0 {DIE_MARGIN} {width} {round(DIE_MARGIN + height, 3)}}}",
        "# lanes 0 and 1 south, 2 and 3 north, pin edges towards the centre",
        f"set sram_sites {{{{0 {south} MY}} {{{east} {south} R0}} {{0 {north} MY}} {{{east} {north} R0}}}}",
    ]
    write_if_changed(args.rx, "\n".join(rx_lines) + "\n")

    # Size the top
    height = die_height
    top_width, top_height, band, outer, middle = top(width, height)
    band_low = round(END_CHANNEL + height, 3)
    band_high = round(band_low + band, 3)
    print(f"top outline: {top_width} x {top_height} um, band {band} um at y {band_low} to {band_high}")
    print(f"top channels: {outer} um at the west and east edges, {middle} um between the partitions, "
          f"{END_CHANNEL} um at the north and south edges")

    west = outer
    east = round(outer + width + middle, 3)
    partitions = [
        (west, band_high, "R0"),
        (east, band_high, "R0"),
        (west, round(band_low - height, 3), "MX"),
        (east, round(band_low - height, 3), "MX"),
    ]

    # Eight facing pairs, backs abutting, east of the port area
    row_start = PORT_AREA
    row_width = top_width - row_start - ROW_MARGIN
    pair_pitch = row_width / 8
    channel = pair_pitch - 2 * TOP_SRAM[0]
    sram_y = snap(band_low + (band - TOP_SRAM[1]) / 2, M4_PITCH)
    srams = []
    for pair in range(8):
        # Round the left one up and the right one down, so that backs never
        # overlap. An MY SRAM on the M5 grid has its pin edge 4 nm short of
        # an M5 track. The R0 one sits 16 nm off the grid to match, because
        # with a track over its pins the router put vias there whose metal
        # reached the SRAM's own supply stripes.
        left = snap(row_start + pair * pair_pitch, M5_PITCH, math.ceil)
        right = round(snap(row_start + (pair + 1) * pair_pitch - TOP_SRAM[0] - PIN_EDGE_OFFSET, M5_PITCH,
                           math.floor) + PIN_EDGE_OFFSET, 3)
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
