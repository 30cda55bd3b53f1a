#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict


# Read the Liberty functions

def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as file:
        return file.read()


def liberty_cells(paths):
    """Return {cell: {'pins': {pin: (direction, function)}, 'state': {var: inverted}, 'kind': str}}."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cells.setdefault(name, parse_cell(body))
    return cells


BRACE = re.compile(r'[{}]')


def group_body(text, open_index):
    depth = 0
    for match in BRACE.finditer(text, open_index):
        depth += 1 if match.group() == '{' else -1
        if depth == 0:
            return text[open_index + 1:match.start()]
    raise ValueError('unbalanced Liberty group')


def parse_cell(body):
    cell = {'pins': {}, 'state': {}, 'kind': 'logic', 'next_state': None}
    if re.search(r'\bclock_gating_integrated_cell\b', body):
        cell['kind'] = 'gate'
    flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
    if flop:
        cell['kind'] = 'flop'
        cell['state'] = {flop.group(1): False, flop.group(2): True}
        next_state = re.search(r'next_state\s*:\s*"([^"]+)"', group_body(body, flop.end() - 1))
        cell['next_state'] = next_state.group(1) if next_state else None
    elif re.search(r'\b(latch|statetable)\s*\(', body) and cell['kind'] == 'logic':
        cell['kind'] = 'latch'
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
        pin_body = group_body(body, match.end() - 1)
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
        function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
        cell['pins'][match.group(1)] = (direction.group(1) if direction else 'input',
                                        function.group(1) if function else None)
    for match in re.finditer(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
        bus_body = group_body(body, match.end() - 1)
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', bus_body)
        cell['pins'][match.group(1)] = (direction.group(1) if direction else 'input', None)
        if cell['kind'] == 'logic':
            cell['kind'] = 'macro'
    return cell


def pin_info(cell, pin):
    """Direction and function of a pin, or of the bus that a bit belongs to."""
    return cell['pins'].get(pin) or cell['pins'].get(pin.split('[')[0], ('input', None))


def compile_function(expression, width_mask):
    """Turn a Liberty function into a Python expression over pin variables."""
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'\b1\b', 'MASK', re.sub(r'\b0\b', 'ZERO', text))
    text = re.sub(r"(\w+)'", r'(~\1)', text)
    # Implicit AND between adjacent operands
    text = re.sub(r'([\w)])\s+(?=[\w(~])', r'\1 & ', text.strip())
    return text


# Read the netlists

IDENT = r'(\\\S+|[A-Za-z_][\w$]*)'


def read_netlist(path):
    """Return ports {name: direction} and instances {name: (master, {pin: net})} of the top module."""
    text = read_text(path)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    ports = {}
    for match in re.finditer(r'\b(input|output)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);', text):
        direction = match.group(1)
        for name in match.group(5).split(','):
            name = clean(name.strip())
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    widths = {}
    for match in re.finditer(r'\b(?:wire|input|output)\s+\[(\d+):(\d+)\]\s*([^;]+);', text):
        for name in match.group(3).split(','):
            widths[clean(name.strip())] = (int(match.group(1)), int(match.group(2)))
    instances = {}
    statement = re.compile(r'(?<=;)\s*([A-Za-z_]\w*)\s+' + IDENT + r'\s*\((.*?)\)\s*(?=;)', re.S)
    body = text[text.index(');') + 1:] if ');' in text else text
    for match in statement.finditer(body):
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if master in ('input', 'output', 'wire', 'assign', 'module', 'endmodule'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)', connections):
            connection = (pin.group(2) or '').strip()
            if connection.startswith('{'):
                bits = [clean(bit.strip()) for bit in connection[1:-1].split(',')]
            elif clean(connection) in widths:
                high, low = widths[clean(connection)]
                step = -1 if high >= low else 1
                bits = [f'{clean(connection)}[{bit}]' for bit in range(high, low + step, step)]
            elif connection:
                pins[pin.group(1)] = clean(connection)
                continue
            else:
                continue
            for index, bit in enumerate(bits):
                pins[f'{pin.group(1)}[{len(bits) - 1 - index}]'] = bit
        instances[name] = (master, pins)
    return ports, instances


def clean(name):
    return name[1:] if name.startswith('\\') else name


def register_key(name):
    """Register names lose the synthesis suffix, which follows the kind of flop."""
    return re.sub(r'\$_[A-Za-z0-9_]+_$', '', name)


# Simulate both netlists from shared random values

class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.register_master = {register_key(name): master for name, (master, _) in self.instances.items()}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f'eco_patch: no Liberty cell for {master} ({name})')
            for pin, net in pins.items():
                direction = pin_info(cell, pin)[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def leaf_key(self, net):
        """Name a value that both netlists share, or None for logic."""
        if net in ('1\'b0', '1\'b1'):
            return ('const', net[-1])
        if net in self.ports and self.ports[net] == 'input':
            return ('port', net)
        if net not in self.driver:
            return ('undriven', net)
        name, pin = self.driver[net]
        master, _ = self.instances[name]
        cell = self.cells[master]
        if cell['kind'] == 'logic':
            if master.startswith('TIEHI'):
                return ('const', '1')
            if master.startswith('TIELO'):
                return ('const', '0')
            return None
        if cell['kind'] == 'flop':
            return ('register', register_key(name), pin)
        return ('cell', name, pin)

    def sinks(self):
        """Every input of a flop, clock gate or macro, and every output port, but clocks."""
        result = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell['kind'] == 'logic':
                continue
            for pin, net in pins.items():
                direction = pin_info(cell, pin)[0]
                if direction != 'output' and not re.match(r'(CLK|clk|CK)$', pin):
                    key = ('register', register_key(name), pin) if cell['kind'] == 'flop' else ('cell', name, pin)
                    result[key] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                result[('port', port)] = port
        return result

    def simulate(self, leaves, mask):
        values = {}
        functions = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    values[current] = leaf_value(key, leaves, mask, self)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                inputs = [pins[p] for p, (d, _) in self.cells[master]['pins'].items()
                          if d != 'output' and p in pins]
                missing = [n for n in inputs if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                key = (master, pin)
                if key not in functions:
                    expression = self.cells[master]['pins'][pin][1]
                    if expression is None:
                        sys.exit(f'eco_patch: {master}/{pin} has no function')
                    functions[key] = compile(compile_function(expression, mask), key[0], 'eval')
                scope = {p: values[n] for p, n in pins.items() if n in values}
                scope.update(MASK=mask, ZERO=0)
                values[current] = eval(functions[key], {}, scope) & mask
            return values[net]

        return value


def random_word(mask):
    """Random values for one leaf, a third of them mostly 0 and a third mostly 1.

    Decodes of wide fields, such as one register address, are then hit often
    enough to tell nets apart.
    """
    width = mask.bit_length()
    third = width // 3
    uniform = random.getrandbits(width)
    sparse = random.getrandbits(width) & random.getrandbits(width) & random.getrandbits(width)
    dense = ~(random.getrandbits(width) & random.getrandbits(width) & random.getrandbits(width))
    low = (1 << third) - 1
    middle = ((1 << (2 * third)) - 1) ^ low
    return ((uniform & low) | (sparse & middle) | (dense & ~(low | middle))) & mask


def leaf_value(key, leaves, mask, netlist):
    if key[0] == 'const':
        return mask if key[1] == '1' else 0
    if key[0] == 'register':
        _, register, pin = key
        state = leaves.setdefault(('state', register), random_word(mask))
        master = netlist.register_master[register]
        function = netlist.cells[master]['pins'][pin][1]
        inverted = netlist.cells[master]['state'].get(function.strip().lstrip('!'), False)
        if function.strip().startswith('!'):
            inverted = not inverted
        return state ^ mask if inverted else state
    return leaves.setdefault(key, random_word(mask))


# Write the cones

def cone(netlist, net, value, reuse, gates, order):
    """Add the gates behind net that the database lacks to gates, in order from the leaves.

    A net whose value the database already computes is taken from there, so
    the copy stops at it.
    """
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if netlist.leaf_key(current) is not None or current in reuse:
            continue
        name, _ = netlist.driver[current]
        if name in gates:
            continue
        master, pins = netlist.instances[name]
        inputs = [n for p, n in pins.items() if pin_info(netlist.cells[master], p)[0] != 'output']
        if expanded:
            gates[name] = True
            order.append(name)
        else:
            stack.append((current, True))
            stack.extend((n, False) for n in inputs if n not in reuse)


def source_of(netlist, net, names, reuse):
    if net in reuse:
        return ['net', reuse[net]]
    key = netlist.leaf_key(net)
    if key is None:
        return ['gate', netlist.driver[net][0]]
    if key[0] == 'register':
        return ['pin', names[key[1]], key[2]]
    if key[0] == 'cell':
        return ['pin', key[1], key[2]]
    if key[0] == 'const':
        return ['const', key[1]]
    if key[0] == 'port':
        return ['port', key[1]]
    sys.exit(f'eco_patch: net {net} has no driver')


def layout_sink_net(layout, key, names):
    """The net on a sink in the start database."""
    if key[0] == 'register':
        instance = layout.instances.get(names.get(key[1]))
        return instance[1].get(key[2]) if instance else None
    if key[0] == 'cell':
        instance = layout.instances.get(key[1])
        return instance[1].get(key[2]) if instance else None
    return key[1]


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--after', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the start database, for its register names')
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--words', type=int, default=4096, help='random values per leaf')
    arguments = parser.parse_args()

    random.seed(1)
    cells = liberty_cells(arguments.libs)
    print(f'eco_patch: {len(cells)} Liberty cells')
    before = Netlist(arguments.before, cells)
    after = Netlist(arguments.after, cells)
    print(f'eco_patch: {len(before.instances)} cells before, {len(after.instances)} after')

    # Compare every sink on shared random leaves
    mask = (1 << arguments.words) - 1
    leaves = {}
    value_before = before.simulate(leaves, mask)
    value_after = after.simulate(leaves, mask)
    sinks_before = before.sinks()
    sinks_after = after.sinks()
    if set(sinks_before) != set(sinks_after):
        added = sorted(set(sinks_after) - set(sinks_before))
        removed = sorted(set(sinks_before) - set(sinks_after))
        sys.exit(f'eco_patch: sinks differ, added {added[:10]}, removed {removed[:10]}')
    changed = [key for key in sorted(sinks_after)
               if value_before(sinks_before[key]) != value_after(sinks_after[key])]
    print(f'eco_patch: {len(sinks_after)} sinks compared on {arguments.words} random values, {len(changed)} changed')

    # Simulate the start database on the same values
    # Its nets are the candidates for reuse. Values that are nearly constant
    # on the random words are not trusted to identify a net.
    layout = Netlist(arguments.layout, cells)
    names = {register_key(name): name for name in layout.instances}
    value_layout = layout.simulate(leaves, mask)
    database_nets = {}
    for net in sorted(layout.driver):
        name, _ = layout.driver[net]
        master = layout.instances[name][0]
        if layout.cells[master]['kind'] != 'logic' or master.startswith(('BUF', 'HB', 'TIE')):
            continue
        database_nets.setdefault(value_layout(net), net)
    print(f'eco_patch: {len(layout.instances)} cells in the start database, {len(database_nets)} distinct net values')

    def reusable(net):
        signature = value_after(net)
        ones = bin(signature).count('1')
        if min(ones, arguments.words - ones) < 8:
            return None
        return database_nets.get(signature)

    # Mend a changed input with one gate where that serves
    # The new value is looked for as a gate of two inputs on the input's
    # present net and one net of the database, possibly inverted. Only the
    # nets where the present value says nothing need not agree.
    rectified = {}
    candidates = sorted(database_nets.items(), key=lambda item: item[1])
    forms = (('AND2x2_ASAP7_75t_R', False), ('OR2x2_ASAP7_75t_R', False),
             ('AND2x2_ASAP7_75t_R', True), ('OR2x2_ASAP7_75t_R', True))
    for key in changed:
        present = layout_sink_net(layout, key, names)
        if present is None or present not in layout.driver:
            continue
        old = value_layout(present)
        new = value_after(sinks_after[key])
        for master, inverted in forms:
            care = old if master.startswith('AND') else ~old & mask
            if master.startswith('AND') and new & ~old & mask:
                continue
            if master.startswith('OR') and old & ~new & mask:
                continue
            wanted = new & care
            for signature, net in candidates:
                value = signature ^ mask if inverted else signature
                ones = bin(value & care).count('1')
                if (value & care) == wanted and 8 <= ones <= bin(care).count('1') - 8:
                    rectified[key] = (master, present, net, inverted)
                    break
            if key in rectified:
                break
    print(f'eco_patch: {len(rectified)} changed inputs mended with one gate')

    # Find the logic of the changed cones that the database already has
    reuse = {}
    for key in changed:
        if key in rectified:
            continue
        stack = [sinks_after[key]]
        while stack:
            net = stack.pop()
            if net in reuse or after.leaf_key(net) is not None:
                continue
            found = reusable(net)
            if found is not None:
                reuse[net] = found
                continue
            name, _ = after.driver[net]
            master, pins = after.instances[name]
            stack.extend(n for p, n in pins.items() if pin_info(cells[master], p)[0] != 'output')
    print(f'eco_patch: {len(reuse)} nets of the changed cones taken from the start database')

    # Write the cones of the changed sinks
    gates = {}
    order = []
    for key in changed:
        if key not in rectified:
            cone(after, sinks_after[key], value_after, reuse, gates, order)
    with open(arguments.out, 'w') as file:
        file.write('# Functional ECO patch, generated by flow/eco_patch.py\n')
        file.write(f'# {len(changed)} changed sinks, {len(order)} gates in their cones\n\n')
        for name in order:
            master, pins = after.instances[name]
            inputs = []
            output = None
            for pin, net in pins.items():
                if pin_info(cells[master], pin)[0] == 'output':
                    output = pin
                else:
                    inputs.append(pin + ' ' + tcl_word(' '.join(source_of(after, net, names, reuse))))
            file.write(f'eco_gate {tcl_word(name)} {master} {output} {{{" ".join(inputs)}}}\n')
        for index, (key, (master, present, net, inverted)) in enumerate(sorted(rectified.items())):
            other = f'{{net {net}}}'
            if inverted:
                file.write(f'eco_gate {{mend{index}_inverter}} INVx1_ASAP7_75t_R Y {{A {{net {net}}}}}\n')
                other = f'{{gate mend{index}_inverter}}'
            file.write(f'eco_gate {{mend{index}}} {master} Y {{A {{net {present}}} B {other}}}\n')
        file.write('\n')
        mended = {key: index for index, key in enumerate(sorted(rectified))}
        for key in changed:
            if key in mended:
                source = f'gate mend{mended[key]}'
            else:
                source = ' '.join(source_of(after, sinks_after[key], names, reuse))
            if key[0] == 'register':
                target = f'pin {tcl_word(names[key[1]])} {key[2]}'
            elif key[0] == 'cell':
                target = f'pin {tcl_word(key[1])} {key[2]}'
            else:
                target = f'port {tcl_word(key[1])}'
            file.write(f'eco_sink {{{target}}} {{{source}}}\n')
            print(f'eco_patch: changed {" ".join(key[1:])}')
    print(f'eco_patch: {len(order)} gates in the changed cones, written to {arguments.out}')


if __name__ == '__main__':
    main()
