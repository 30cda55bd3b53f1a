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
# A metal-only change reroutes its nets below the layers that it keeps, so
# its scripts may stop under the level's top layer.
CHANGE_SCRIPTS = re.compile(r"^metal_\w+\.tcl$")

# Interface description, sections Top-level ports and Partition ports
SCAN_CHAINS = 4
FIRST_CHAIN = {"fdc_rx": 0, "fdc_top": 16}

# Specification, section Release 1.3: spare groups of each level and the
# mix of one group, by kind
SPARE_GROUPS = {"fdc_rx": 24, "fdc_top": 21}
SPARE_MIX = {
    "flop_0": "SDFHx1", "flop_1": "SDFHx1", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1", "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x1",
    "xnor2": "XNOR2x1", "inv2": "INVx2", "inv4": "INVx4", "buf2": "BUFx2", "buf4": "BUFx4", "tiehi": "TIEHIx1",
    "tielo": "TIELOx1",
}
SPARE_VT = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^spare_(\d\d)_(\w+)$")
SPARE_TIE = "spare_{group}_tie_lo"
SPARE_SHARE = (1.5, 3.0)
# A group's cells must fill this much of its bounding box. The flow packs
# the two rows of a group at about 99%.
SPARE_FILL = 80.0
# Manhattan distance from a register to the centre of the nearest complete
# group. The placed partition measures 22.4 um at most, and the bound leaves
# some margin for a new placement.
SPARE_DISTANCE = 30.0
REGISTER = re.compile(r"^SDFH")
TAP_CELLS = re.compile(r"^TAPCELL")
# Groups keep clear of the SRAMs, not of the partitions
SRAM_MASTERS = re.compile(r"^fake(ram|regfile)")
SPARE_SRAM_CLEARANCE = 4.0

# Register clocks, by root: the clk port, and at the top the output of the
# cfg_clk root gate, found by its wrapper's name as the constraints find it
MAIN_CLOCK = "clk"
CFG_CLOCK = "cfg_clk"
CFG_GATE = re.compile(r"^(.*\.)?u_cfg_gate\.")
CLOCK_GATE = re.compile(r"^ICG")
SPARE_FLOP_CLOCKS = {
    "fdc_rx": {"flop_0": MAIN_CLOCK, "flop_1": MAIN_CLOCK},
    "fdc_top": {"flop_0": MAIN_CLOCK, "flop_1": CFG_CLOCK},
}
# Manhattan distance at the top from a register to the nearest spare flop
# on its own clock. The bound is set from the measured layout with margin:
# the placed top measures 34.7 um on clk and 28.7 um on cfg_clk at most.
SPARE_FLOP_DISTANCE = 60.0

# Specification, section Release 1.3: revision field of the ID register,
# whose value is the RTL's
REVISION_SOURCE = "fdc_cfg.sv"
REVISION_PARAMETER = re.compile(r"\bREVISION\s*=\s*8'h([0-9a-fA-F]{2})\b")
REVISION_BITS = 8
REVISION_CELL = "u_cfg.u_revision.g_bit[{bit}].u_{side}"
REVISION_TIES = {"high": ("TIEHIx1_ASAP7_75t_R", "H"), "low": ("TIELOx1_ASAP7_75t_R", "L")}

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
def make_settings(flow_dir):
    """Layer settings of the make files beside the flow's folder, as {name: layer}."""
    root = os.path.dirname(os.path.abspath(flow_dir))
    paths = [os.path.join(root, "Makefile")] + sorted(glob.glob(os.path.join(root, "*", "*.mk")))
    settings = {}
    for path in paths:
        if os.path.exists(path):
            for name, value in re.findall(r"^(\w+)\s*[:?]?=\s*(M\d+)\s*$", open(path).read(), re.M):
                settings[name] = value
    return settings


def flow_top_layers(level, flow_dir):
    """Highest layer of each routing command in the flow's scripts, for a level."""
    found = []
    settings = make_settings(flow_dir)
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
        for name, variable in re.findall(r"^\s*set (\w+) \$::env\((\w+)\)\s*$", text, re.M):
            if variable in settings:
                values[name] = settings[variable]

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
        if CHANGE_SCRIPTS.match(os.path.basename(path)):
            ok = highest in layers and layers.index(highest) <= layers.index(top)
            report(ok, "highest routing layer of the metal-only change", f"{highest} by {option} in {path}",
                   f"at most {top}")
            continue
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
    # Spare flops are on no chain until a change puts one in by its SI, and
    # the spare checks judge their pins
    spares = spare_names(design)
    groups, _odd = spare_groups(design)
    ties = tie_nets(netlist, groups)
    chained = {name for name in spares & set(layout.scan_flops(design, masters))
               if netlist.net_of.get((name, "SI")) not in ties and netlist.net_of.get((name, "SI")) is not None}
    flops = (set(layout.scan_flops(design, masters)) - spares) | chained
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
    figure += f" ({len(set(layout.scan_flops(design, masters)) & spares - chained)} spare flops not counted)"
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


def check_scan_inputs(design, masters, item):
    """Every scan_in port reaches scan inputs alone, through buffers and inverters.

    The top leaves the setup of its scan_in ports out of functional mode, which
    holds only while scan_en deselects every load of those ports.
    """
    netlist = layout.Netlist(design, masters)
    flops = set(layout.scan_flops(design, masters))
    ports = sorted((name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)),
                   key=lambda name: int(name[8:-1]))
    kinds = {"SI": 0, "scan_in": 0}
    wrong = []
    for port in ports:
        net = netlist.net_of.get(("PIN", port))
        loads = netlist.loads(net) if net else []
        if not loads:
            wrong.append(f"{port} reaches nothing")
        for instance, pin, _inversions in loads:
            master = None if instance == "PIN" else design.components[instance].master
            if instance in flops and pin == "SI":
                kinds["SI"] += 1
            elif master == PARTITION and re.fullmatch(r"scan_in\[\d+\]", pin):
                kinds["scan_in"] += 1
            else:
                wrong.append(f"{port} reaches {plain(instance)}/{pin}" + (f" ({master})" if master else ""))
    figure = f"{len(ports)} ports to {counted(kinds['SI'], 'SI pin')}"
    if kinds["scan_in"]:
        figure += f" and {counted(kinds['scan_in'], 'partition scan_in pin')}"
    if wrong:
        figure += f", {counted(len(wrong), 'other load')}, first {wrong[0]}"
    report(bool(ports) and not wrong, item, figure, "scan inputs only")


def check_partition_scan_inputs(partition_def):
    """The same on the partition's DEF, where the top's scan_in ports lead through each placement."""
    rx_masters, _layers = layout.read_lefs(layout.CELL_LEFS + layout.MACRO_LEFS[PARTITION])
    partition = layout.read_def(partition_def)
    if partition.name != PARTITION:
        raise layout.LayoutError(f"{partition_def} holds {partition.name}, not {PARTITION}")
    check_scan_inputs(partition, rx_masters, "scan_in reaches only scan inputs in the partition's DEF")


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


# Spare cells
def spare_groups(design):
    """Spare cells as {group: {kind: component}}, and the names that break the scheme."""
    groups = {}
    odd = []
    for name, component in design.components.items():
        plain_name = plain(name)
        if not plain_name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(plain_name)
        if not match or match.group(2) not in SPARE_MIX:
            odd.append(f"{plain_name} is of no kind")
            continue
        group, kind = match.groups()
        if component.master != SPARE_MIX[kind] + SPARE_VT:
            odd.append(f"{plain_name} is {component.master}")
        groups.setdefault(group, {})[kind] = component
    return groups, odd


def spare_flop(component):
    return REGISTER.match(component.master) is not None


def spare_names(design):
    return {name for name in design.components if plain(name).startswith("spare_")}


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def listed(items, count=3):
    return ", ".join(items[:count]) + (" ..." if len(items) > count else "")


def clock_roots(design, level):
    """Register clocks of the level, by the pin that drives the root of each tree."""
    roots = {("PIN", MAIN_CLOCK): MAIN_CLOCK}
    if level == "fdc_top":
        gates = [name for name, component in design.components.items()
                 if CLOCK_GATE.match(component.master) and CFG_GATE.match(plain(name))]
        if len(gates) != 1:
            raise layout.LayoutError(f"expected one {CFG_CLOCK} root gate, found {len(gates)}")
        roots[(gates[0], "GCLK")] = CFG_CLOCK
    return roots


def clock_domain(netlist, roots, instance):
    """Clock of a register, traced from its clock pin back through the tree's buffers and inverters."""
    net = netlist.net_of.get((instance, "CLK"))
    if net is None:
        return None
    source, _inversions = netlist.source(net)
    return roots.get(source)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def group_box(kinds, masters):
    boxes = [layout.placed_box(component, masters) for component in kinds.values()]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_spare_groups(design, masters, level):
    groups, odd = spare_groups(design)
    expected = SPARE_GROUPS[level]
    cells = sum(len(kinds) for kinds in groups.values())
    report(not odd and cells > 0, "spare cell names and masters",
           f"{cells} cells in {len(groups)} groups" + (f", {listed(odd)}" if odd else ""),
           f"spare_GG_KIND of the mix, {SPARE_VT[1:]}")

    # Count every kind
    counts = {kind: sum(1 for kinds in groups.values() if kind in kinds) for kind in SPARE_MIX}
    report(all(count == expected for count in counts.values()), "spare cells by kind",
           ", ".join(f"{kind} {count}" for kind, count in counts.items()), f"{expected} of each")

    # Count complete groups against the numbering
    complete = sorted(group for group, kinds in groups.items() if set(kinds) == set(SPARE_MIX))
    missing = [f"{index:02d}" for index in range(expected) if f"{index:02d}" not in groups]
    extra = sorted(group for group in groups if int(group) >= expected)
    partial = [f"{group} lacks {listed(sorted(set(SPARE_MIX) - set(kinds)), 2)}"
               for group, kinds in sorted(groups.items()) if set(kinds) != set(SPARE_MIX)]
    figure = f"{len(complete)} complete of {len(groups)}"
    if missing:
        figure += f", group {listed(missing)} missing"
    if extra:
        figure += f", group {listed(extra)} beyond the count"
    if partial:
        figure += f", group {listed(partial, 2)}"
    report(len(complete) == expected and not missing and not extra and not partial, "spare groups", figure,
           f"{expected} complete, 00 to {expected - 1:02d}")

    # Measure each group's box
    faults = []
    widest = 0.0
    lowest = 100.0
    for group, kinds in sorted(groups.items()):
        boxes = [layout.placed_box(component, masters) for component in kinds.values()]
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        bottoms = sorted({round(box[1], 3) for box in boxes})
        height = max(box[3] - box[1] for box in boxes)
        fill = 100.0 * sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / ((x1 - x0) * (y1 - y0))
        widest = max(widest, x1 - x0)
        lowest = min(lowest, fill)
        if len(bottoms) != 2 or abs(bottoms[1] - bottoms[0] - height) > EPSILON:
            faults.append(f"{group} spans rows at {', '.join(f'{y:.3f}' for y in bottoms[:3])}")
        elif fill < SPARE_FILL:
            faults.append(f"{group} fills {fill:.0f}% of its box")
    figure = f"{len(groups)} groups, widest {widest:.3f} um, least fill {lowest:.1f}%"
    if faults:
        figure += f", {listed(faults, 2)}"
    report(not faults and bool(groups), "spare groups in two abutting rows", figure,
           f"two rows, cells over box at least {SPARE_FILL:.0f}%")

    # Check status and sites
    spares = [component for kinds in groups.values() for component in kinds.values()]
    loose = [plain(component.name) for component in spares if component.status != "FIXED"]
    report(not loose and bool(spares), "spare cells FIXED",
           f"{len(spares) - len(loose)} of {len(spares)}" + (f", not {listed(loose)}" if loose else ""), "all")
    off = []
    for component in spares:
        box = layout.placed_box(component, masters)
        on_site = False
        for _site, x, y, count_x, _count_y, step_x, _step_y in design.rows:
            if abs(y - box[1]) > EPSILON or box[0] < x - EPSILON or box[2] > x + count_x * step_x + EPSILON:
                continue
            steps = (box[0] - x) / step_x
            on_site = abs(steps - round(steps)) * step_x <= EPSILON
            break
        if not on_site:
            off.append(plain(component.name))
    report(not off and bool(spares), "spare cells on row sites",
           f"{len(spares) - len(off)} of {len(spares)}" + (f", off: {listed(off)}" if off else ""), "all")


class SpareState:
    """How a spare cell is wired: its inputs' nets and whether its output has a load."""

    def __init__(self, group, kind, component):
        self.group = group
        self.kind = kind
        self.component = component
        self.inputs = {}
        self.used = False


def signal_pins(master, direction):
    return [name for name, pin in master.pins.items() if pin.direction == direction and pin.use == "SIGNAL"]


def net_loads(design, netlist, net, driver):
    return [entry for entry in design.nets.get(net, []) if entry != driver]


def spare_states(design, masters, netlist, groups):
    """Every spare but the tie-low cells, by name, with its inputs' nets and its output load."""
    states = {}
    for group, kinds in groups.items():
        for kind, component in kinds.items():
            if kind == "tielo":
                continue
            state = SpareState(group, kind, component)
            master = masters[component.master]
            for pin in signal_pins(master, "INPUT"):
                state.inputs[pin] = netlist.net_of.get((component.name, pin))
            for pin in signal_pins(master, "OUTPUT"):
                net = netlist.net_of.get((component.name, pin))
                if net is not None and net_loads(design, netlist, net, (component.name, pin)):
                    state.used = True
            states[component.name] = state
    return states


def tie_nets(netlist, groups):
    """Each group's tie-low and tie-high nets, as {net: (group, kind)}."""
    nets = {}
    for group, kinds in groups.items():
        for kind, pin in (("tielo", "L"), ("tiehi", "H")):
            if kind in kinds:
                net = netlist.net_of.get((kinds[kind].name, pin))
                if net is not None:
                    nets[net] = (group, kind)
    return nets


def check_spare_nets(design, masters, level, eco=False):
    netlist = layout.Netlist(design, masters)
    groups, _odd = spare_groups(design)
    spares = spare_names(design)
    states = spare_states(design, masters, netlist, groups)
    freed = freed_gates(design, masters, netlist, groups) if eco else {}

    # Tie every input of a group to the group's own tie-low net
    # After a metal-only change a used spare keeps only those inputs on the
    # tie that its function needs, and a freed gate of the logic may join
    # any group's tie, so both are judged by items of their own.
    inputs = wrong = 0
    misses = []
    flop_pins = flop_tied = 0
    for group, kinds in sorted(groups.items()):
        tie = kinds.get("tielo")
        net = netlist.net_of.get((tie.name, "L")) if tie else None
        own = SPARE_TIE.format(group=group)
        if net is None or plain(net) != own:
            misses.append(f"group {group} tie-low on {plain(net) if net else 'no net'}")
            net = None
        group_pins = set()
        for kind, component in kinds.items():
            state = states.get(component.name)
            for pin_name, pin in masters[component.master].pins.items():
                if pin.direction != "INPUT" or pin.use != "SIGNAL":
                    continue
                group_pins.add((component.name, pin_name))
                if eco and state is not None and state.used:
                    continue
                inputs += 1
                tied = net is not None and netlist.net_of.get((component.name, pin_name)) == net
                if spare_flop(component):
                    flop_pins += 1
                    flop_tied += tied
                if not tied:
                    wrong += 1
                    misses.append(f"{plain(component.name)}/{pin_name}")
        if net is not None:
            strangers = [f"{plain(instance)}/{pin}" for instance, pin in design.nets[net]
                         if (instance, pin) not in group_pins and (instance, pin) != (tie.name, "L")
                         and instance not in freed]
            if strangers:
                misses.append(f"{own} also reaches {listed(strangers, 2)}")
    used = sorted(name for name, state in states.items() if state.used)
    figure = f"{inputs - wrong} of {inputs} inputs of {len(groups)} groups"
    if eco:
        figure += f" ({counted(len(used), 'used spare')} and {counted(len(freed), 'freed gate')} judged apart)"
    if misses:
        figure += f", first misses {listed(misses)}"
    report(not misses and inputs > 0, "spare inputs on their own group's tie-low net", figure,
           "all of every unused spare, nothing else" if eco else "all, nothing else")
    report(flop_pins > 0 and flop_tied == flop_pins, "spare flop D, SI and SE tied low",
           f"{flop_tied} of {flop_pins} pins" + (" of the unused flops" if eco else ""), "all")

    # Leave every output open
    if not eco:
        outputs = []
        loaded = []
        for name in sorted(spares):
            master = masters[design.components[name].master]
            for pin_name in signal_pins(master, "OUTPUT"):
                if master.name.startswith("TIELO") and SPARE_NAME.match(plain(name)):
                    continue
                outputs.append((name, pin_name))
                net = netlist.net_of.get((name, pin_name))
                if net is not None and len(design.nets[net]) > 1:
                    loaded.append(f"{plain(name)}/{pin_name} on {plain(net)}")
        report(not loaded and bool(outputs), "spare outputs with a load",
               f"{len(loaded)} of {len(outputs)}" + (f", {listed(loaded)}" if loaded else ""), "0")
    else:
        check_used_spares(design, masters, netlist, groups, states)
        check_freed_gates(design, masters, netlist, groups, freed)

    # Clock flop_0 on clk and flop_1 on the level's second register clock
    roots = clock_roots(design, level)
    wanted = SPARE_FLOP_CLOCKS[level]
    flops = [(kind, component) for kinds in groups.values() for kind, component in sorted(kinds.items())
             if spare_flop(component)]
    nets = set()
    domains = {}
    faults = {"without a clock": [], "on a tie": [], "on no register clock": [], "on the other clock": []}
    for kind, component in flops:
        name = plain(component.name)
        net = netlist.net_of.get((component.name, "CLK"))
        if net is None:
            faults["without a clock"].append(name)
            continue
        source, _inversions = netlist.source(net)
        driver = design.components.get(source[0]) if source and source[0] != "PIN" else None
        if driver is not None and driver.master.startswith(("TIEHI", "TIELO")):
            faults["on a tie"].append(f"{name} clocked by tie {plain(driver.name)}")
            continue
        domain = roots.get(source)
        if domain is None:
            faults["on no register clock"].append(f"{name} on {plain(net)}")
            continue
        if domain != wanted.get(kind):
            faults["on the other clock"].append(f"{name} on {domain}")
            continue
        nets.add(net)
        domains[(kind, domain)] = domains.get((kind, domain), 0) + 1
    clocked = sum(domains.values())
    figure = f"{clocked} of {len(flops)} flops on their clock"
    if domains:
        counts = ", ".join(f"{count} {kind} on {domain}" for (kind, domain), count in sorted(domains.items()))
        figure += f" ({counts}, {len(nets)} nets)"
    for fault, names in faults.items():
        if names:
            figure += f", {len(names)} {fault} (first {names[0]})"
    report(clocked == len(flops) and bool(flops), "spare flop clocks", figure,
           ", ".join(f"{kind} on {domain}" for kind, domain in sorted(wanted.items())) + ", traced to the root")


def freed_gates(design, masters, netlist, groups):
    """Cells of the logic with a pin on a group's tie-low net, as {instance: [(pin, group)]}."""
    gates = {}
    for net, (group, kind) in tie_nets(netlist, groups).items():
        if kind != "tielo":
            continue
        for instance, pin in design.nets[net]:
            if instance != "PIN" and not plain(instance).startswith("spare_"):
                gates.setdefault(instance, []).append((pin, group))
    return gates


def check_used_spares(design, masters, netlist, groups, states):
    ties = tie_nets(netlist, groups)
    used = {name: state for name, state in states.items() if state.used}
    faults = []
    kept = 0
    distances = []
    for name, state in sorted(used.items()):
        label = plain(name)

        # Keep the tie-high cell for the group's own used gates
        if state.kind == "tiehi":
            net = netlist.net_of.get((name, "H"))
            for instance, pin in net_loads(design, netlist, net, (name, "H")):
                other = states.get(instance)
                if other is None or other.group != state.group or not other.used:
                    faults.append(f"{label} drives {plain(instance)}/{pin}")
            continue

        # Take the inputs from the logic, and a constant only from the own group
        on_ties = 0
        for pin, net in sorted(state.inputs.items()):
            if net is None:
                faults.append(f"{label}/{pin} open")
            elif net in ties:
                on_ties += 1
                if ties[net][0] != state.group:
                    faults.append(f"{label}/{pin} on {plain(net)}")
                elif spare_flop(state.component) and pin == "D":
                    faults.append(f"{label}/D tied")
        kept += on_ties
        if state.inputs and on_ties == len(state.inputs):
            faults.append(f"{label} has every input tied")

        # Measure from the cell to the centroid of the cells it joins
        # A spare taps a net it reads wherever the net passes, so only the
        # nearest cell of each such net counts, and every cell it drives.
        cx, cy = centre(layout.placed_box(state.component, masters))
        points = []
        for pin, net in state.inputs.items():
            if net is not None and net not in ties:
                others = [instance_point(design, masters, instance, other)
                          for instance, other in design.nets[net] if instance != name]
                if others:
                    points.append(min(others, key=lambda point: abs(point[0] - cx) + abs(point[1] - cy)))
        for pin in signal_pins(masters[state.component.master], "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            if net is not None:
                points += [instance_point(design, masters, instance, other)
                           for instance, other in net_loads(design, netlist, net, (name, pin))]
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            distances.append((abs(cx - x) + abs(cy - y), label))
    kinds = {}
    for state in used.values():
        kinds[state.kind] = kinds.get(state.kind, 0) + 1
    figure = f"{len(used)} used" + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})"
                                    if kinds else "")
    figure += f", {kept} inputs kept on their group's tie"
    if faults:
        figure += f", {len(faults)} faults, first {listed(faults)}"
    report(not faults, "used spares", figure,
           "inputs on the logic, ties only of the own group, not every input tied")

    bound = SPARE_DISTANCE
    if distances:
        farthest = max(distances)
        figure = f"max {farthest[0]:.1f} um ({farthest[1]}) over {counted(len(distances), 'cell')}, Manhattan"
        report(farthest[0] <= bound, "used spare to the cells it connects", figure,
               f"at most {bound} um from the centroid of the cells joined")
    else:
        report(True, "used spare to the cells it connects", "no gate or flop in use",
               f"at most {bound} um from the centroid of the cells joined")


def instance_point(design, masters, instance, pin):
    if instance == "PIN":
        return centre(layout.pin_box(design.pins[pin]))
    return centre(layout.placed_box(design.components[instance], masters))


def check_freed_gates(design, masters, netlist, groups, freed):
    ties = {net for net, (_group, kind) in tie_nets(netlist, groups).items() if kind == "tielo"}
    centres = {group: centre(group_box(kinds, masters)) for group, kinds in groups.items()}
    faults = []
    farthest = (0.0, None)
    for instance, pins in sorted(freed.items()):
        label = plain(instance)
        master = masters[design.components[instance].master]
        loose = [pin for pin in signal_pins(master, "INPUT") if netlist.net_of.get((instance, pin)) not in ties]
        if loose:
            faults.append(f"{label}/{loose[0]} off the tie")
        for pin in signal_pins(master, "OUTPUT"):
            net = netlist.net_of.get((instance, pin))
            if net is not None and net_loads(design, netlist, net, (instance, pin)):
                faults.append(f"{label}/{pin} drives {plain(net)}")
        x, y = centre(layout.placed_box(design.components[instance], masters))
        for _pin, group in pins:
            gx, gy = centres[group]
            if abs(x - gx) + abs(y - gy) > farthest[0]:
                farthest = (abs(x - gx) + abs(y - gy), f"{label} to group {group}")
    figure = counted(len(freed), "cell")
    if freed:
        figure += f" ({listed([plain(name) for name in sorted(freed)])}), farthest {farthest[0]:.1f} um ({farthest[1]})"
    if faults:
        figure += f", {len(faults)} faults, first {listed(faults)}"
    report(not faults, "freed gates on tie-low nets", figure, "every input tied low, output open")


def check_dead_gates(design, masters, level):
    """Cells of the logic that load a net of the logic and drive nothing."""
    netlist = layout.Netlist(design, masters)
    groups, _odd = spare_groups(design)
    ties = tie_nets(netlist, groups)
    dead = []
    for name, component in sorted(design.components.items()):
        master = masters[component.master]
        if master.block or plain(name).startswith("spare_"):
            continue
        outputs = signal_pins(master, "OUTPUT")
        nets = [netlist.net_of.get((name, pin)) for pin in signal_pins(master, "INPUT")]
        if not outputs or not any(net is not None and net not in ties for net in nets):
            continue
        if all(not net_loads(design, netlist, netlist.net_of.get((name, pin)), (name, pin)) for pin in outputs):
            dead.append(f"{plain(name)} ({component.master})")
    report(not dead, "logic cells that drive nothing", f"{len(dead)}" + (f", {listed(dead)}" if dead else ""),
           "0; a freed gate has every input tied low")


def spare_count(design, masters):
    """Groups, cells, complete groups and the used cells of a level, by kind."""
    netlist = layout.Netlist(design, masters)
    groups, _odd = spare_groups(design)
    states = spare_states(design, masters, netlist, groups)
    used = {name: state.kind for name, state in states.items() if state.used}

    # Count a tie-low cell as used where its net reaches a cell of the logic
    freed = freed_gates(design, masters, netlist, groups)
    for _instance, pins in freed.items():
        for _pin, group in pins:
            used[groups[group]["tielo"].name] = "tielo"
    cells = {component.name: kind for kinds in groups.values() for kind, component in kinds.items()}
    complete = sum(1 for kinds in groups.values() if set(kinds) == set(SPARE_MIX))
    return groups, cells, complete, used


def by_kind(used):
    counts = {}
    for kind in used.values():
        counts[kind] = counts.get(kind, 0) + 1
    return ", ".join(f"{kind} {counts[kind]}" for kind in SPARE_MIX if kind in counts)


def check_spare_use(design, masters, level, eco=False):
    groups, cells, _complete, used = spare_count(design, masters)

    # List the use of every group that has a used cell
    for group, kinds in sorted(groups.items()):
        names = [kind for kind, component in sorted(kinds.items()) if component.name in used]
        if names:
            print(f"  group {group}: {len(names)} used ({', '.join(names)}), {len(kinds) - len(names)} free",
                  flush=True)
    touched = sum(1 for kinds in groups.values() if any(component.name in used for component in kinds.values()))
    figure = (f"{len(used)} used and {len(cells) - len(used)} free of {len(cells)}, "
              f"{touched} of {len(groups)} groups touched")
    if used:
        figure += f"; used by kind: {by_kind(used)}"
    report(bool(cells) and (eco or not used), "spare use", figure,
           "any, each judged by its wiring" if eco else "none used")


def check_spare_hierarchy(design, masters, partition_def):
    """Spares of the top, of each placement of the partition through the partition's DEF, and of the chip."""
    rx_masters, _layers = layout.read_lefs(layout.CELL_LEFS + layout.MACRO_LEFS[PARTITION])
    partition = layout.read_def(partition_def)
    if partition.name != PARTITION:
        raise layout.LayoutError(f"{partition_def} holds {partition.name}, not {PARTITION}")
    rx_groups, rx_cells, rx_complete, rx_used = spare_count(partition, rx_masters)
    _groups, top_cells, _complete, top_used = spare_count(design, masters)
    per_group = len(SPARE_MIX)
    rx_expected = SPARE_GROUPS[PARTITION] * per_group
    top_expected = SPARE_GROUPS["fdc_top"] * per_group

    # Match the partition's DEF with the abstract the top places
    abstract = masters.get(PARTITION)
    width = partition.die[2] - partition.die[0]
    height = partition.die[3] - partition.die[1]
    same = abstract is not None and abs(abstract.width - width) <= EPSILON and abs(abstract.height - height) <= EPSILON
    outline = f"{width:.3f} x {height:.3f} um" + ("" if same else ", not the abstract's size")

    # Count each placement
    placements = sorted(name for name, component in design.components.items() if component.master == PARTITION)
    for name in placements:
        figure = (f"{len(rx_cells)} in {rx_complete} complete of {len(rx_groups)} groups, {len(rx_used)} used, "
                  f"{len(rx_cells) - len(rx_used)} free ({outline})")
        report(same and len(rx_cells) == rx_expected and rx_complete == SPARE_GROUPS[PARTITION],
               f"spare cells of {plain(name)} through the partition's DEF", figure,
               f"{rx_expected} in {SPARE_GROUPS[PARTITION]} complete groups")

    # Count the chip
    total = len(placements) * len(rx_cells) + len(top_cells)
    used = len(placements) * len(rx_used) + len(top_used)
    figure = (f"{total} ({len(placements)} x {len(rx_cells)} + {len(top_cells)}), {used} used, {total - used} free")
    if top_used:
        figure += f"; top used by kind: {by_kind(top_used)}"
    if rx_used:
        figure += f"; partition used by kind, each placement: {by_kind(rx_used)}"
    expected = len(PARTITIONS) * rx_expected + top_expected
    report(same and total == expected and len(placements) == len(PARTITIONS), "spare cells of the chip", figure,
           f"{len(PARTITIONS)} x {rx_expected} + {top_expected} = {expected}")


def check_spare_keep_out(design, masters, level):
    spares = sorted(spare_names(design))
    zones = [(box, "placement blockage") for box in design.blockages]
    halos = 0
    for component in design.components.values():
        if not masters[component.master].block:
            continue
        x0, y0, x1, y1 = layout.placed_box(component, masters)
        left, bottom, right, top = component.halo or (0.0, 0.0, 0.0, 0.0)
        halos += component.halo is not None
        zones.append(((x0 - left, y0 - bottom, x1 + right, y1 + top), f"{plain(component.name)} or its halo"))
    if not design.blockages:
        report(False, "spare cells clear of blockages and halos", "no placement blockages read", "none inside")
        return
    inside = []
    for name in spares:
        box = layout.placed_box(design.components[name], masters)
        for zone, what in zones:
            if box[0] < zone[2] - EPSILON and zone[0] < box[2] - EPSILON and \
                    box[1] < zone[3] - EPSILON and zone[1] < box[3] - EPSILON:
                inside.append(f"{plain(name)} in {what}")
                break
    figure = (f"{len(inside)} of {len(spares)} cells inside, {len(design.blockages)} blockages and "
              f"{len(zones) - len(design.blockages)} macros ({halos} with a halo)")
    if inside:
        figure += f", {listed(inside, 2)}"
    report(not inside and bool(spares), "spare cells clear of blockages and halos", figure, "none inside")


def check_spare_sram_clearance(design, masters, level):
    groups, _odd = spare_groups(design)
    srams = [component for component in design.components.values() if SRAM_MASTERS.match(component.master)]
    bound = f"at least {SPARE_SRAM_CLEARANCE:.1f} um"
    if not groups or not srams:
        report(False, "spare groups clear of the SRAMs", f"{len(groups)} groups, {len(srams)} SRAMs", bound)
        return

    # Measure the gap along the axis that separates a group from an SRAM
    nearest = None
    for group, kinds in sorted(groups.items()):
        box = group_box(kinds, masters)
        for sram in srams:
            other = layout.placed_box(sram, masters)
            gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])
            if nearest is None or gap < nearest[0]:
                nearest = (gap, group, plain(sram.name))
    gap, group, sram = nearest
    report(gap >= SPARE_SRAM_CLEARANCE - EPSILON, "spare groups clear of the SRAMs",
           f"least gap {gap:.3f} um (group {group} to {sram}), {len(groups)} groups, {len(srams)} SRAMs", bound)


def check_spare_share(design, masters, level):
    spares = spare_names(design)
    cells = [name for name, component in design.components.items()
             if not masters[component.master].block and not FILL_CELLS.match(component.master)
             and not TAP_CELLS.match(component.master)]
    share = 100.0 * len(spares) / len(cells)
    low, high = SPARE_SHARE
    report(low <= share <= high, "spare share of the standard cells",
           f"{share:.2f}% ({len(spares)} of {len(cells)}; taps, fill and decaps not counted)",
           f"{low} to {high:.0f}%")


def check_spare_distance(design, masters, level):
    groups, _odd = spare_groups(design)
    centres = [centre(group_box(kinds, masters)) for kinds in groups.values() if set(kinds) == set(SPARE_MIX)]
    spares = spare_names(design)
    registers = [component for name, component in design.components.items()
                 if REGISTER.match(component.master) and name not in spares]
    bound = SPARE_DISTANCE
    if not centres or not registers:
        report(False, "register to the nearest spare group",
               f"{len(registers)} registers, {len(centres)} complete groups", f"at most {bound} um")
        return
    farthest = (0.0, None)
    total = 0.0
    for component in registers:
        x, y = centre(layout.placed_box(component, masters))
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        total += distance
        if distance > farthest[0]:
            farthest = (distance, plain(component.name))
    mean = total / len(registers)
    report(farthest[0] <= bound, "register to the nearest spare group",
           f"max {farthest[0]:.1f} um ({farthest[1]}), mean {mean:.1f} um, Manhattan, "
           f"{len(registers)} registers to {len(centres)} complete groups", f"at most {bound} um")


def check_spare_flop_distance(design, masters, level):
    netlist = layout.Netlist(design, masters)
    roots = clock_roots(design, level)
    spares = spare_names(design)

    # Sort registers and spare flops by the root of their clock
    flops = {}
    registers = {}
    untraced = []
    for name, component in design.components.items():
        if not REGISTER.match(component.master):
            continue
        domain = clock_domain(netlist, roots, name)
        point = centre(layout.placed_box(component, masters))
        if name in spares:
            if domain is not None:
                flops.setdefault(domain, []).append(point)
            continue
        if domain is None:
            untraced.append(plain(name))
            continue
        registers.setdefault(domain, []).append((point, plain(name)))
    count = sum(len(points) for points in registers.values())
    figure = f"{count} of {count + len(untraced)} registers, " + \
             ", ".join(f"{len(registers.get(domain, []))} on {domain}" for domain in roots.values())
    if untraced:
        figure += f", not {listed(untraced)}"
    report(not untraced and count > 0, "register clocks traced to a root", figure,
           " or ".join(roots.values()))

    # Measure each domain to its own spare flops
    bound = SPARE_FLOP_DISTANCE
    for domain in roots.values():
        item = f"{domain} register to the nearest spare flop on {domain}"
        points = flops.get(domain, [])
        members = registers.get(domain, [])
        if not points or not members:
            report(False, item, f"{len(members)} registers, {len(points)} spare flops", f"at most {bound:.0f} um")
            continue
        farthest = (0.0, None)
        total = 0.0
        for (x, y), name in members:
            distance = min(abs(x - fx) + abs(y - fy) for fx, fy in points)
            total += distance
            if distance > farthest[0]:
                farthest = (distance, name)
        report(farthest[0] <= bound, item,
               f"max {farthest[0]:.1f} um ({farthest[1]}), mean {total / len(members):.1f} um, Manhattan, "
               f"{len(members)} registers to {len(points)} spare flops", f"at most {bound:.0f} um")


def rtl_revision(rtl):
    """The REVISION value that the RTL gives the ID register."""
    path = os.path.join(rtl, REVISION_SOURCE)
    with open(path) as source:
        text = re.sub(r"//.*", "", source.read())
    values = {int(value, 16) for value in REVISION_PARAMETER.findall(text)}
    if len(values) != 1:
        raise layout.LayoutError(f"{len(values)} values of REVISION = 8'hXX in {path}")
    return values.pop()


# Revision field
def check_revision(design, masters, rtl):
    try:
        expected = rtl_revision(rtl)
    except (OSError, layout.LayoutError) as error:
        report(False, "revision field", f"no value from the RTL ({error})", "the RTL's REVISION")
        return
    netlist = layout.Netlist(design, masters)
    by_name = {plain(name): component for name, component in design.components.items()}
    value = 0
    known = True
    for bit in range(REVISION_BITS):
        want = "high" if expected >> bit & 1 else "low"
        cells = {}
        faults = []
        for side, (master, pin) in REVISION_TIES.items():
            name = REVISION_CELL.format(bit=bit, side=side)
            component = by_name.get(name)
            if component is None:
                faults.append(f"u_{side} missing")
                continue
            if component.master != master:
                faults.append(f"u_{side} is {component.master}")
            net = netlist.net_of.get((component.name, pin))
            readers = []
            if net is not None:
                readers = [f"{plain(instance)}/{load}" for instance, load, _steps in netlist.loads(net)
                           if instance != "PIN" and not masters[design.components[instance].master].block]
                others = [entry for entry in design.nets[net] if entry != (component.name, pin)]
                if others and not readers:
                    faults.append(f"u_{side} drives no gate")
            cells[side] = (component, readers)
        on = [side for side, (_component, readers) in cells.items() if readers]
        if len(on) == 1:
            value |= (on[0] == "high") << bit
        else:
            known = False
        figure = f"on {' and '.join(f'u_{side}' for side in on) or 'neither cell'}"
        if len(on) == 1:
            readers = cells[on[0]][1]
            figure += f", read by {listed(readers, 1)}"
            figure += f", u_{'low' if on[0] == 'high' else 'high'} open"
        if faults:
            figure += f", {listed(faults, 2)}"
        report(on == [want] and not faults, f"revision bit {bit}", figure, f"on u_{want}, the other open")

        # Place the pair side by side
        if len(cells) != 2:
            report(False, f"revision pair {bit} placement", "pair incomplete", "FIXED, abutting in one row")
            continue
        boxes = {side: layout.placed_box(component, masters) for side, (component, _readers) in cells.items()}
        high, low = boxes["high"], boxes["low"]
        status = {cells[side][0].status for side in cells}
        abutting = abs(high[1] - low[1]) <= EPSILON and (
            abs(high[2] - low[0]) <= EPSILON or abs(low[2] - high[0]) <= EPSILON)
        figure = f"{'/'.join(sorted(str(state) for state in status))}, u_high at ({high[0]:.3f}, {high[1]:.3f}), " \
                 f"u_low at ({low[0]:.3f}, {low[1]:.3f})"
        report(status == {"FIXED"} and abutting, f"revision pair {bit} placement", figure,
               "FIXED, abutting in one row")

    figure = f"8'h{value:02x}" if known else "unreadable, a bit on neither or both cells"
    report(known and value == expected, "revision field", figure, f"8'h{expected:02x}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("fdc_rx", "fdc_top"))
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF (default build/LEVEL/5_place.def)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--pin-order", default=PIN_ORDER)
    parser.add_argument("--rtl", default="rtl", help="RTL folder the level was built from (default rtl)")
    parser.add_argument("--eco", action="store_true",
                        help="the layout is a metal-only change of its base, so spares may be in use")
    parser.add_argument("--partition-def", default=f"build/{PARTITION}/final/{PARTITION}.def",
                        help="the partition's DEF, whose spares the top counts in every placement")
    args = parser.parse_args()
    def_file = args.def_file or f"build/{args.level}/5_place.def"
    print(f"checking {args.level} in {def_file}" + (" as a metal-only change" if args.eco else ""), flush=True)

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
    run("scan_in reaches only scan inputs", check_scan_inputs, design, masters, "scan_in reaches only scan inputs")
    if args.level == "fdc_top":
        run("partition chains", check_partition_chains, design, masters)
        run("scan_in reaches only scan inputs in the partition's DEF", check_partition_scan_inputs,
            args.partition_def)
    run("spare groups", check_spare_groups, design, masters, args.level)
    run("spare nets", check_spare_nets, design, masters, args.level, args.eco)
    run("spare use", check_spare_use, design, masters, args.level, args.eco)
    run("logic cells that drive nothing", check_dead_gates, design, masters, args.level)
    if args.level == "fdc_top":
        run("spare cells through the hierarchy", check_spare_hierarchy, design, masters, args.partition_def)
    run("spare keep-out", check_spare_keep_out, design, masters, args.level)
    run("spare groups clear of the SRAMs", check_spare_sram_clearance, design, masters, args.level)
    run("spare share", check_spare_share, design, masters, args.level)
    run("spare distance", check_spare_distance, design, masters, args.level)
    if args.level == "fdc_top":
        run("spare flop distance", check_spare_flop_distance, design, masters, args.level)
        run("revision field", check_revision, design, masters, args.rtl)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
