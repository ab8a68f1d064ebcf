#!/usr/bin/env python3
"""Maps a logic patch onto the nearest free spare cells of a routed netlist, as metal-only edits."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Connectivity, Netlist, read_lef_directions  # noqa: E402
from spare_place import read_def, read_lef_sizes  # noqa: E402

FUNCTIONS = {'INV': 'inv', 'BUF': 'buf', 'AND2': 'and2', 'OR2': 'or2', 'NAND2': 'nand2', 'NOR2': 'nor2',
             'NAND3': 'nand3', 'NOR3': 'nor3', 'NAND4': 'nand4', 'NOR4': 'nor4', 'AOI22': 'aoi22',
             'OAI22': 'oai22', 'XOR2': 'xor2', 'XNOR2': 'xnor2'}
SPARE_NAME = re.compile(r'spare_g(\d+)_([a-z0-9]+)_(\d+)$')


def read_patch(path):
    steps = []
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if words[0] in ('gate', 'insert') and len(words) >= 4 and words[2] in FUNCTIONS:
            steps.append((words[0], words[1], words[2], words[3:]))
        elif words[0] == 'rewire' and len(words) == 3:
            steps.append(('rewire', None, None, words[1:]))
        else:
            sys.exit(f'{path}:{number}: not a step: {line.strip()}')
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--prefix', default='eco2')
    parser.add_argument('--report', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    sizes = read_lef_sizes(args.lef)
    scale, rows, components, blockages = read_def(args.layout)
    netlist = Netlist(args.netlist)
    connectivity = Connectivity(netlist, directions)
    steps = read_patch(args.patch)

    def centre(instance):
        if instance not in components:
            sys.exit(f'{instance} has no place in {args.layout}')
        master, x, y, orient = components[instance]
        width, height = sizes[master]
        return (x / scale + width / 2, y / scale + height / 2)

    def pin_net(reference):
        instance, pin = reference.rsplit('/', 1)
        if instance not in netlist.cells:
            sys.exit(f'{reference}: no such instance')
        pins = connectivity.pins(instance)
        if pin not in pins:
            sys.exit(f'{reference}: pin not connected')
        return netlist.resolve(pins[pin])

    def net_places(net):
        places = [centre(i) for i, p in connectivity.loads.get(net, []) if i in components]
        driver = connectivity.driver.get(net)
        if driver and driver[0] != 'PORT':
            places.append(centre(driver[0]))
        return places

    # FREE SPARES
    # A spare is free while every input sits on a tie net and its output is open.
    ties = {netlist.resolve(pins['L']) for name, (master, pins) in netlist.cells.items()
            if name.startswith('spare_') and master.startswith('TIELO')}
    free = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        match = SPARE_NAME.match(name)
        if not match or master.startswith(('TIE', 'SDF')):
            continue
        inputs = [netlist.resolve(n) for p, n in pins.items() if directions[master].get(p) == 'input']
        outputs = [p for p, n in pins.items() if directions[master].get(p) == 'output']
        if all(net in ties for net in inputs) and not outputs:
            free[match.group(2)].append(name)
    if not free:
        sys.exit('no free spare cells')

    # MAPPING
    # Gates that take over a net go first, to the cell nearest that net; each
    # other gate then goes nearest to its inputs and to the gates it feeds.
    gates = {name: (kind, function, inputs) for kind, name, function, inputs in steps if name}
    consumers = defaultdict(list)
    for name, (kind, function, inputs) in gates.items():
        for value in inputs:
            if value in gates:
                consumers[value].append(name)
    chosen = {}
    order = [n for n, g in gates.items() if g[0] == 'insert'] + \
        [n for n, g in reversed(list(gates.items())) if g[0] == 'gate']
    for name in order:
        kind, function, inputs = gates[name]
        points = []
        for value in inputs:
            if value not in gates:
                points += net_places(pin_net(value))
        for consumer in consumers[name]:
            points.append(centre(chosen[consumer]))
        if kind == 'insert':
            points.append(centre(inputs[0].rsplit('/', 1)[0]))
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        options = free[FUNCTIONS[function]]
        if not options:
            sys.exit(f'{name}: no free spare {function}')
        best = min(options, key=lambda s: (math.dist(centre(s), target), s))
        options.remove(best)
        chosen[name] = best

    # EDITS
    nets, disconnect, connect, touched = [], [], [], set()
    net_of = {}
    for name, (kind, function, inputs) in gates.items():
        spare = chosen[name]
        master, pins = netlist.cells[spare]
        input_pins = sorted(p for p in directions[master] if directions[master][p] == 'input')
        if len(input_pins) != len(inputs):
            sys.exit(f'{name}: {function} has {len(input_pins)} inputs, the patch gives {len(inputs)}')
        if kind == 'insert':
            instance, pin = inputs[0].rsplit('/', 1)
            taken = pin_net(inputs[0])
            moved = f'{args.prefix}_{name}_in'
            nets.append(moved)
            disconnect.append((instance, pin))
            connect.append((instance, pin, moved))
            net_of[name] = taken
            touched.add(taken)
            net_of[inputs[0]] = moved
        else:
            net_of[name] = f'{args.prefix}_{name}'
            nets.append(net_of[name])
    for name, (kind, function, inputs) in gates.items():
        spare = chosen[name]
        master, pins = netlist.cells[spare]
        input_pins = sorted(p for p in directions[master] if directions[master][p] == 'input')
        for pin, value in zip(input_pins, inputs):
            net = net_of[value] if value in net_of else pin_net(value)
            touched.add(netlist.resolve(pins[pin]))
            disconnect.append((spare, pin))
            connect.append((spare, pin, net))
            if net not in nets:
                touched.add(net)
        output = [p for p in directions[master] if directions[master][p] == 'output'][0]
        connect.append((spare, output, net_of[name]))
    for kind, name, function, inputs in steps:
        if kind == 'rewire':
            instance, pin = inputs[0].rsplit('/', 1)
            old, new = pin_net(inputs[0]), pin_net(inputs[1])
            touched |= {old, new}
            disconnect.append((instance, pin))
            connect.append((instance, pin, new))

    def escaped(text):
        return '{' + text.replace('[', '\\[').replace(']', '\\]') + '}'

    with open(args.output, 'w') as out:
        out.write(f'# Generated by scripts/spare_map.py from {args.patch} and {args.netlist}; do not edit.\n')
        out.write('set eco_nets {\n' + ''.join(f'  {{{n}}}\n' for n in nets) + '}\n')
        out.write('set eco_disconnect {\n' + ''.join(f'  {{{escaped(i)} {p}}}\n' for i, p in disconnect) + '}\n')
        out.write('set eco_connect {\n' + ''.join(f'  {{{escaped(i)} {p} {escaped(n)}}}\n' for i, p, n in connect)
                  + '}\n')
        out.write('set eco_touched {\n' + ''.join(f'  {escaped(n)}\n' for n in sorted(touched)) + '}\n')

    with open(args.report, 'w') as out:
        out.write('gate function spare distance_to_inputs_um distance_to_loads_um\n')
        for name, (kind, function, inputs) in gates.items():
            place = centre(chosen[name])
            sources = []
            for value in inputs:
                if value in gates:
                    sources.append(centre(chosen[value]))
                else:
                    driver = connectivity.driver.get(pin_net(value))
                    if kind == 'insert' and value == inputs[0]:
                        sources.append(centre(value.rsplit('/', 1)[0]))
                    elif driver and driver[0] != 'PORT':
                        sources.append(centre(driver[0]))
            if kind == 'insert':
                loads = [centre(i) for i, p in connectivity.loads.get(pin_net(inputs[0]), []) if i in components]
            else:
                loads = [centre(chosen[c]) for c in consumers[name]]
            far_in = max(math.dist(place, p) for p in sources)
            far_out = max(math.dist(place, p) for p in loads)
            out.write(f'{name} {function} {chosen[name]} {far_in:.1f} {far_out:.1f}\n')
        used = defaultdict(int)
        for name, (kind, function, inputs) in gates.items():
            used[function] += 1
        out.write('spares used: ' + ', '.join(f'{f} {n}' for f, n in sorted(used.items())) + '\n')
        out.write('spares left: ' + ', '.join(f'{f} {len(v)}' for f, v in sorted(free.items())) + '\n')
        out.write(f'nets touched: {len(touched) + len(nets)} ({len(nets)} new)\n')
        for net in sorted(touched):
            out.write(f'  {net}\n')


if __name__ == '__main__':
    main()
