"""DEF and LEF reader for the layout checks"""

import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(FLOW_HOME, "platforms", "asap7"))
LEF_DIR = os.path.join(PLATFORM_DIR, "lef")
CELL_LEFS = [os.path.join(LEF_DIR, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)]
MACRO_LEFS = {
    "fdc_rx": [os.path.join(LEF_DIR, "fakeram_256x128.lef")],
    "fdc_top": [os.path.join(LEF_DIR, "fakeregfile_128x64.lef"), "build/fdc_rx/views/fdc_rx.lef"],
}

# Buffers and inverters that repair may put on a scan path
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class LayoutError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.block = False
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.rects = []


def read_lefs(paths):
    """Masters by name, and the routing layers in order from the bottom."""
    macros = {}
    layers = []
    for path in paths:
        if not os.path.exists(path):
            raise LayoutError(f"missing LEF {path}")
        macro = pin = None
        layer = None
        in_layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if macro is None and key == "LAYER" and len(words) > 1 and pin is None:
                in_layer = words[1]
            elif in_layer and key == "TYPE" and words[1] == "ROUTING" and in_layer not in layers:
                layers.append(in_layer)
            elif in_layer and key == "END" and len(words) > 1 and words[1] == in_layer:
                in_layer = None
            elif key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
                in_layer = None
            elif macro is None:
                continue
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "CLASS" and pin is None:
                macro.block = words[1] == "BLOCK"
            elif key == "PIN":
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif pin is not None and key == "DIRECTION":
                pin.direction = words[1]
            elif pin is not None and key == "USE":
                pin.use = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                values = [float(value) for value in words[1:5]]
                pin.rects.append((layer, values))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin.name:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return macros, layers


def transform(rect, orient, width, height):
    """Rectangle in master coordinates to placed offsets, for a DEF orientation."""
    x0, y0, x1, y1 = rect
    points = [(x0, y0), (x1, y1)]
    table = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in table:
        raise LayoutError(f"unknown orientation {orient}")
    moved = [table[orient](x, y) for x, y in points]
    xs = [point[0] for point in moved]
    ys = [point[1] for point in moved]
    return min(xs), min(ys), max(xs), max(ys)


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = self.y = 0.0
        self.orient = "N"
        self.halo = None


class Design:
    def __init__(self):
        self.name = None
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = {}


def statements(text):
    """Statements of a DEF section, split at semicolons."""
    return [part.split() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    if not os.path.exists(path):
        raise LayoutError(f"missing DEF {path}")
    text = open(path).read()
    design = Design()

    # Read the header and rows
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no DESIGN line")
    design.name = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        design.units = float(match.group(1))
    unit = design.units
    match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no DIEAREA")
    corners = [int(value) / unit for value in re.findall(r"-?\d+", match.group(1))]
    xs, ys = corners[0::2], corners[1::2]
    design.die = (min(xs), min(ys), max(xs), max(ys))
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((site, int(x) / unit, int(y) / unit, int(count_x), int(count_y),
                            int(step_x) / unit, int(step_y) / unit))

    # Read the components
    body = section(text, "COMPONENTS")
    if body is None:
        raise LayoutError(f"{path}: no COMPONENTS section")
    for words in statements(body):
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: unparsed component {' '.join(words[:6])}")
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            if words[index] in ("PLACED", "FIXED", "COVER"):
                component.status = words[index]
                component.x = int(words[index + 2]) / unit
                component.y = int(words[index + 3]) / unit
                component.orient = words[index + 5]
                index += 6
            elif words[index] == "HALO":
                values = words[index + 1:index + 6]
                if values[0] == "SOFT":
                    values = values[1:]
                component.halo = tuple(int(value) / unit for value in values[:4])
                index += 5
            else:
                index += 1
        design.components[component.name] = component

    # Read the pins
    body = section(text, "PINS")
    if body is None:
        raise LayoutError(f"{path}: no PINS section")
    for words in statements(body):
        if words[0] != "-":
            raise LayoutError(f"{path}: unparsed pin {' '.join(words[:6])}")
        pin = {"name": words[1], "use": "SIGNAL", "direction": None, "rect": None, "layer": None,
               "at": None, "orient": "N"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["rect"] is None:
                pin["layer"] = words[index + 1]
                values = [int(value) / unit for value in (words[index + 3], words[index + 4],
                                                          words[index + 7], words[index + 8])]
                pin["rect"] = values
            elif word in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
                pin["at"] = (int(words[index + 2]) / unit, int(words[index + 3]) / unit)
                pin["orient"] = words[index + 5]
        design.pins[pin["name"]] = pin

    # Read the placement blockages
    body = section(text, "BLOCKAGES") or ""
    for words in statements(body):
        if "PLACEMENT" in words and "PARTIAL" not in words:
            numbers = [int(word) / unit for word in words if re.fullmatch(r"-?\d+", word)]
            for start in range(0, len(numbers) - 3, 4):
                x0, y0, x1, y1 = numbers[start:start + 4]
                design.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    # Read the nets and their wires
    body = section(text, "NETS")
    if body is None:
        raise LayoutError(f"{path}: no NETS section")
    for words in statements(body):
        if words[0] != "-":
            raise LayoutError(f"{path}: unparsed net {' '.join(words[:6])}")
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index = words.index(")", index) + 1
        design.nets[name] = pins
        layers = []
        for position in range(index, len(words) - 1):
            if words[position] in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layers.append(words[position + 1])
        if layers:
            design.wires[name] = layers
    return design


def placed_box(component, masters):
    master = masters[component.master]
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return component.x, component.y, component.x + width, component.y + height


def pin_edges(component, masters, tolerance=0.01):
    """Edges of a placed macro that its signal pins touch."""
    master = masters[component.master]
    x0, y0, x1, y1 = placed_box(component, masters)
    edges = set()
    for pin in master.pins.values():
        if pin.use not in ("SIGNAL", "CLOCK"):
            continue
        for _layer, rect in pin.rects:
            left, bottom, right, top = transform(rect, component.orient, master.width, master.height)
            left, right = left + x0, right + x0
            bottom, top = bottom + y0, top + y0
            if abs(left - x0) <= tolerance:
                edges.add("west")
            if abs(right - x1) <= tolerance:
                edges.add("east")
            if abs(bottom - y0) <= tolerance:
                edges.add("south")
            if abs(top - y1) <= tolerance:
                edges.add("north")
    return edges


def pin_box(pin):
    """Placed rectangle of a DEF pin."""
    if pin["rect"] is None or pin["at"] is None:
        raise LayoutError(f"pin {pin['name']} is not placed")
    left, bottom, right, top = transform(pin["rect"], pin["orient"], 0.0, 0.0)
    x, y = pin["at"]
    return left + x, bottom + y, right + x, top + y


class Netlist:
    """Connectivity of a DEF: nets by pin, and the loads of each net."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, pins in design.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise LayoutError(f"net names unknown instance {instance}")
        if component.master not in self.masters:
            raise LayoutError(f"no LEF for master {component.master}")
        return self.masters[component.master]

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.pins[pin]
            # A port that drives the block is an input
            return "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
        master = self.master(instance)
        if pin not in master.pins:
            raise LayoutError(f"{instance} ({master.name}) has no pin {pin}")
        return master.pins[pin].direction

    def loads(self, net):
        """Loads reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if self.direction(instance, pin) != "INPUT":
                    continue
                if instance != "PIN" and PASS_THROUGH.match(self.design.components[instance].master):
                    output = self.output_net(instance)
                    if output is not None:
                        step = 1 if INVERTING.match(self.design.components[instance].master) else 0
                        pending.append((output, inversions + step))
                    continue
                found.append((instance, pin, inversions))
        return found

    def output_net(self, instance):
        master = self.master(instance)
        for name, pin in master.pins.items():
            if pin.direction == "OUTPUT":
                return self.net_of.get((instance, name))
        return None

    def source(self, net):
        """Driver of a net, traced back through buffers and inverters, with the inversions."""
        inversions = 0
        for _ in range(1000):
            drivers = [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                       if self.direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, inversions
            instance, pin = drivers[0]
            if instance == "PIN" or not PASS_THROUGH.match(self.design.components[instance].master):
                return (instance, pin), inversions
            if INVERTING.match(self.design.components[instance].master):
                inversions += 1
            net = self.net_of.get((instance, "A"))
            if net is None:
                return None, inversions
        return None, inversions


def scan_flops(design, masters):
    """Instances whose master has both SI and SE pins."""
    flops = []
    for name, component in design.components.items():
        master = masters.get(component.master)
        if master is not None and "SI" in master.pins and "SE" in master.pins:
            flops.append(name)
    return flops


def trace_chain(netlist, start_net, targets, flops):
    """Follow a chain from a net until it reaches one of targets.

    Returns the flops in order, the inversions on the way (flops included),
    the target reached and a fault or None.
    """
    order = []
    inversions = 0
    net = start_net
    visited = set()
    while True:
        loads = [(instance, pin, steps) for instance, pin, steps in netlist.loads(net)
                 if (instance in flops and pin == "SI") or (instance, pin) in targets]
        if not loads:
            return order, inversions, None, f"dead end after {len(order)} flops at net {net}"
        if len(loads) > 1:
            names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in loads[:3])
            return order, inversions, None, f"fork after {len(order)} flops at net {net} ({names})"
        instance, pin, steps = loads[0]
        inversions += steps
        if (instance, pin) in targets:
            return order, inversions, (instance, pin), None
        if instance in visited:
            return order, inversions, None, f"loop at {instance}"
        visited.add(instance)
        order.append(instance)
        # Each scan flop drives only QN, so every stage inverts
        inversions += 1
        net = netlist.net_of.get((instance, "QN"))
        if net is None:
            return order, inversions, None, f"{instance} has no QN net"
