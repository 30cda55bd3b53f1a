#!/usr/bin/env python3
"""Metal-only ECO patch"""

import argparse
import fnmatch
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, compile_function, liberty_cells, pin_info, random_word, register_key  # noqa: E402

REVISION = re.compile(r'u_revision\.g_bit\[(\d+)\]\.u_(high|low)$')
SPARE = re.compile(r'^spare_(\d+)_(\w+?)(?:_(\d+))?$')

# Spare kinds, as cells of a library of unit area for the mapping: the
# group's kind, the master's family and the pins in order
SPARE_GATES = {
    'NAND2': ('nand2', 'NAND2x1', ['A', 'B'], '!(A*B)'),
    'NOR2': ('nor2', 'NOR2x1', ['A', 'B'], '!(A+B)'),
    'XOR2': ('xor2', 'XOR2x1', ['A', 'B'], '(A^B)'),
    'XNOR2': ('xnor2', 'XNOR2x1', ['A', 'B'], '!(A^B)'),
    'AOI22': ('aoi22', 'AOI22x1', ['A1', 'A2', 'B1', 'B2'], '!((A1*A2)+(B1*B2))'),
    'OAI22': ('oai22', 'OAI22x1', ['A1', 'A2', 'B1', 'B2'], '!((A1+A2)*(B1+B2))'),
    'INV': ('inv', 'INVx2', ['A'], '!A'),
    'BUF': ('buf', 'BUFx2', ['A'], 'A'),
}
MAPPING_SCRIPTS = ['+strash;dch,-f;map,-a;', '+strash;dc2;dch,-f;amap;']


def log(message):
    print(f'metal_patch: {message}', flush=True)


def fail(message):
    sys.exit(f'metal_patch: error: {message}')


class CutNetlist(Netlist):
    """A netlist cut at its registers, ports and macros, with the revision bits as free inputs.

    The revision bits move by metal alone, so their tie cells are not taken
    as constants, or every read path of the ID would count as changed.
    """

    def leaf_key(self, net):
        driver = self.driver.get(net)
        if driver:
            match = REVISION.search(driver[0])
            if match:
                return ('revision', match.group(1))
        return super().leaf_key(net)

    def cone(self, nets):
        """Gates of the fan-in cones of nets, in order from the leaves."""
        order, seen = [], set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if self.leaf_key(net) is not None:
                    continue
                name = self.driver[net][0]
                if expanded:
                    if name not in seen:
                        seen.add(name)
                        order.append(name)
                    continue
                if name in seen:
                    continue
                stack.append((net, True))
                stack.extend((n, False) for n in self.inputs(name))
        return order

    def inputs(self, name):
        master, pins = self.instances[name]
        return [n for p, n in pins.items() if pin_info(self.cells[master], p)[0] != 'output']


# Cut models for the equivalence proofs

def leaf_name(netlist, key):
    """The model input of a leaf, and whether the net is its complement."""
    if key[0] == 'register':
        _, register, pin = key
        master = netlist.register_master[register]
        function = netlist.cells[master]['pins'][pin][1].strip()
        inverted = netlist.cells[master]['state'].get(function.lstrip('!'), False)
        if function.startswith('!'):
            inverted = not inverted
        return f'state:{register}', inverted
    return ':'.join(key), False


def escaped(name):
    return '\\' + name + ' '


def verilog_function(netlist, name, pin, prefix):
    master, pins = netlist.instances[name]
    text = compile_function(netlist.cells[master]['pins'][pin][1], 1)

    def replace(match):
        word = match.group(0)
        if word == 'MASK':
            return "1'b1"
        if word == 'ZERO':
            return "1'b0"
        return escaped(prefix + pins[word])
    return re.sub(r"(?<!')\b[A-Za-z_]\w*\b", replace, text)


def write_cut(netlist, module, prefix, outputs, inputs, path):
    """Write the cones of outputs ({name: (net, inverted)}) as one combinational module."""
    lines = []
    used = set()
    nets = [net for net, _ in outputs.values()]
    for name in netlist.cone(nets):
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin_info(netlist.cells[master], pin)[0] == 'output':
                lines.append(f'  assign {escaped(prefix + net)} = {verilog_function(netlist, name, pin, prefix)};')
                used.add(net)
    for net in set(nets) | {n for name in netlist.cone(nets) for n in netlist.inputs(name)}:
        key = netlist.leaf_key(net)
        if key is None or net in used:
            continue
        used.add(net)
        if key[0] == 'const':
            lines.append(f"  assign {escaped(prefix + net)} = 1'b{key[1]};")
            continue
        source, inverted = leaf_name(netlist, key)
        if source not in inputs:
            fail(f'{module}: leaf {source} is not a model input')
        lines.append(f'  assign {escaped(prefix + net)} = {"~" if inverted else ""}{escaped(source)};')
    with open(path, 'w') as file:
        ports = [escaped(n) for n in sorted(inputs)] + [escaped(n) for n in sorted(outputs)]
        file.write(f'module {module}({", ".join(ports)});\n')
        for name in sorted(inputs):
            file.write(f'  input {escaped(name)};\n')
        for name in sorted(outputs):
            file.write(f'  output {escaped(name)};\n')
        for net in sorted(used):
            file.write(f'  wire {escaped(prefix + net)};\n')
        file.write('\n'.join(lines) + '\n')
        for name, (net, inverted) in sorted(outputs.items()):
            file.write(f'  assign {escaped(name)} = {"~" if inverted else ""}{escaped(prefix + net)};\n')
        file.write('endmodule\n')


def model_inputs(netlist, nets):
    names = set()
    for net in set(nets) | {n for name in netlist.cone(nets) for n in netlist.inputs(name)}:
        key = netlist.leaf_key(net)
        if key is not None and key[0] != 'const':
            names.add(leaf_name(netlist, key)[0])
    return names


def yosys(script, work, tag):
    path = os.path.join(work, f'{tag}.ys')
    with open(path, 'w') as file:
        file.write(script)
    result = subprocess.run(['yosys', '-q', '-l', f'{tag}.log', '-s', f'{tag}.ys'],
                            capture_output=True, text=True, cwd=work, env=dict(os.environ, TMPDIR='/tmp'))
    if result.returncode != 0:
        fail(f'yosys {tag} failed: {result.stderr.strip()[-2000:]}')
    with open(os.path.join(work, f'{tag}.log')) as file:
        return file.read()


def prove_equal(layout, patched, pairs, work, tag):
    """Prove each named pair equal: {name: ((layout net, inverted), (patched net, inverted))}.

    Returns the names that were not proven.
    """
    if not pairs:
        return set()
    left = {f'out:{name}': pair[0] for name, pair in pairs.items()}
    right = {f'out:{name}': pair[1] for name, pair in pairs.items()}
    inputs = model_inputs(layout, [n for n, _ in left.values()]) | model_inputs(patched, [n for n, _ in right.values()])
    write_cut(layout, 'layout', 'L:', left, inputs, os.path.join(work, f'{tag}_layout.v'))
    write_cut(patched, 'patched', 'P:', right, inputs, os.path.join(work, f'{tag}_patched.v'))
    text = yosys(f'read_verilog {tag}_layout.v\nread_verilog {tag}_patched.v\n'
                 'equiv_make layout patched equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n',
                 work, tag)
    if 'Found' not in text:
        fail(f'no equivalence status in {tag}.log')
    # Try each unproven pair again on its own
    # A cone that reaches the output of another pair is cut there on one
    # side only, so the joint run can fail pairs that are equal.
    unproven = set()
    for index, match in enumerate(re.finditer(r'Unproven \$equiv \S+: \\out:(\S+)_gold', text)):
        name = match.group(1)
        if counterexample(layout, patched, pairs[name], work, f'{tag}_single{index}') is not None:
            unproven.add(name)
    return unproven


def counterexample(layout, patched, pair, work, tag):
    """Input values under which a pair differs, {model input: 0 or 1}, or None if it cannot."""
    left = {'out': pair[0]}
    right = {'out': pair[1]}
    inputs = model_inputs(layout, [pair[0][0]]) | model_inputs(patched, [pair[1][0]])
    write_cut(layout, 'layout', 'L:', left, inputs, os.path.join(work, f'{tag}_layout.v'))
    write_cut(patched, 'patched', 'P:', right, inputs, os.path.join(work, f'{tag}_patched.v'))
    text = yosys(f'read_verilog {tag}_layout.v\nread_verilog {tag}_patched.v\n'
                 'miter -equiv -flatten -make_outputs layout patched miter\nhierarchy -top miter\n'
                 'sat -prove trigger 0 -show-inputs -set-init-zero miter\n', work, tag)
    if 'SUCCESS!' in text:
        return None
    values = {}
    for match in re.finditer(r'^\s+\\in_(\S+)\s+(\S+)\s+(\S+)\s+([01x])\s*$', text, re.M):
        values[match.group(1)] = 1 if match.group(4) == '1' else 0
    return values


# Layout places

def read_places(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r'^MACRO (\S+)\s*$(.*?)^END \1\s*$', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    units, places, ports = 1000, {}, {}
    section, port = None, None
    with open(def_path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith('UNITS DISTANCE MICRONS'):
                units = int(stripped.split()[3])
            elif re.match(r'^(COMPONENTS|PINS|NETS|SPECIALNETS) ', stripped):
                section = stripped.split()[0]
            elif stripped.startswith('END '):
                section = None
            elif section == 'COMPONENTS' and stripped.startswith('- '):
                fields = stripped.split()
                place = re.search(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', stripped)
                if place:
                    width, height = sizes.get(fields[2], (0.0, 0.0))
                    orient = place.group(4)
                    if orient in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    x = int(place.group(2)) / units + width / 2
                    y = int(place.group(3)) / units + height / 2
                    places[fields[1].replace('\\', '')] = (fields[2], x, y)
            elif section == 'PINS':
                if stripped.startswith('- '):
                    port = stripped.split()[1].replace('\\', '')
                placed = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', stripped)
                if placed and port:
                    ports[port] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
    return places, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def cover(on, off, literals):
    """A sum of products that is 1 on every bit of on and 0 on every bit of off, or None.

    Each product grows from one uncovered bit of on: the literal true there
    that clears most of the remaining off bits is added until none is left.
    """
    cubes = []
    remaining = on
    while remaining:
        seed = (remaining & -remaining).bit_length() - 1
        cube, covered = [], -1
        candidates = [(net, negated, value) for net, negated, value in literals if value >> seed & 1]
        while covered & off:
            best = max(candidates, key=lambda c: ((covered & off & ~c[2]).bit_count(),
                                                 (covered & remaining & c[2]).bit_count()))
            if not covered & off & ~best[2]:
                return None
            cube.append(best)
            covered &= best[2]
        # drop literals that the later ones made needless
        for literal in list(cube):
            rest = [c for c in cube if c is not literal]
            value = -1
            for c in rest:
                value &= c[2]
            if not value & off:
                cube = rest
                covered = value
        cubes.append([(net, negated) for net, negated, _ in cube])
        remaining &= ~covered
    return cubes


def map_change(lines, outputs, work, tag):
    """Map a change onto the spare kinds: (gates, names of the bits, mapped module)."""
    inputs = sorted({name for _, text in lines for name in re.findall(r'\\(in:\S+) ', text)}
                    | {name for text in outputs.values() for name in re.findall(r'\\(in:\S+) ', text)})
    with open(os.path.join(work, f'{tag}.v'), 'w') as file:
        file.write(f'module change({", ".join(escaped(n) for n in inputs + sorted(outputs))});\n')
        file.writelines(f'  input {escaped(n)};\n' for n in inputs)
        file.writelines(f'  output {escaped(n)};\n' for n in sorted(outputs))
        file.writelines(f'  wire {escaped(n)};\n' for n, _ in lines)
        file.writelines(f'  assign {escaped(n)} = {text};\n' for n, text in lines)
        file.writelines(f'  assign {escaped(n)} = {text};\n' for n, text in sorted(outputs.items()))
        file.write('endmodule\n')
    with open(os.path.join(work, 'spare_gates.lib'), 'w') as file:
        file.write('library (spare_gates) {\n')
        for name, (_, _, pins, function) in SPARE_GATES.items():
            pin_text = ' '.join(f'pin ({pin}) {{ direction : input; }}' for pin in pins)
            file.write(f'  cell ({name}) {{ area : 1; {pin_text} '
                       f'pin (Y) {{ direction : output; function : "{function}"; }} }}\n')
        file.write('}\n')
    best = None
    for index, script in enumerate(MAPPING_SCRIPTS):
        yosys(f'read_verilog {tag}.v\nhierarchy -top change\nproc\nflatten\nopt -full\ntechmap\nopt -full\n'
              f'abc -liberty spare_gates.lib -script {script}\nopt_clean -purge\nwrite_json {tag}_{index}.json\n',
              work, f'{tag}_{index}')
        with open(os.path.join(work, f'{tag}_{index}.json')) as file:
            mapped = json.load(file)['modules']['change']
        if best is None or len(mapped['cells']) < len(best['cells']):
            best = mapped
    mapped = best
    bit_names = {}
    for name, netname in mapped['netnames'].items():
        for bit in netname['bits']:
            if isinstance(bit, int) and (bit not in bit_names or not name.startswith('$')):
                bit_names[bit] = name
    gates = []
    for cell in mapped['cells'].values():
        if cell['type'] not in SPARE_GATES:
            fail(f'mapping left a {cell["type"]} cell')
        gates.append({'type': cell['type'], 'inputs': [cell['connections'][p][0] for p in SPARE_GATES[cell['type']][2]],
                      'output': cell['connections']['Y'][0]})
    return gates, bit_names, mapped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', required=True, help='netlist of the base layout')
    parser.add_argument('--layout-def', required=True, help='DEF of the base layout')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--lefs', nargs='+', required=True)
    parser.add_argument('--inserted', nargs='*', default=[], help='ports that layout adds, such as scan outputs')
    parser.add_argument('--bound', type=float, default=30.0, help='largest distance of a spare from its pins, um')
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True, help='Tcl patch')
    parser.add_argument('--json', required=True, help='what the patch does, for the report')
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    random.seed(1)

    # Read the netlists
    cells = liberty_cells(arguments.libs)
    layout = CutNetlist(arguments.layout, cells)
    patched = CutNetlist(arguments.patched, cells)
    log(f'{len(layout.instances)} cells in the layout, {len(patched.instances)} in the patched netlist')
    layout_registers = {register_key(name): name for name in layout.instances}

    # Prove every sink of the patched netlist against the layout
    # The layout has more sinks (scan pins, spares), so the patched
    # netlist's set is the one compared.
    sinks_layout = layout.sinks()
    sinks_patched = patched.sinks()
    missing = sorted(set(sinks_patched) - set(sinks_layout))
    if missing:
        fail(f'sinks of the patched netlist missing in the layout: {missing[:10]}')
    for key in list(sinks_patched):
        if key[0] == 'port' and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted):
            del sinks_patched[key]
    pairs = {}
    for index, key in enumerate(sorted(sinks_patched)):
        pairs[f'sink{index}'] = ((sinks_layout[key], False), (sinks_patched[key], False))
    names = {f'sink{index}': key for index, key in enumerate(sorted(sinks_patched))}
    unproven = prove_equal(layout, patched, pairs, arguments.work, 'sinks')
    changed = sorted(names[name] for name in unproven)
    log(f'{len(pairs)} sinks compared, {len(changed)} changed: {", ".join(" ".join(k[1:]) for k in changed)}')
    if not changed:
        fail('no sink changed')

    # Simulate both netlists
    # Half the values are random, half lie near a counterexample of each
    # changed sink, so that the rare terms of the change also toggle.
    words = 8192
    mask = (1 << words) - 1
    leaves = {}
    examples = [counterexample(layout, patched, pairs[name], arguments.work, f'example{index}')
                for index, name in enumerate(sorted(unproven))]
    example_bits = words // 2 // len(examples)

    def leaf_value(key, netlist):
        source, inverted = leaf_name(netlist, key) if key[0] != 'const' else (None, False)
        if key[0] == 'const':
            return mask if key[1] == '1' else 0
        if source not in leaves:
            value = random_word((1 << (words // 2)) - 1)
            for index, example in enumerate(examples):
                bit = example.get(source, random.getrandbits(1))
                for offset in range(example_bits):
                    flip = random.random() < 1 / 16
                    if bit ^ flip:
                        value |= 1 << (words // 2 + index * example_bits + offset)
            leaves[source] = value
        return leaves[source] ^ mask if inverted else leaves[source]

    def simulator(netlist):
        values = {}
        functions = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = netlist.leaf_key(current)
                if key is not None:
                    values[current] = leaf_value(key, netlist)
                    stack.pop()
                    continue
                name, pin = netlist.driver[current]
                master, pins = netlist.instances[name]
                pending = [n for n in netlist.inputs(name) if n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                if (master, pin) not in functions:
                    functions[(master, pin)] = compile(compile_function(cells[master]['pins'][pin][1], mask), master, 'eval')
                scope = {p: values[n] for p, n in pins.items() if n in values}
                scope.update(MASK=mask, ZERO=0)
                values[current] = eval(functions[(master, pin)], {}, scope) & mask
            return values[net]
        return value

    value_layout = simulator(layout)
    value_patched = simulator(patched)

    # Read the places
    places, ports = read_places(arguments.layout_def, arguments.lefs)

    def net_points(net):
        points = [places[name][1:] for name, _ in layout.loads.get(net, []) if name in places]
        if net in layout.driver and layout.driver[net][0] in places:
            points.append(places[layout.driver[net][0]][1:])
        if net in ports:
            points.append(ports[net])
        return points

    def sink_point(key):
        if key[0] == 'port':
            return ports[key[1]]
        name = layout_registers[key[1]] if key[0] == 'register' else key[1]
        return places[name][1:]

    # Index the layout's nets by value
    by_value = defaultdict(list)
    for net in sorted(set(layout.driver) | {n for n, d in layout.ports.items() if d == 'input'}):
        key = layout.leaf_key(net)
        if key is not None and key[0] in ('const', 'undriven'):
            continue
        if net in layout.driver and SPARE.match(layout.driver[net][0]):
            continue
        by_value[value_layout(net)].append(net)
    log(f'{len(by_value)} distinct values among the layout nets, on {words} values a leaf')

    # Find the patched cones' nets that the layout already has
    # A net is searched from each changed sink towards the leaves; the first
    # net that is proven equal to a layout net (or its complement) ends the
    # search there. Among equal layout nets the one with a pin nearest to the
    # changed sink is taken.
    anchors = {key: sink_point(key) for key in changed}
    found = {}
    frontier = {sinks_patched[key]: anchors[key] for key in changed}
    cone_gates = set()
    round_index = 0
    while frontier:
        round_index += 1
        proposals = {}
        for net, anchor in sorted(frontier.items()):
            key = patched.leaf_key(net)
            signature = value_patched(net)
            candidates = [(n, False) for n in by_value.get(signature, [])]
            candidates += [(n, True) for n in by_value.get(signature ^ mask, [])]
            if key is not None and key[0] in ('register', 'port', 'revision', 'cell'):
                # a leaf has its own twin in the layout
                twin = None
                if key[0] == 'port':
                    twin = key[1]
                elif key[0] == 'register' and key[1] in layout_registers:
                    name = layout_registers[key[1]]
                    twin = next((n for p, n in layout.instances[name][1].items()
                                 if pin_info(cells[layout.instances[name][0]], p)[0] == 'output'), None)
                if twin:
                    candidates.insert(0, (twin, bool((value_layout(twin) ^ signature) & mask)))
            ones = bin(signature).count('1')
            if min(ones, words - ones) < 4 and key is None:
                candidates = []
            candidates.sort(key=lambda c: min((distance(p, anchor) for p in net_points(c[0])), default=1e9))
            for index, (candidate, inverted) in enumerate(candidates[:4]):
                proposals[f'r{round_index}n{len(proposals)}'] = (net, candidate, inverted)
        unproven = prove_equal(layout, patched,
                               {name: ((candidate, inverted), (net, False))
                                for name, (net, candidate, inverted) in proposals.items()},
                               arguments.work, f'match{round_index}')
        next_frontier = {}
        for net, anchor in sorted(frontier.items()):
            proven = [(candidate, inverted) for name, (n, candidate, inverted) in sorted(proposals.items())
                      if n == net and name not in unproven]
            if proven:
                found[net] = proven[0]
                continue
            if patched.leaf_key(net) is not None:
                fail(f'leaf {net} of the patched netlist has no twin in the layout')
            name = patched.driver[net][0]
            cone_gates.add(name)
            for input_net in patched.inputs(name):
                if input_net not in found and patched.leaf_key(input_net) != ('const', '0') \
                        and patched.leaf_key(input_net) != ('const', '1'):
                    next_frontier.setdefault(input_net, anchor)
        frontier = {n: a for n, a in next_frontier.items() if n not in found}
    log(f'{len(cone_gates)} gates of the patched cones are new, over {len(found)} layout nets')

    # Write the swept cones as the first form of the change
    leaf_inputs = {}
    for net, (candidate, inverted) in found.items():
        leaf_inputs[net] = (f'in:{candidate}', inverted)
    order = [name for name in patched.cone([sinks_patched[k] for k in changed]) if name in cone_gates]
    lines = []
    wires = set()
    for name in order:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if pin_info(cells[master], pin)[0] != 'output':
                continue
            text = compile_function(cells[master]['pins'][pin][1], 1)

            def replace(match, pins=pins):
                word = match.group(0)
                if word in ('MASK', 'ZERO'):
                    return "1'b1" if word == 'MASK' else "1'b0"
                source = pins[word]
                if source in leaf_inputs:
                    port, inverted = leaf_inputs[source]
                    return ('~' if inverted else '') + escaped(port)
                key = patched.leaf_key(source)
                if key is not None and key[0] == 'const':
                    return f"1'b{key[1]}"
                return escaped('w:' + source)
            expression = re.sub(r"(?<!')\b[A-Za-z_]\w*\b", replace, text)
            lines.append((f'w:{net}', expression))
            wires.add(net)
    outputs = {}
    for index, key in enumerate(changed):
        net = sinks_patched[key]
        if net in wires:
            outputs[f'out:{index}'] = escaped(f'w:{net}')
        else:
            port, inverted = leaf_inputs[net]
            outputs[f'out:{index}'] = ('~' if inverted else '') + escaped(port)
    forms = {'cone': (lines, outputs)}

    # Write each changed sink as its old net joined with a difference term
    # The term is a sum of products over the layout nets near the change,
    # read off the simulated values: it must agree with the new function
    # wherever the join passes it on, and is free elsewhere. The proof below
    # checks the result.
    variables = set(found_net for found_net, _ in found.values())
    sink_nets = {}
    for key in changed:
        name = layout_registers[key[1]] if key[0] == 'register' else key[1]
        sink_nets[key] = layout.instances[name][1][key[2]] if key[0] != 'port' else key[1]
    for name in layout.cone(list(sink_nets.values())):
        variables.update(layout.inputs(name))
    for net in list(variables):
        variables.update(by_value.get(value_layout(net), []))
    # Of nets with one value, the one nearest to the changed sinks is read,
    # and a port's net only where no buffered copy exists, so that a new
    # path keeps the input buffer's delay for hold.
    centre = centroid(list(anchors.values()))

    def preference(net):
        reach = min((distance(p, centre) for p in net_points(net)), default=1e9)
        return (net in layout.ports, reach, net)
    signatures = {}
    for net in sorted(variables, key=preference):
        signature = value_layout(net)
        ones = signature.bit_count()
        if 0 < ones < words and layout.leaf_key(net) not in (('const', '0'), ('const', '1')):
            signatures.setdefault(signature, net)
    literals = [(net, False, value) for value, net in signatures.items()]
    literals += [(net, True, value ^ mask) for value, net in signatures.items()]
    lines = []
    outputs = {}
    for index, key in enumerate(changed):
        old = value_layout(sink_nets[key])
        new = value_patched(sinks_patched[key])
        old_port = escaped(f'in:{sink_nets[key]}')
        best = None
        for join, care in (('&', old), ('|', old ^ mask), ('^', mask)):
            if (join == '&' and new & ~old) or (join == '|' and old & ~new):
                continue
            target = new ^ old if join == '^' else new
            for inverted in (False, True):
                wanted = (target ^ mask if inverted else target) & care
                cubes = cover(wanted, ~wanted & care & mask, literals)
                if cubes is None:
                    continue
                cost = sum(len(cube) for cube in cubes)
                if best is None or cost < best[0]:
                    best = (cost, join, inverted, cubes)
        if best is None:
            continue
        _, join, inverted, cubes = best
        terms = ' | '.join('(' + ' & '.join(('~' if negated else '') + escaped(f'in:{net}') for net, negated in cube)
                           + ')' for cube in cubes) or "1'b0"
        lines.append((f'term:{index}', ('~' if inverted else '') + f'({terms})'))
        outputs[f'out:{index}'] = f'{old_port} {join} {escaped(f"term:{index}")}'
        log(f'{" ".join(key[1:])}: old net {sink_nets[key]} {join} a term of {best[0]} literals')
    if len(outputs) == len(changed):
        forms['difference'] = (lines, outputs)

    # Map each form onto the spare kinds and keep the smaller
    results = {}
    for form, (lines, outputs) in forms.items():
        results[form] = map_change(lines, outputs, arguments.work, f'change_{form}')
        log(f'{form} form: {len(results[form][0])} spare gates')
    form = min(results, key=lambda name: len(results[name][0]))
    gates, bit_names, mapped = results[form]
    log(f'the {form} form is taken, mapped onto {len(gates)} spare gates: '
        + ', '.join(f'{n} {SPARE_GATES[t][0]}' for t, n in sorted(
            {t: sum(1 for g in gates if g['type'] == t) for t in {g['type'] for g in gates}}.items())))

    # Name the sources of each gate and sink
    # A bit is an input port of the change (a layout net), the output of a
    # new gate, or a constant.
    driver_gate = {gate['output']: index for index, gate in enumerate(gates)}

    def source(bit):
        if bit in ('0', '1'):
            return ('const', bit)
        if bit in driver_gate:
            return ('gate', driver_gate[bit])
        name = bit_names.get(bit, '')
        if name.startswith('in:'):
            return ('net', name[3:])
        fail(f'bit {bit} of the mapped change has no source')

    sink_sources = {}
    for index, key in enumerate(changed):
        bits = mapped['ports'][f'out:{index}']['bits']
        sink_sources[key] = source(bits[0])

    # Prove the layout with the change equal to the patched netlist
    flavour = re.search(r'_ASAP7_75t_\w+$', layout.instances[layout_registers[changed[0][1]]][0]
                        if changed[0][0] == 'register' else '_ASAP7_75t_L').group(0)

    def gate_net(index):
        return f'metal_gate_{index}'

    def source_net(value):
        kind, item = value
        if kind == 'gate':
            return gate_net(item)
        if kind == 'net':
            return item
        return f"1'b{item}"

    for index, gate in enumerate(gates):
        master = SPARE_GATES[gate['type']][1] + flavour
        if master not in cells:
            fail(f'no Liberty cell {master}')
        pins = {pin: source_net(source(bit)) for pin, bit in zip(SPARE_GATES[gate['type']][2], gate['inputs'])}
        pins['Y'] = gate_net(index)
        layout.instances[f'metal_gate_{index}'] = (master, pins)
        layout.driver[gate_net(index)] = (f'metal_gate_{index}', 'Y')
    for index, gate in enumerate(gates):
        for pin, net in layout.instances[f'metal_gate_{index}'][1].items():
            if pin != 'Y':
                layout.loads[net].append((f'metal_gate_{index}', pin))
    proof = {f'changed{index}': ((source_net(sink_sources[key]), False), (sinks_patched[key], False))
             for index, key in enumerate(changed) if sink_sources[key][0] != 'const'}
    failed = prove_equal(layout, patched, proof, arguments.work, 'proof')
    if failed:
        fail(f'the {form} form differs from the patched netlist at {", ".join(sorted(failed))}')
    log(f'the layout with the change is proven equal to the patched netlist at the {len(proof)} changed sinks')

    # Move each changed sink up its own buffer chain
    # A register input behind a hold or repair buffer that drives it alone
    # takes the change at the buffer's input, which keeps the base's hold
    # delay in front of the register.
    rewired = {}
    for key in changed:
        if key[0] == 'port':
            rewired[key] = ('port', key[1], None)
            continue
        name = layout_registers[key[1]] if key[0] == 'register' else key[1]
        pin = key[2]
        net = layout.instances[name][1][pin]
        while net in layout.driver and len(layout.loads[net]) == 1 and net not in layout.ports:
            driver, _ = layout.driver[net]
            master = layout.instances[driver][0]
            if not re.match(r'(BUF|HB)', master):
                break
            name, pin = driver, 'A'
            net = layout.instances[driver][1]['A']
        rewired[key] = ('pin', name, pin)

    # Choose the spare of each gate
    # A gate's reference point is the centroid of the points that it joins:
    # the nearest pin of each layout net that it reads, the gates that it
    # reads and feeds, and the changed sinks that it feeds. The points are
    # found over a few rounds, since neighbouring gates pull on each other.
    spares = defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        match = SPARE.match(name)
        if not match or name not in places:
            continue
        outputs_used = [p for p in pins if pin_info(cells[master], p)[0] == 'output']
        tied = all(n == f'spare_{match.group(1)}_tie_lo' for p, n in pins.items()
                   if pin_info(cells[master], p)[0] != 'output' and p != 'CLK')
        if outputs_used or not tied:
            continue
        kind = match.group(2)
        kind = {'inv2': 'inv', 'inv4': 'inv', 'buf2': 'buf', 'buf4': 'buf'}.get(kind, kind)
        spares[kind].append(name)
    loads_of = defaultdict(list)
    for index, gate in enumerate(gates):
        for bit in gate['inputs']:
            if source(bit)[0] == 'gate':
                loads_of[source(bit)[1]].append(('gate', index))
    for key, (kind, value) in sink_sources.items():
        if kind == 'gate':
            loads_of[value].append(('sink', key))

    estimate = {}
    for index in range(len(gates)):
        feeds = [anchors[v] for k, v in loads_of[index] if k == 'sink']
        estimate[index] = centroid(feeds) if feeds else centroid(list(anchors.values()))

    def joined_points(index):
        gate = gates[index]
        points = []
        for bit in gate['inputs']:
            kind, value = source(bit)
            if kind == 'net':
                candidates = net_points(value)
                if candidates:
                    points.append(min(candidates, key=lambda p: distance(p, estimate[index])))
            elif kind == 'gate':
                points.append(estimate[value])
        for kind, value in loads_of[index]:
            points.append(estimate[value] if kind == 'gate' else sink_point(rewired_key(value)))
        return points

    def rewired_key(key):
        kind, name, pin = rewired[key]
        return ('port', name) if kind == 'port' else ('cell', name, pin)

    for _ in range(20):
        estimate = {index: centroid(joined_points(index) or [estimate[index]]) for index in estimate}
    # A gate may also land on a spare of another kind with some inputs tied
    # low or joined: an inverter on a NAND2 or NOR2 with both inputs joined
    # or on an XNOR2 with one input tied low, a NAND2 on an AOI22 with one
    # pair tied low. Its own kind is taken where one lies within the bound.
    # Nothing is put on a group's tie-high cell, because that cell has no
    # connection in the base and the sign-off counts it as added once it
    # gets one.
    substitutes = {
        'inv': [('inv', ['A']), ('nand2', ['A', 'A']), ('nor2', ['A', 'A']), ('xnor2', ['A', '0'])],
        'nand2': [('nand2', ['A', 'B']), ('aoi22', ['A', 'B', '0', '0'])],
    }
    assignment = {}
    wiring = {}
    taken = set()
    for index in sorted(estimate, key=lambda i: len(spares[SPARE_GATES[gates[i]['type']][0]])):
        kind = SPARE_GATES[gates[index]['type']][0]
        options = []
        for rank, (spare_kind, inputs) in enumerate(substitutes.get(kind, [(kind, None)])):
            for name in spares[spare_kind]:
                if name not in taken:
                    reach = distance(places[name][1:], estimate[index])
                    options.append((reach > arguments.bound, rank, reach, name, spare_kind, inputs))
        if not options:
            fail(f'no free spare {kind} left')
        beyond, _, reach, best, spare_kind, inputs = min(options)
        if beyond:
            fail(f'gate {index} ({kind}) has no free spare within {arguments.bound} um of its reference point '
                 f'({estimate[index][0]:.2f}, {estimate[index][1]:.2f}); the nearest, {best}, is {reach:.1f} um away')
        assignment[index] = best
        taken.add(best)
        own_pins = SPARE_GATES[gates[index]['type']][2]
        spare_pins = next(entry[2] for entry in SPARE_GATES.values() if entry[0] == spare_kind) \
            if spare_kind not in ('inv', 'buf') else ['A']
        if inputs is None:
            inputs = own_pins
        wiring[index] = [(pin, ('const', text) if text in ('0', '1') else gates[index]['inputs'][own_pins.index(text)])
                         for pin, text in zip(spare_pins, inputs)]

    # Write the patch
    def source_text(bit):
        kind, value = bit if isinstance(bit, tuple) else source(bit)
        if kind == 'gate':
            return f'gate {assignment[value]}'
        if kind == 'net':
            return f'net {{{value}}}'
        return f'const {value}'

    # Find the revision bits that move
    # A bit is read from the cell of its pair whose output has loads.
    revision = []
    pairs_of = defaultdict(dict)
    for name in layout.instances:
        match = REVISION.search(name)
        if match:
            pairs_of[(name[:match.start()], int(match.group(1)))][match.group(2)] = name
    for (prefix, bit), cells_of_pair in sorted(pairs_of.items()):
        sides = {}
        for netlist_name, netlist in (('layout', layout), ('patched', patched)):
            for side, name in cells_of_pair.items():
                net = next(iter(netlist.instances.get(name, (None, {}))[1].values()), None)
                if net and netlist.loads.get(net):
                    sides[netlist_name] = side
        if len(sides) != 2:
            fail(f'revision bit {bit} of {prefix or "the level"} is read from neither cell of its pair')
        if sides['layout'] != sides['patched']:
            revision.append((bit, cells_of_pair[sides['layout']], cells_of_pair[sides['patched']]))

    with open(arguments.out, 'w') as file:
        file.write('# Metal-only ECO patch, written by flow/metal_patch.py\n\n')
        for index in sorted(assignment, key=lambda i: order_of(i, gates, source)):
            connections = ' '.join(f'{pin} {{{source_text(bit)}}}' for pin, bit in wiring[index])
            file.write(f'metal_gate {assignment[index]} {{{connections}}}\n')
        for key in changed:
            kind, name, pin = rewired[key]
            value = sink_sources[key]
            text = f'gate {assignment[value[1]]}' if value[0] == 'gate' else \
                f'net {{{value[1]}}}' if value[0] == 'net' else f'const {value[1]}'
            if kind == 'port':
                file.write(f'metal_sink {{port {{{name}}}}} {{{text}}}\n')
            else:
                file.write(f'metal_sink {{pin {{{name}}} {pin}}} {{{text}}}\n')
        for bit, old, new in revision:
            file.write(f'metal_revision {{{old}}} {{{new}}}\n')

    report = {
        'changed': [{'sink': ' '.join(key[1:]), 'rewired': ' '.join(v for v in rewired[key][1:] if v),
                     'source': ' '.join(str(v) for v in sink_sources[key]) if sink_sources[key][0] != 'gate'
                     else assignment[sink_sources[key][1]]} for key in changed],
        'gates': [{'spare': assignment[index], 'kind': SPARE_GATES[gates[index]['type']][0],
                   'inputs': [f'{pin} {source_text(bit)}' for pin, bit in wiring[index]],
                   'reference': [round(v, 3) for v in estimate[index]],
                   'distance': round(distance(places[assignment[index]][1:], estimate[index]), 3)}
                  for index in sorted(assignment)],
        'layout_nets': sorted({value for _, (value, _) in found.items()}),
        'new_patched_gates': len(cone_gates),
        'revision': [{'bit': bit, 'from': old, 'to': new} for bit, old, new in revision],
        'sinks_compared': len(pairs),
    }
    with open(arguments.json, 'w') as file:
        json.dump(report, file, indent=1)
    for item in report['gates']:
        log(f'{item["spare"]} ({item["kind"]}) {item["distance"]:.1f} um from its reference point, reads '
            + ', '.join(item['inputs']))
    for bit, old, new in revision:
        log(f'revision bit {bit}: {old} to {new}')
    log(f'patch written to {arguments.out}')


def order_of(index, gates, source):
    """Depth of a gate from the change's inputs, so that every gate follows its sources."""
    depth = 0
    for bit in gates[index]['inputs']:
        kind, value = source(bit)
        if kind == 'gate':
            depth = max(depth, order_of(value, gates, source) + 1)
    return depth


if __name__ == '__main__':
    main()
