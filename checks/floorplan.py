#!/usr/bin/env python3
"""Floorplan and scan checks of a placed level"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

# Specification, section Budgets: utilization of fdc_rx, cells, taps and
# SRAMs over the core
UTILIZATION = 54.0
# Accept 2 points either side, about 4% of the placed area. The outline is
# frozen at RTL freeze, and repair still moves the placed area afterwards.
UTILIZATION_TOLERANCE = 2.0
# Fill and decoupling cells of a finished layout are not counted
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")

# Specification, section Floorplan, Partition
RX_SRAM = "fakeram_256x128"
RX_SRAMS_PER_EDGE = 2
RX_PORT_EDGE = "south"
# Specification, section Floorplan, Partition: keep-out on every side of an
# SRAM that is not on the core edge
KEEP_OUT = 1.08

# Specification, section Floorplan, Top level and Outline
TOP_ASPECT = 2.0
TOP_ASPECT_TOLERANCE = 0.001
TOP_SRAM = "fakeregfile_128x64"
TOP_SRAM_PAIRS = 8
PARTITION = "fdc_rx"
# Instance, DEF orientation (R0 is N, MX is FS) and side of the band
PARTITIONS = {
    "u_rx0": ("N", "north"),
    "u_rx1": ("N", "north"),
    "u_rx2": ("FS", "south"),
    "u_rx3": ("FS", "south"),
}
CHANNEL_MAX = 12.0
TOP_PORT_EDGE = "west"

# Interface description, section Top-level ports: pin order, south first
PIN_ORDER = "flow/pins/fdc_top.csv"

# Specification, section Floorplan, Layers
TOP_LAYER = {"fdc_rx": "M6", "fdc_top": "M7"}

# Interface description, sections Top-level ports and Partition ports
SCAN_CHAINS = 4
FIRST_CHAIN = {"fdc_rx": 0, "fdc_top": 16}

# Rows are on a 0.27 um pitch and the outline is not, so an edge counts as
# against the band within one row.
ROW_HEIGHT = 0.27
EPSILON = 0.001

passed = 0
failed = 0


def report(ok, item, figure, bound=None):
    global passed, failed
    line = f"{'PASS' if ok else 'FAIL'} {item}: {figure}"
    if bound is not None:
        line += f" (bound {bound})"
    print(line, flush=True)
    if ok:
        passed += 1
    else:
        failed += 1


def plain(name):
    return name.replace("\\", "")


def um(value):
    return f"{0.0 if abs(value) < 0.0005 else value:.3f}"


def run(item, check, *args):
    """Run one group of checks, so that a crash fails it and the rest go on."""
    try:
        check(*args)
    except Exception as error:
        report(False, item, f"could not be checked ({type(error).__name__}: {error})")


def core_box(design):
    """Bounding box of the rows, as the router takes the core."""
    if not design.rows:
        raise layout.LayoutError("no rows")
    boxes = [(x, y, x + count_x * step_x, y + count_y * max(step_y, ROW_HEIGHT))
             for _site, x, y, count_x, count_y, step_x, step_y in design.rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def macros_of(design, master):
    return sorted((component for component in design.components.values() if component.master == master),
                  key=lambda component: component.name)


# Utilization
def check_utilization(design, masters):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    area = 0.0
    for component in design.components.values():
        if FILL_CELLS.match(component.master):
            continue
        master = masters.get(component.master)
        if master is None or master.width is None:
            raise layout.LayoutError(f"no size for master {component.master}")
        area += master.width * master.height
    figure = 100.0 * area / core
    report(abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{figure:.1f}% ({area:.0f} um2 of cells, taps and SRAMs over a core of {core:.0f} um2)",
           f"{UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")


# Partition SRAMs
def strip_covered(strip, rects):
    """True when the union of rects covers the strip."""
    x0, y0, x1, y1 = strip
    if x1 - x0 <= EPSILON or y1 - y0 <= EPSILON:
        return True
    vertical = (y1 - y0) >= (x1 - x0)
    spans = []
    for left, bottom, right, top in rects:
        if vertical and left <= x0 + EPSILON and right >= x1 - EPSILON:
            spans.append((bottom, top))
        elif not vertical and bottom <= y0 + EPSILON and top >= y1 - EPSILON:
            spans.append((left, right))
    reach = y0 if vertical else x0
    end = y1 if vertical else x1
    for low, high in sorted(spans):
        if reach >= end - EPSILON:
            break
        if low > reach + EPSILON:
            return False
        reach = max(reach, high)
    return reach >= end - EPSILON


def keep_out(component, box, core, blockages):
    """Sides that lack a keep-out of KEEP_OUT, for one macro."""
    x0, y0, x1, y1 = box
    sides = {
        "west": (x0 - KEEP_OUT, y0, x0, y1, 0),
        "south": (x0, y0 - KEEP_OUT, x1, y0, 1),
        "east": (x1, y0, x1 + KEEP_OUT, y1, 2),
        "north": (x0, y1, x1, y1 + KEEP_OUT, 3),
    }
    on_edge = {"west": abs(x0 - core[0]) <= EPSILON, "south": abs(y0 - core[1]) <= EPSILON,
               "east": abs(x1 - core[2]) <= EPSILON, "north": abs(y1 - core[3]) <= EPSILON}
    missing = []
    for side, (left, bottom, right, top, index) in sides.items():
        if on_edge[side]:
            continue
        if component.halo is not None and component.halo[index] >= KEEP_OUT - EPSILON:
            continue
        strip = (max(left, core[0]), max(bottom, core[1]), min(right, core[2]), min(top, core[3]))
        if strip_covered(strip, blockages):
            continue
        missing.append(side)
    return missing


def check_rx_srams(design, masters):
    core = core_box(design)
    srams = macros_of(design, RX_SRAM)
    report(len(srams) == 2 * RX_SRAMS_PER_EDGE, f"{RX_SRAM} count", len(srams), 2 * RX_SRAMS_PER_EDGE)
    centre = (core[0] + core[2]) / 2
    edges = {"west": [], "east": []}
    for sram in srams:
        name = plain(sram.name)
        box = layout.placed_box(sram, masters)
        if abs(box[0] - core[0]) <= EPSILON:
            edge, facing = "west", "east"
        elif abs(box[2] - core[2]) <= EPSILON:
            edge, facing = "east", "west"
        else:
            edge = facing = None
        gap = min(abs(box[0] - core[0]), abs(core[2] - box[2]))
        report(edge is not None, f"{name} flush with the core edge",
               f"{edge or 'neither'} edge, {gap:.3f} um from it", "0 um from the west or east edge")
        if edge is not None:
            edges[edge].append(box)
        pins = layout.pin_edges(sram, masters)
        if facing is None:
            facing = "east" if (box[0] + box[2]) / 2 < centre else "west"
        report(pins == {facing}, f"{name} pin edge faces the centre",
               f"{sram.orient}, pins on the {' and '.join(sorted(pins)) or 'no'} edge", facing)
        missing = keep_out(sram, box, core, design.blockages)
        figure = f"missing on the {' and '.join(missing)} side" if missing else "halo or blockage on every inner side"
        report(not missing, f"{name} keep-out", figure, f"{KEEP_OUT} um")
    for edge, boxes in edges.items():
        boxes.sort(key=lambda box: box[1])
        stacked = len(boxes) == RX_SRAMS_PER_EDGE and all(
            lower[3] <= upper[1] + EPSILON for lower, upper in zip(boxes, boxes[1:]))
        report(stacked, f"SRAMs on the {edge} edge", f"{len(boxes)}, stacked" if stacked else f"{len(boxes)}",
               f"{RX_SRAMS_PER_EDGE} high")


# Ports
def port_edge(box, die):
    edges = []
    if abs(box[0] - die[0]) <= EPSILON:
        edges.append("west")
    if abs(box[2] - die[2]) <= EPSILON:
        edges.append("east")
    if abs(box[1] - die[1]) <= EPSILON:
        edges.append("south")
    if abs(box[3] - die[3]) <= EPSILON:
        edges.append("north")
    return edges


def signal_ports(design):
    return [pin for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")]


def check_port_edge(design, edge):
    ports = signal_ports(design)
    wrong = []
    for pin in ports:
        if edge not in port_edge(layout.pin_box(pin), design.die):
            wrong.append(pin["name"])
    figure = f"{len(ports) - len(wrong)} of {len(ports)}"
    if wrong:
        figure += f", off it: {', '.join(wrong[:4])}{' ...' if len(wrong) > 4 else ''}"
    report(not wrong and bool(ports), f"signal ports on the {edge} edge", figure, "all")


def read_pin_order(path):
    names = []
    with open(path) as table:
        next(table)
        rows = []
        for line in table:
            if line.strip():
                order, port, _direction, width, _group = line.rstrip("\n").split(",", 4)
                rows.append((int(order), port, int(width)))
    for _order, port, width in sorted(rows):
        names += [f"{port}[{bit}]" if width > 1 else port for bit in range(width)]
    return names


def check_port_order(design, path):
    expected = read_pin_order(path)
    ports = sorted(signal_ports(design), key=lambda pin: layout.pin_box(pin)[1])
    placed = [pin["name"] for pin in ports]
    if placed == expected:
        report(True, "port order from south to north", f"{len(placed)} ports as in {path}", path)
        return
    extra = sorted(set(placed) - set(expected))
    absent = sorted(set(expected) - set(placed))
    if extra or absent:
        figure = f"not in the table: {', '.join(extra[:3]) or 'none'}; not placed: {', '.join(absent[:3]) or 'none'}"
    else:
        index = next(index for index, (a, b) in enumerate(zip(placed, expected)) if a != b)
        figure = f"position {index} holds {placed[index]}, the table has {expected[index]}"
    report(False, "port order from south to north", figure, path)


# Top outline, SRAMs, partitions and channels
def check_outline(design):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ratio = height / width
    report(abs(ratio - TOP_ASPECT) <= TOP_ASPECT_TOLERANCE, "outline",
           f"{width:.3f} x {height:.3f} um, height over width {ratio:.4f}",
           f"{TOP_ASPECT:.1f} +/- {TOP_ASPECT_TOLERANCE}, long edge west")


def check_top_srams(design, masters):
    srams = sorted(macros_of(design, TOP_SRAM), key=lambda sram: sram.x)
    report(len(srams) == 2 * TOP_SRAM_PAIRS, f"{TOP_SRAM} count", len(srams), 2 * TOP_SRAM_PAIRS)
    boxes = [layout.placed_box(sram, masters) for sram in srams]
    rows = sorted({round(box[1], 3) for box in boxes})
    report(len(rows) == 1, "store SRAMs in one row", f"bottom edges at {', '.join(f'{y:.3f}' for y in rows[:4])}",
           "one row")
    for pair in range(min(TOP_SRAM_PAIRS, len(srams) // 2)):
        left, right = srams[2 * pair], srams[2 * pair + 1]
        left_pins = layout.pin_edges(left, masters)
        right_pins = layout.pin_edges(right, masters)
        channel = boxes[2 * pair + 1][0] - boxes[2 * pair][2]
        ok = left_pins == {"east"} and right_pins == {"west"} and channel > 0
        report(ok, f"store pair {pair} ({plain(left.name)}, {plain(right.name)}) faces its channel",
               f"pins {'/'.join(sorted(left_pins))} and {'/'.join(sorted(right_pins))}, channel {channel:.3f} um",
               "east and west across a channel")


def check_partitions(design, masters):
    band = core_box(design)
    for name, (orient, side) in PARTITIONS.items():
        component = design.components.get(name)
        if component is None or component.master != PARTITION:
            report(False, f"{name} placement", "not found", f"{PARTITION} {orient} {side} of the band")
            continue
        box = layout.placed_box(component, masters)
        pins = layout.pin_edges(component, masters)
        if side == "north":
            ok_side = box[1] >= band[3] - ROW_HEIGHT - EPSILON
            gap = box[1] - band[3]
            facing = "south"
        else:
            ok_side = box[3] <= band[1] + ROW_HEIGHT + EPSILON
            gap = band[1] - box[3]
            facing = "north"
        against = ok_side and abs(gap) <= ROW_HEIGHT + EPSILON and pins == {facing}
        where = side if ok_side else "not " + side
        report(component.orient == orient and ok_side, f"{name} placement",
               f"{component.orient} at ({component.x:.3f}, {component.y:.3f}), {where} of the band",
               f"{orient} {side} of the band")
        report(against, f"{name} port edge against the band",
               f"pins on the {'/'.join(sorted(pins)) or 'no'} edge, {um(gap)} um from the band",
               f"{facing} edge within {ROW_HEIGHT} um")


def neighbour(name, side, boxes):
    """Nearest partition on one side of a partition, with the gap to it."""
    box = boxes[name]
    nearest = None
    for other, other_box in boxes.items():
        if other == name:
            continue
        if side in ("west", "east"):
            overlap = other_box[1] < box[3] and box[1] < other_box[3]
            beyond = other_box[0] < box[0] if side == "west" else other_box[0] > box[0]
            gap = box[0] - other_box[2] if side == "west" else other_box[0] - box[2]
        else:
            overlap = other_box[0] < box[2] and box[0] < other_box[2]
            beyond = other_box[1] < box[1] if side == "south" else other_box[1] > box[1]
            gap = box[1] - other_box[3] if side == "south" else other_box[1] - box[3]
        if overlap and beyond and (nearest is None or gap < nearest[1]):
            nearest = (other, gap)
    return nearest


def check_channels(design, masters):
    band = core_box(design)
    die = design.die
    boxes = {name: layout.placed_box(design.components[name], masters) for name in PARTITIONS}
    done = set()
    for name, box in boxes.items():
        for side in ("west", "east", "south", "north"):
            nearest = neighbour(name, side, boxes)
            if nearest is None:
                gap = {"west": box[0] - die[0], "east": die[2] - box[2],
                       "south": box[1] - die[1], "north": die[3] - box[3]}[side]
                item = f"channel {name} to the {side} die edge"
            else:
                other, gap = nearest
                low = min(box[3], boxes[other][3])
                high = max(box[1], boxes[other][1])
                # The band between north and south partitions is the top's
                # placement region, not a channel.
                if side in ("south", "north") and band[1] >= low - ROW_HEIGHT and band[3] <= high + ROW_HEIGHT:
                    continue
                pair = tuple(sorted((name, other)))
                if pair in done:
                    continue
                done.add(pair)
                item = f"channel {pair[0]} to {pair[1]}"
            report(-EPSILON <= gap <= CHANNEL_MAX + EPSILON, item, f"{um(gap)} um", f"0 to {CHANNEL_MAX:.0f} um")


# Routing layers
def flow_top_layers(level, flow_dir):
    """Highest layer of each routing command in the flow's scripts, for a level."""
    found = []
    paths = sorted(glob.glob(os.path.join(flow_dir, level, "*.tcl"))) + sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
    for path in paths:
        text = open(path).read()

        # Resolve plain settings and per-level tables
        values = {}
        for name, table in re.findall(r"^\s*set (\w+) \[dict get \{([^}]*)\} \$level\]", text, re.M):
            words = table.split()
            pairs = dict(zip(words[0::2], words[1::2]))
            if level in pairs:
                values[name] = pairs[level]
        for name, value in re.findall(r"^\s*set (\w+) (M\d+)\s*$", text, re.M):
            values[name] = value

        def resolve(word):
            return re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), word)

        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+(\S+)", text):
            found.append((path, "set_routing_layers -signal", resolve(match.group(1)).split("-")[-1]))
        for match in re.finditer(r"-top_routing_layer\s+(\S+)", text):
            found.append((path, "-top_routing_layer", resolve(match.group(1))))
    return found


def check_layers(design, layers, level, flow_dir):
    top = TOP_LAYER[level]
    found = flow_top_layers(level, flow_dir)
    if not found:
        report(False, "highest routing layer in the flow", f"no routing layers set in {flow_dir}", top)
    for path, option, highest in found:
        report(highest == top, "highest routing layer in the flow", f"{highest} by {option} in {path}", top)
    limit = layers.index(top)
    above = {}
    for net, used in design.wires.items():
        for layer in used:
            if layer not in layers:
                raise layout.LayoutError(f"net {net} uses unknown layer {layer}")
            if layers.index(layer) > limit:
                above[net] = layer
    routed = len(design.wires)
    figure = f"{len(above)} of {routed} routed nets"
    if above:
        first = next(iter(above))
        figure += f", first {plain(first)} on {above[first]}"
    elif routed == 0:
        figure += " (placed only, no wires yet)"
    report(not above, f"signal wires above {top}", figure, "none")


# Scan chains
def check_scan(design, masters, level):
    netlist = layout.Netlist(design, masters)
    flops = set(layout.scan_flops(design, masters))
    first = FIRST_CHAIN[level]
    on_chain = set()
    for chain in range(SCAN_CHAINS):
        bit = first + chain
        start = netlist.net_of.get(("PIN", f"scan_in[{bit}]"))
        item = f"chain {chain} from scan_in[{bit}] to scan_out[{bit}]"
        if start is None:
            report(False, item, f"scan_in[{bit}] is not connected", "every flop on exactly one chain")
            continue
        order, _inversions, end, fault = layout.trace_chain(netlist, start, {("PIN", f"scan_out[{bit}]")}, flops)
        twice = on_chain & set(order)
        on_chain |= set(order)
        if fault is None and twice:
            fault = f"{len(twice)} flops already on another chain"
        report(fault is None and bool(order), item, fault or f"{len(order)} flops", "ends at its scan_out")
    off = sorted(flops - on_chain)
    figure = f"{len(off)} of {len(flops)}"
    if off:
        figure += f", first {plain(off[0])}"
    report(not off and bool(flops), "scan flops on no chain", figure, "0")

    # Trace scan_en to every SE pin and partition
    enable_pins = [(flop, "SE") for flop in flops]
    enable_pins += [(name, "scan_en") for name, component in design.components.items() if component.master == PARTITION]
    wrong = []
    for instance, pin in enable_pins:
        net = netlist.net_of.get((instance, pin))
        source, inversions = netlist.source(net) if net else (None, 0)
        if source != ("PIN", "scan_en") or inversions % 2:
            wrong.append(f"{plain(instance)}/{pin}")
    figure = f"{len(enable_pins) - len(wrong)} of {len(enable_pins)} pins"
    if wrong:
        figure += f", first miss {wrong[0]}"
    report(not wrong, "scan_en reaches every scan enable", figure, "all, not inverted")


def check_partition_chains(design, masters):
    netlist = layout.Netlist(design, masters)
    for index, name in enumerate(PARTITIONS):
        for chain in range(SCAN_CHAINS):
            bit = SCAN_CHAINS * index + chain
            item = f"partition chain scan_in[{bit}] through {name} to scan_out[{bit}]"
            start = netlist.net_of.get(("PIN", f"scan_in[{bit}]"))
            back = netlist.net_of.get((name, f"scan_out[{chain}]"))
            if start is None or back is None:
                report(False, item, "port or partition pin not connected", "reaches scan_out")
                continue
            into = [(instance, pin) for instance, pin, _ in netlist.loads(start) if pin.startswith("scan_in")]
            out = [(instance, pin) for instance, pin, _ in netlist.loads(back) if pin.startswith("scan_out")]
            ok = into == [(name, f"scan_in[{chain}]")] and out == [("PIN", f"scan_out[{bit}]")]
            reached = ", ".join(f"{plain(instance)}/{pin}" for instance, pin in into + out) or "nothing"
            report(ok, item, f"reaches {reached}", f"{name}/scan_in[{chain}] and scan_out[{bit}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("fdc_rx", "fdc_top"))
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF (default build/LEVEL/5_place.def)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--pin-order", default=PIN_ORDER)
    args = parser.parse_args()
    def_file = args.def_file or f"build/{args.level}/5_place.def"
    print(f"checking {args.level} in {def_file}", flush=True)

    try:
        masters, layers = layout.read_lefs(layout.CELL_LEFS + layout.MACRO_LEFS[args.level])
        design = layout.read_def(def_file)
        if design.name != args.level:
            raise layout.LayoutError(f"{def_file} holds {design.name}, not {args.level}")
    except (layout.LayoutError, OSError, ValueError) as error:
        report(False, "read the layout", str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    if args.level == "fdc_rx":
        run("utilization", check_utilization, design, masters)
        run("response SRAMs", check_rx_srams, design, masters)
        run("port edge", check_port_edge, design, RX_PORT_EDGE)
    else:
        run("outline", check_outline, design)
        run("port edge", check_port_edge, design, TOP_PORT_EDGE)
        run("port order", check_port_order, design, args.pin_order)
        run("store SRAMs", check_top_srams, design, masters)
        run("partitions", check_partitions, design, masters)
        run("channels", check_channels, design, masters)
    run("routing layers", check_layers, design, layers, args.level, args.flow)
    run("scan chains", check_scan, design, masters, args.level)
    if args.level == "fdc_top":
        run("partition chains", check_partition_chains, design, masters)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
