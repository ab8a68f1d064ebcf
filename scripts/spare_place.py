#!/usr/bin/env python3
"""Spare cell groups in the fill room of the top's spine, as edits for the layout tool."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Connectivity, Netlist, read_lef_directions  # noqa: E402

# GROUP
# Function, master and count of one group, in the order they are placed. The
# XOR and XNOR gates are LVT, since the FF view of the RVT ones lacks their
# A to Y arcs.
GROUP = [
    ('flop', 'SDFHx1_ASAP7_75t_R', 2),
    ('nand4', 'NAND4xp75_ASAP7_75t_R', 2),
    ('nor4', 'NOR4xp75_ASAP7_75t_R', 2),
    ('aoi22', 'AOI22x1_ASAP7_75t_R', 1),
    ('oai22', 'OAI22x1_ASAP7_75t_R', 1),
    ('nand3', 'NAND3x1_ASAP7_75t_R', 1),
    ('nor3', 'NOR3x1_ASAP7_75t_R', 1),
    ('xor2', 'XOR2x2_ASAP7_75t_L', 1),
    ('xnor2', 'XNOR2x2_ASAP7_75t_L', 1),
    ('and2', 'AND2x2_ASAP7_75t_R', 4),
    ('or2', 'OR2x2_ASAP7_75t_R', 4),
    ('nand2', 'NAND2x1_ASAP7_75t_R', 4),
    ('nor2', 'NOR2x1_ASAP7_75t_R', 4),
    ('buf', 'BUFx2_ASAP7_75t_R', 2),
    ('buf', 'BUFx4_ASAP7_75t_R', 2),
    ('inv', 'INVx1_ASAP7_75t_R', 2),
    ('inv', 'INVx2_ASAP7_75t_R', 2),
]
TIE = 'TIELOx1_ASAP7_75t_R'
TIES = 2
SCAN_PINS = {'CLK', 'SE', 'SI'}
ORIENTATIONS = {'N': 'R0', 'FS': 'MX', 'S': 'R180', 'FN': 'MY'}


# LIBRARY
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == 'END' and words[1] == macro:
                macro = None
    return sizes


# LAYOUT
def read_def(path):
    scale, rows, components, blockages = 1000, [], {}, []
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            scale = int(words[3])
        elif words[0] == 'ROW':
            rows.append({'x': int(words[3]), 'y': int(words[4]), 'orient': words[5],
                         'sites': int(words[7]), 'step': int(words[11])})
        elif words[0] in ('COMPONENTS', 'BLOCKAGES'):
            section = words[0]
        elif words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
        elif section == 'COMPONENTS' and words[0] == '-':
            match = re.search(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if match:
                components[words[1].replace('\\', '')] = (words[2], int(match.group(2)), int(match.group(3)),
                                                          match.group(4))
        elif section == 'BLOCKAGES' and 'PLACEMENT' in words:
            numbers = [int(n) for n in re.findall(r'-?\d+', line)]
            blockages.append(numbers[-4:])
    return scale, rows, components, blockages


def spine_band(components, sizes, scale):
    """The rows between the south lanes' top edge and the north lanes' bottom edge."""
    south, north = [], []
    for name, (master, x, y, orient) in components.items():
        if master != 'pfx_lane':
            continue
        height = sizes['pfx_lane'][1] * scale
        (north if orient in ('FS', 'MX', 'S') else south).append((y, y + height))
    if not south or not north:
        sys.exit('no lanes in the layout')
    return max(top for _, top in south), min(bottom for bottom, _ in north)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--reach', type=float, required=True, help='R of the spare rule, um')
    parser.add_argument('--spread', type=float, default=4.0, help='planned half width of a group, um')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--report', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    directions = read_lef_directions(args.lef)
    scale, rows, components, blockages = read_def(args.layout)
    low, high = spine_band(components, sizes, scale)
    core_left = min(r['x'] for r in rows)
    core_right = max(r['x'] + r['sites'] * r['step'] for r in rows)
    height = int(round(sizes[TIE][1] * scale))

    # GROUP PITCH
    # A site at the band's edge, halfway between two groups, must reach the
    # far side of either group within R, with the group a few rows high.
    reach = args.reach * scale
    vertical = (high - low) / 2 + 3 * height
    horizontal = math.sqrt(reach * reach - vertical * vertical) - args.spread * scale
    if horizontal <= 0:
        sys.exit('the spine is too high for the reach')
    pitch = 2 * horizontal
    count = math.ceil((core_right - core_left) / pitch)
    pitch = (core_right - core_left) / count
    centre_y = (low + high) / 2
    centres = [(core_left + (index + 0.5) * pitch, centre_y) for index in range(count)]

    # FILL ROOM
    # Room in each spine row that no cell but a filler takes, outside the
    # lanes' keep-outs.
    row_of = {r['y']: r for r in rows if low <= r['y'] and r['y'] + height <= high}
    taken = defaultdict(list)
    fillers = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if y not in row_of:
            continue
        width = int(round(sizes[master][0] * scale))
        (fillers if master.startswith('FILLER') else taken)[y].append((x, x + width, name))
    free = {}
    for y, row in row_of.items():
        edges = [(row['x'], row['x'] + row['sites'] * row['step'])]
        blocked = sorted([(start, end) for start, end, _ in taken[y]] +
                         [(b[0], b[2]) for b in blockages if b[1] < y + height and y < b[3]])
        runs = []
        position = edges[0][0]
        for start, end in blocked:
            if start > position:
                runs.append([position, start])
            position = max(position, end)
        if position < edges[0][1]:
            runs.append([position, edges[0][1]])
        free[y] = runs

    def take(width, target):
        best = None
        for y, runs in free.items():
            step = row_of[y]['step']
            origin = row_of[y]['x']
            dy = y + height / 2 - target[1]
            if abs(dy) > reach:
                continue
            for index, (start, end) in enumerate(runs):
                if end - start < width:
                    continue
                x = min(max(target[0] - width / 2, start), end - width)
                x = origin + math.floor((x - origin) / step) * step
                if x < start:
                    x += step
                if x + width > end:
                    continue
                distance = math.hypot(x + width / 2 - target[0], dy)
                if best is None or distance < best[0]:
                    best = (distance, y, index, int(x))
        if best is None:
            sys.exit(f'no fill room for a cell of {width} near {target}')
        _, y, index, x = best
        start, end = free[y][index]
        free[y][index:index + 1] = [r for r in ([start, x], [x + width, end]) if r[1] > r[0]]
        return x, y, row_of[y]['orient']

    cells = []
    for group, centre in enumerate(centres):
        number = defaultdict(int)
        for function, master, copies in GROUP:
            for _ in range(copies):
                name = f'spare_g{group:02d}_{function}_{number[function]}'
                number[function] += 1
                width = int(round(sizes[master][0] * scale))
                cells.append((name, master, group) + take(width, centre))
        for index in range(TIES):
            width = int(round(sizes[TIE][0] * scale))
            offset = (index - (TIES - 1) / 2) * args.spread * scale
            cells.append((f'spare_g{group:02d}_tie_{index}', TIE, group) + take(width, (centre[0] + offset, centre[1])))

    removed = set()
    placed = defaultdict(list)
    for name, master, group, x, y, orient in cells:
        placed[y].append((x, x + int(round(sizes[master][0] * scale))))
    for y, items in fillers.items():
        for start, end, name in items:
            if any(start < right and left < end for left, right in placed.get(y, [])):
                removed.add(name)

    # CONNECTIONS
    # Inputs go to the nearer tie of the group, and flops to the nearest
    # ungated leaf of clk and ahead of the nearest flop of its chains.
    netlist = Netlist(args.netlist)
    connectivity = Connectivity(netlist, directions)

    def root(net, seen=0):
        driver = connectivity.driver.get(net)
        if driver is None or seen > 50:
            return None, False
        if driver[0] == 'PORT':
            return driver[1], False
        instance = driver[0]
        master = connectivity.master(instance)
        inputs = [netlist.resolve(n) for p, n in connectivity.pins(instance).items()
                  if not connectivity.is_output(instance, p)]
        if master.startswith('ICG'):
            source, _ = root(netlist.resolve(connectivity.pins(instance)['CLK']), seen + 1)
            return source, True
        if len(inputs) == 1:
            return root(inputs[0], seen + 1)
        return None, False

    def centre_of(name):
        master, x, y, orient = components[name]
        width, tall = sizes.get(master, (0, 0))
        return x + width * scale / 2, y + tall * scale / 2

    leaves, free_flops = {}, []
    for name, (master, pins) in netlist.cells.items():
        if master.startswith('SDF') and 'CLK' in pins and name in components:
            net = netlist.resolve(pins['CLK'])
            source, gated = root(net)
            if source == args.clock and not gated:
                free_flops.append(name)
                driver = connectivity.driver[net][0]
                leaves.setdefault(net, centre_of(driver))
    if not leaves:
        sys.exit(f'no ungated leaf of {args.clock}')

    nets, connections, disconnections, notes = [], [], [], []
    ties = {}
    for name, master, group, x, y, orient in cells:
        if master == TIE:
            net = name + '_low'
            nets.append(net)
            connections.append((name, 'L', net))
            ties.setdefault(group, []).append((x, y, net))
    chain_inputs = {}
    for name, master, group, x, y, orient in cells:
        if master == TIE:
            continue
        point = (x + sizes[master][0] * scale / 2, y + height / 2)
        tie = min(ties[group], key=lambda t: abs(t[0] - point[0]) + abs(t[1] - point[1]))[2]
        for pin, direction in sorted(directions[master].items()):
            if direction == 'input' and not (master.startswith('SDF') and pin in SCAN_PINS):
                connections.append((name, pin, tie))
        if master.startswith('SDF'):
            leaf = min(leaves, key=lambda n: math.dist(leaves[n], point))
            nearest = min(free_flops, key=lambda n: math.dist(centre_of(n), point))
            scan_in = chain_inputs.get(nearest, netlist.resolve(connectivity.pins(nearest)['SI']))
            scan_out = name + '_scan'
            nets.append(scan_out)
            connections += [(name, 'CLK', leaf), (name, 'SE', netlist.resolve(connectivity.pins(nearest)['SE'])),
                            (name, 'SI', scan_in), (name, 'QN', scan_out)]
            chain_inputs[nearest] = scan_out
            notes.append(f'{name}: clock {leaf}, scan ahead of {nearest}')
    for nearest, source in sorted(chain_inputs.items()):
        disconnections.append((nearest, 'SI'))
        connections.append((nearest, 'SI', source))

    # OUTPUT
    def escaped(text):
        return '{' + text.replace('[', '\\[').replace(']', '\\]') + '}'

    with open(args.output, 'w') as out:
        out.write(f'# Generated by scripts/spare_place.py from {args.layout}; do not edit.\n')
        out.write('set spare_fillers {\n' + ''.join(f'  {escaped(n)}\n' for n in sorted(removed)) + '}\n')
        out.write('set spare_nets {\n' + ''.join(f'  {{{n}}}\n' for n in nets) + '}\n')
        out.write('set spare_cells {\n')
        for name, master, group, x, y, orient in cells:
            out.write(f'  {{{name} {master} {x} {y} {ORIENTATIONS[orient]}}}\n')
        out.write('}\n')
        out.write('set spare_disconnect {\n' + ''.join(f'  {{{escaped(n)} {p}}}\n' for n, p in disconnections) + '}\n')
        out.write('set spare_connect {\n' + ''.join(f'  {{{escaped(n)} {p} {{{net}}}}}\n'
                                                      for n, p, net in connections) + '}\n')

    functions = defaultdict(int)
    for name, master, group, x, y, orient in cells:
        functions[master] += 1
    spread = 0.0
    for name, master, group, x, y, orient in cells:
        point = (x + sizes[master][0] * scale / 2, y + height / 2)
        spread = max(spread, math.dist(point, centres[group]) / scale)
    with open(args.report, 'w') as out:
        out.write(f'spine rows: {low / scale:.3f} to {high / scale:.3f} um, core {core_left / scale:.3f} '
                  f'to {core_right / scale:.3f} um\n')
        out.write(f'reach R: {args.reach} um, group pitch {pitch / scale:.2f} um, groups {count}\n')
        out.write(f'spare cells: {len(cells)}, fillers taken: {len(removed)}\n')
        out.write(f'farthest cell from its group centre: {spread:.2f} um\n')
        for master in sorted(functions):
            out.write(f'  {master}: {functions[master]}\n')
        out.write('\n'.join(notes) + '\n')


if __name__ == '__main__':
    main()
