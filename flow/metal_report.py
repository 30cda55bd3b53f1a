#!/usr/bin/env python3
"""Metal-only ECO report"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict


def read_def(path):
    """Components, the wiring of each net by layer, and the special nets' text of a DEF."""
    components, wiring, special = {}, defaultdict(set), []
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r'^(COMPONENTS|NETS|SPECIALNETS) ', stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith('END '):
                section = None
                continue
            if section == 'COMPONENTS' and stripped.startswith('- '):
                fields = stripped.split()
                place = re.search(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', stripped)
                components[fields[1]] = (fields[2], place.groups()[1:] if place else None)
            elif section == 'SPECIALNETS':
                special.append(stripped)
            elif section == 'NETS':
                if stripped.startswith('- '):
                    net = stripped.split()[1]
                match = re.search(r'(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(.*)', stripped)
                if match:
                    wiring[net].add((match.group(1), match.group(2)))
    return components, wiring, special


def via_layer(name):
    """The cut layer of a via named after its metals, such as VIA12 for V1."""
    match = re.match(r'VIA(\d)(\d)', name)
    return f'V{match.group(1)}' if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--results', required=True)
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--layers', nargs='+', required=True, help='metal layers that the change may alter')
    parser.add_argument('--report', required=True)
    parser.add_argument('--uses', required=True)
    args = parser.parse_args()
    results = args.results

    with open(os.path.join(results, 'metal_patch.json')) as handle:
        patch = json.load(handle)
    with open(os.path.join(results, 'eco_changes.txt')) as handle:
        changes = [line.split() for line in handle if line.strip()]
    with open(os.path.join(results, 'touched_nets.txt')) as handle:
        touched = [line.split(None, 2) for line in handle if line.strip()]
    with open(os.path.join(results, 'metal_timing.txt')) as handle:
        timing = [line.rstrip() for line in handle if line.strip()]
    with open(os.path.join(results, 'metal_checks.txt')) as handle:
        checks = dict(line.split() for line in handle if line.strip())
    with open(os.path.join(results, 'metal_hold.tcl')) as handle:
        hold = re.findall(r'metal_sink \{pin \{?([^ }]+)\}? (\w+)\} \{gate (\S+)\}', handle.read())

    # Compare the layouts
    print(f'metal_report: reading {args.base_def} and {args.def_file}')
    base_components, base_wiring, base_special = read_def(args.base_def)
    components, wiring, special = read_def(args.def_file)
    added = sorted(set(components) - set(base_components))
    removed = sorted(set(base_components) - set(components))
    resized = sorted(n for n in components if n in base_components and components[n][0] != base_components[n][0])
    moved = sorted(n for n in components if n in base_components and components[n][1] != base_components[n][1])
    def upper(layer, text):
        vias = re.findall(r'\bVIA(\d)(\d)', text)
        return layer not in args.layers or any(int(low) >= len(args.layers) for low, _ in vias)
    changed_upper = sorted(net for net in set(base_wiring) | set(wiring)
                           if {e for e in base_wiring.get(net, ()) if upper(*e)} != {e for e in wiring.get(net, ()) if upper(*e)})
    special_same = base_special == special

    # Layers of the new wiring
    # A path of two points or more is a wire segment on its layer.
    layers = defaultdict(int)
    layer, points = None, 0
    with open(os.path.join(results, 'metal_wires.tcl')) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == 'wire_path':
                layer, points = words[1], 0
            elif words and words[0] == 'wire_point':
                points += 1
                if points >= 2:
                    layers[layer] += 1
            elif words and words[0] in ('wire_tech_via', 'wire_via'):
                layers[via_layer(words[2])] += 1

    # Write the report
    lines = ['Metal-only ECO', '']
    lines.append(f'Sinks compared: {patch["sinks_compared"]}, changed: {len(patch["changed"])}')
    lines.append('')
    lines.append('Changed register inputs')
    for item in patch['changed']:
        lines.append(f'  {item["sink"]:45s} rewired at {item["rewired"]}, now from {item["source"]}')
    lines.append('')
    lines.append(f'New gates ({len(patch["gates"])}, on spares; distance from the centroid of the pins each joins)')
    for item in patch['gates']:
        lines.append(f'  {item["spare"]:18s} {item["kind"]:6s} {item["distance"]:5.1f} um  '
                     f'at ({item["reference"][0]:.2f}, {item["reference"][1]:.2f})  reads '
                     + ', '.join(item['inputs']))
    lines.append('')
    lines.append('Hold buffers (spares)')
    lines += [f'  {spare} ahead of {register}/{pin}' for register, pin, spare in hold] or \
        ['  none: every path through the change meets hold with the margin']
    lines.append('')
    freed = [words for words in changes if words[0] == 'freed']
    lines.append('Gates left without a load, inputs moved to a tie-low net')
    lines += [f'  {" ".join(words[1:])}' for words in freed] or ['  none']
    lines.append('')
    lines.append('Revision bits moved')
    lines += [f'  bit {item["bit"]}: {item["from"]} to {item["to"]}' for item in patch['revision']] or ['  none']
    lines.append('')
    routed = [words[1] for words in touched if words[0] == 'route']
    extended = [words[1] for words in touched if words[0] == 'extend']
    lines.append(f'Nets rerouted: {len(routed) + len(extended)} ({len(routed)} routed anew, '
                 f'{len(extended)} kept with a branch to new loads)')
    lines.append('  routed anew: ' + ' '.join(routed))
    lines.append('  extended:    ' + ' '.join(extended))
    lines.append('')
    lines.append('Layers of the new wiring (wire segments and vias)')
    lines.append('  ' + ', '.join(f'{layer} {count}' for layer, count in sorted(layers.items())))
    lines.append('')
    lines.append('Base kept')
    lines.append(f'  cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}')
    lines.append(f'  nets whose wiring above {args.layers[-1]} changed: {len(changed_upper)}')
    lines.append(f'  special nets (power grid) unchanged: {"yes" if special_same else "no"}')
    lines.append(f'  routing violations {checks["violations"]}, wiring faults {checks["wiring_faults"]}')
    lines.append('')
    lines.append('Worst slack through the change (func mode, extracted)')
    lines += [f'  {line}' for line in timing]
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    # Uses of the spares and revision cells
    feeds = defaultdict(set)
    by_output = {f'gate {item["spare"]}': item['spare'] for item in patch['gates']}
    readers = defaultdict(list)
    for item in patch['gates']:
        for text in item['inputs']:
            source = ' '.join(text.split()[1:])
            if source in by_output:
                readers[by_output[source]].append(item['spare'])
    for item in patch['changed']:
        stack = [item['source']]
        while stack:
            spare = stack.pop()
            if spare.startswith('spare_') and item['sink'] not in feeds[spare]:
                feeds[spare].add(item['sink'])
                stack += [s for s in by_output.values() if spare in readers[s]]
    with open(args.uses, 'w') as handle:
        handle.write('# name use\n')
        for item in patch['gates']:
            sinks = '+'.join(sorted(feeds[item['spare']])).replace(' ', '/')
            handle.write(f'{item["spare"]} {item["kind"]}_gate_for_{sinks}\n')
        for register, pin, spare in hold:
            handle.write(f'{spare} hold_buffer_for_{register}/{pin}\n')
        for item in patch['revision']:
            handle.write(f'{item["to"]} revision_bit_{item["bit"]}\n')
            handle.write(f'{item["from"]} open\n')
    if added or removed or resized or moved or changed_upper or not special_same:
        sys.exit('metal_report: the change touched the base beyond its layers, see ' + args.report)


if __name__ == '__main__':
    main()
