#!/usr/bin/env python3
"""Choose the sites of the spare groups and of the revision pairs.

Reads what flow/spares.tcl writes out of the globally placed level (rows,
obstacles, placed cells, the gates that read each revision bit) and writes
a Tcl file of spare_cell and revision_cell calls for that script to run.

The groups are spread from the placed data flow: part of them are centred
by k-means on all placed cells, the rest on the registers of the logic most
likely to change (specification, section Release 1.3). Each group then takes
the nearest free site of two abutting rows that keeps clear of taps, macros,
their halos and channels, placement blockages and the other groups.
"""

import argparse
import math
import random
import re
import sys

# The group's mix, in two rows: (kind, master). A group is complete when it
# holds every kind.
MIX_ROWS = [
    [("flop_0", "SDFHx1"), ("nand2_0", "NAND2x1"), ("nand2_1", "NAND2x1"), ("nor2_0", "NOR2x1"),
     ("nor2_1", "NOR2x1"), ("aoi22", "AOI22x1"), ("xor2", "XOR2x1"), ("tielo", "TIELOx1")],
    [("flop_1", "SDFHx1"), ("oai22", "OAI22x1"), ("inv2", "INVx2"), ("inv4", "INVx4"),
     ("buf2", "BUFx2"), ("buf4", "BUFx4"), ("xnor2", "XNOR2x1"), ("tiehi", "TIEHIx1")],
]
VT = "_ASAP7_75t_L"

# Widths in sites of 0.054 um
WIDTHS = {"SDFHx1": 25, "NAND2x1": 6, "NOR2x1": 6, "AOI22x1": 10, "OAI22x1": 10, "XOR2x1": 12, "XNOR2x1": 12,
          "INVx2": 4, "INVx4": 6, "BUFx2": 5, "BUFx4": 7, "TIEHIx1": 3, "TIELOx1": 3}

# Registers of the logic most likely to change, by level
KEY_REGISTERS = {
    # bank queues and lane control
    "fdc_rx": r"^(g_lane\[\d+\]\.u_bank\.(head|tail|occupancy|read_pending|queued_address)"
              r"|pending|start_d\d|finish_d\d|negate_d\d|rw_ready|rst_q\d|xb_(valid|slot|tx|cur|negate)_q)",
    # crossbar control, AXI registers, response pointer and store control
    "fdc_top": r"^(u_xbar\.(cycle|slot_select|phase|xb_valid|xb_slot|xb_tx|xb_cur|xb_negate|current_|negate_|slot_|group_|shift_)"
               r"|u_cfg\.|u_rsp\.(pointer|rw_valid|word_address)|u_store\.(beat|write_enable|write_address))",
}

# Share of the groups that follow the key registers
KEY_SHARE = 0.4
# Clearance from an SRAM, so that no group sits in a pin channel between
# SRAMs or at a pin edge. Hardened partitions get none: the top's band strips
# beside them are the register area, and the channels around them have no
# rows.
SRAM_MASTERS = r"^fake(ram|regfile)"
SRAM_CLEARANCE_UM = 4.0
# Clearance between two groups, and between a group and a revision pair
GROUP_CLEARANCE_UM = 1.0
# Coverage: where a register lies farther than this from every group, the
# data-flow group whose move costs least moves to it, and the placement with
# the smallest worst distance is kept. The floorplan check's bound is 30 um.
# A group moves once at most, because a group moved again reopens the hole
# that its first move filled, and the rounds end when every data-flow group
# has moved.
COVER_UM = 24.0
SITE_UM = 0.054


def parse(path):
    rows, obstacles, macros, cells, readers = [], [], [], [], []
    units = 1000
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "die":
                units = int(fields[5])
            elif kind == "row":
                rows.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5],
                             int(fields[6])))
            elif kind == "obstacle":
                obstacles.append(tuple(int(v) for v in fields[1:5]))
            elif kind == "macro":
                macros.append((tuple(int(v) for v in fields[1:5]), fields[5]))
            elif kind == "cell":
                box = tuple(int(v) for v in fields[1:5])
                # Names come escaped as in DEF; the patterns read them plain.
                cells.append((box, fields[5], fields[6], " ".join(fields[7:]).strip("{}").replace("\\", "")))
            elif kind == "reader":
                box = tuple(int(v) for v in fields[3:7])
                readers.append((int(fields[1]), fields[2], box, " ".join(fields[7:]).strip("{}")))
            else:
                raise SystemExit(f"unread line in {path}: {line.strip()}")
    return units, rows, obstacles, macros, cells, readers


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def kmeans(points, count, seed):
    """Plain k-means with a k-means++ start, repeatable for a given seed."""
    if count <= 0:
        return []
    if len(points) <= count:
        return list(points)
    rng = random.Random(seed)
    centres = [points[rng.randrange(len(points))]]
    distances = [math.dist(p, centres[0]) ** 2 for p in points]
    while len(centres) < count:
        total = sum(distances)
        pick = rng.random() * total
        running = 0.0
        for index, value in enumerate(distances):
            running += value
            if running >= pick:
                break
        centres.append(points[index])
        distances = [min(d, math.dist(p, points[index]) ** 2) for p, d in zip(points, distances)]
    for _ in range(40):
        sums = [[0.0, 0.0, 0] for _ in centres]
        for p in points:
            best = min(range(len(centres)), key=lambda i: (p[0] - centres[i][0]) ** 2 + (p[1] - centres[i][1]) ** 2)
            sums[best][0] += p[0]
            sums[best][1] += p[1]
            sums[best][2] += 1
        moved = [(s[0] / s[2], s[1] / s[2]) if s[2] else c for s, c in zip(sums, centres)]
        if all(math.dist(a, b) < 1 for a, b in zip(moved, centres)):
            centres = moved
            break
        centres = moved
    return centres


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    margin = round(margin)
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Sites:
    """Free sites of the rows, against obstacles and what is already taken."""

    def __init__(self, rows, obstacles, units):
        self.rows = sorted(rows, key=lambda r: (r[1], r[0]))
        self.by_y = {}
        for row in self.rows:
            self.by_y.setdefault(row[1], []).append(row)
        self.obstacles = sorted(obstacles, key=lambda o: o[1])
        self.taken = []
        self.site = round(SITE_UM * units)
        self.units = units

    def near(self, y0, y1, clearance):
        """Obstacles that reach into the band y0 to y1, and the boxes already
        taken, grown by the clearance between groups."""
        return ([o for o in self.obstacles if o[1] < y1 and y0 < o[3]]
                + [grow(t, clearance) for t in self.taken if t[1] - clearance < y1 and y0 < t[3] + clearance])

    def row_at(self, x0, x1, y0):
        for row in self.by_y.get(y0, []):
            if row[0] <= x0 and x1 <= row[2]:
                return row
        return None

    def find(self, target, widths, clearance):
        """Nearest place for a stack of rows of the given widths (in sites),
        the first row at the bottom, with the block's centre nearest target."""
        width = max(widths) * self.site
        height_rows = len(widths)
        best = None
        for row in sorted(self.rows, key=lambda r: (abs(r[1] - target[1]), r[0])):
            row_height = row[3] - row[1]
            y0 = row[1]
            block_centre_y = y0 + height_rows * row_height / 2
            dy = abs(block_centre_y - target[1])
            if best and dy >= best[0]:
                break
            # the span that every row of the stack covers, on the first row's grid
            if any(not self.by_y.get(y0 + level * row_height) for level in range(height_rows)):
                continue
            spans = [(row[0], row[2])]
            for level in range(1, height_rows):
                covered = self.by_y[y0 + level * row_height]
                spans = [(max(a, r[0]), min(b, r[2])) for a, b in spans for r in covered
                         if max(a, r[0]) < min(b, r[2])]
            # less what the obstacles and taken boxes block
            for o in self.near(y0, y0 + height_rows * row_height, clearance):
                spans = [piece for a, b in spans
                         for piece in ((a, min(b, o[0])), (max(a, o[2]), b)) if piece[0] < piece[1]]
            for a, b in spans:
                # first and last site origins of the span on the row's grid
                first = row[0] + -(-(a - row[0]) // self.site) * self.site
                last = row[0] + ((b - width - row[0]) // self.site) * self.site
                if last < first:
                    continue
                wanted = row[0] + round((target[0] - width / 2 - row[0]) / self.site) * self.site
                x0 = int(min(max(wanted, first), last))
                stack = [self.row_at(x0, x0 + width, y0 + level * row_height) for level in range(height_rows)]
                if any(r is None for r in stack):
                    continue
                distance = math.hypot(x0 + width / 2 - target[0], block_centre_y - target[1])
                if not best or distance < best[0]:
                    best = (distance, x0, stack)
        if not best:
            return None
        return best[1], best[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    units, rows, obstacles, macros, cells, readers = parse(args.dump)
    if not rows or not cells:
        raise SystemExit("no rows or no placed cells read")
    key = re.compile(KEY_REGISTERS[args.level])
    points = sorted(centre(c[0]) for c in cells)
    registers = [(centre(c[0]), c[2], c[3]) for c in cells if c[2] != "-"]
    key_points = sorted(p for p, _, name in registers if key.match(name))
    if not key_points:
        raise SystemExit("no key registers found")

    key_count = round(args.groups * KEY_SHARE)
    targets = [(p, "key") for p in kmeans(key_points, key_count, 1)]
    targets += [(p, "data flow") for p in kmeans(points, args.groups - key_count, 2)]

    channel = [grow(box, SRAM_CLEARANCE_UM * units) for box, master in macros if re.match(SRAM_MASTERS, master)]
    sites = Sites(rows, obstacles + channel, units)
    # The revision pairs sit by their readers wherever those are, clear of
    # taps, halos and blockages only.
    pair_sites = Sites(rows, obstacles, units)
    clearance = round(GROUP_CLEARANCE_UM * units)
    out = [f"# Spare groups and revision pairs of {args.level}, written by flow/spare_sites.py"]
    report = [f"{args.level}: {args.groups} groups of {sum(len(r) for r in MIX_ROWS)} cells, "
              f"{key_count} on key registers ({len(key_points)} found), {args.groups - key_count} on the data flow"]

    # Revision pairs first, since each must sit by its reader
    pairs = {}
    for bit, side, box, name in readers:
        pairs.setdefault(bit, []).append((box, name))
    for bit in sorted(pairs):
        box, reader = pairs[bit][0]
        found = pair_sites.find(centre(box), [6], 0)
        if not found:
            raise SystemExit(f"no site for revision pair {bit}")
        x0, stack = found
        row = stack[0]
        names = [f"u_cfg.u_revision.g_bit[{bit}].u_high", f"u_cfg.u_revision.g_bit[{bit}].u_low"]
        for offset, name in zip((0, 3), names):
            out.append(f"revision_cell {{{name}}} {x0 + offset * sites.site} {row[1]} {row[4]}")
        taken = (x0, row[1], x0 + 6 * sites.site, row[3])
        sites.taken.append(taken)
        pair_sites.taken.append(taken)
        distance = math.dist(centre(taken), centre(box)) / units
        report.append(f"revision bit {bit}: pair at ({x0 / units:.3f}, {row[1] / units:.3f}), "
                      f"{distance:.2f} um from {reader}")
    if args.level == "fdc_top" and sorted(pairs) != list(range(8)):
        raise SystemExit(f"revision readers found for bits {sorted(pairs)}, expected 0 to 7")

    # Groups, key ones first so that they sit nearest their registers
    widths = [sum(WIDTHS[m] for _, m in r) for r in MIX_ROWS]
    pair_boxes = list(sites.taken)

    def place(targets):
        sites.taken = list(pair_boxes)
        placed = []
        for index, (target, _) in enumerate(targets):
            found = sites.find(target, widths, clearance)
            if not found:
                raise SystemExit(f"no site for spare group {index}")
            x0, stack = found
            top = stack[-1][3]
            sites.taken.append((x0, stack[0][1], x0 + max(widths) * sites.site, top))
            placed.append((x0, stack, ((2 * x0 + max(widths) * sites.site) / 2, (stack[0][1] + top) / 2)))
        return placed

    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    register_points = sorted(p for p, _, _ in registers)
    placed = place(targets)
    best = None
    cover_round = 0
    while True:
        centres = [g[2] for g in placed]
        # each register's nearest and second-nearest group
        ranked = [sorted((manhattan(p, c), i) for i, c in enumerate(centres))[:2] for p in register_points]
        worst = max(range(len(ranked)), key=lambda k: ranked[k][0][0])
        worst_distance = ranked[worst][0][0]
        if best is None or worst_distance < best[0]:
            best = (worst_distance, list(targets), placed)
        movable = [i for i in range(len(targets)) if targets[i][1] == "data flow"]
        if worst_distance <= COVER_UM * units or not movable:
            break

        # Move the data-flow group whose move leaves the smallest worst
        # distance, judged on the group centres
        def worst_after(victim):
            return max(min(manhattan(p, register_points[worst]), r[1][0] if r[0][1] == victim else r[0][0])
                       for p, r in zip(register_points, ranked))

        victim = min(movable, key=lambda i: (worst_after(i), i))
        report.append(f"cover round {cover_round}: register at {worst_distance / units:.1f} um, "
                      f"data-flow group {victim:02d} moves to it")
        targets[victim] = (register_points[worst], "data flow, cover")
        placed = place(targets)
        cover_round += 1
    _, targets, placed = best
    nearest = [min(manhattan(p, g[2]) for g in placed) for p in register_points]
    report.append(f"registers to the nearest group centre (Manhattan): max {max(nearest) / units:.1f} um, "
                  f"mean {sum(nearest) / len(nearest) / units:.1f} um")

    for index, ((target, reason), (x0, stack, group_centre)) in enumerate(zip(targets, placed)):
        group = f"{index:02d}"
        for row, mix in zip(stack, MIX_ROWS):
            x = x0
            for kind, master in mix:
                out.append(f"spare_cell {group} {kind} {master}{VT} {x} {row[1]} {row[4]}")
                x += WIDTHS[master] * sites.site
        shift = math.dist(group_centre, target) / units
        report.append(f"group {group} ({reason}): at ({x0 / units:.3f}, {stack[0][1] / units:.3f}), "
                      f"{shift:.2f} um from its target")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    sys.exit(main())
