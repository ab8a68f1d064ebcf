#!/usr/bin/env python3
"""Derive a functional ECO's netlist change for a routed database.

The registers that the resynthesized netlist adds, and those named as
changed, take their fan-in cones from it. Cones end at registers, blocks
and ports of the release, which are found in the routed netlist by name.
Each new cell gets a place near what it connects to, new flops get the
nearest ungated clock leaf, scan enable and a place in the nearest chain,
and the result is written as Tcl data for the ECO stage.
"""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

FLOP_PATTERN = re.compile(r'^(DFF|SDF)')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
SCAN_FLOP = 'SDFHx1_ASAP7_75t_R'
STAGE_FLOP = 'SDFHx4_ASAP7_75t_R'
TIE_LOW = 'TIELOx1_ASAP7_75t_R'
TIE_HIGH = 'TIEHIx1_ASAP7_75t_R'
TAP_INVERTER = 'INVx1_ASAP7_75t_R'
RECEIVE_BUFFER = 'BUFx2_ASAP7_75t_R'
GLOBAL_SINKS = 100
GROUP_REACH = 30
MAX_CONE = 400


def base_name(name):
    return REGISTER_SUFFIX.sub('', name)


# NETLIST
class Netlist:
    def __init__(self, path):
        self.ports = {}            # bit name -> direction
        self.cells = {}            # instance -> (master, {pin: net})
        self.alias = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in self.statements(body):
            self.statement(statement)

    @staticmethod
    def statements(body):
        # escaped names may hold ';' only in theory; split on ';' outside them
        out, current, i = [], [], 0
        while i < len(body):
            c = body[i]
            if c == '\\':
                j = i
                while j < len(body) and not body[j].isspace():
                    j += 1
                current.append(body[i:j])
                i = j
                continue
            if c == ';':
                out.append(''.join(current).strip())
                current = []
            else:
                current.append(c)
            i += 1
        return [s for s in out if s]

    @staticmethod
    def net_name(token):
        token = token.strip()
        if token.startswith('\\'):
            return token[1:].strip()
        return token

    def statement(self, text):
        words = text.split(None, 1)
        if words[0] in ('input', 'output', 'inout'):
            rest = words[1]
            match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
            names = match.group(3) if match else rest
            for name in names.split(','):
                name = self.net_name(name)
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f'{name}[{bit}]'] = words[0]
                else:
                    self.ports[name] = words[0]
            return
        if words[0] == 'wire':
            return
        if words[0] == 'assign':
            left, right = words[1].split('=', 1)
            self.alias[self.net_name(left)] = self.net_name(right)
            return
        master = words[0]
        rest = words[1]
        if rest.startswith('\\'):
            end = re.search(r'\s', rest).start()
            instance, rest = rest[1:end], rest[end:]
        else:
            instance, rest = rest.split(None, 1)[0], rest.split(None, 1)[1]
        rest = rest.strip()
        assert rest.startswith('(') and rest.endswith(')'), text[:200]
        pins = {}
        for match in re.finditer(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', rest[1:-1]):
            value = match.group(2).strip()
            if value and not value.startswith('{'):
                pins[match.group(1)] = self.net_name(value)
        self.cells[instance] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1].rstrip(';').lower()
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_def_places(path):
    places, scale = {}, 1000.0
    in_components = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            scale = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (int(match.group(3)), int(match.group(4)))
    return places, scale


class Connectivity:
    """Drivers and loads of each net of a netlist."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.directions = directions
        for instance, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                net = netlist.resolve(net)
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f'no direction for {master}/{pin}')
                if direction == 'output':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[port] = ('PORT', port)

    def master(self, instance):
        return self.netlist.cells[instance][0]

    def pins(self, instance):
        return self.netlist.cells[instance][1]

    def is_output(self, instance, pin):
        return self.directions[self.master(instance)][pin] == 'output'


def drive(master):
    match = re.search(r'x(\d+)', master)
    return int(match.group(1)) if match else 0


def is_flop(master):
    return bool(FLOP_PATTERN.match(master))


def is_sequential_or_block(master, directions):
    return is_flop(master) or master.startswith('ICG') or 'ASAP7' not in master


# CONES
def cones(new, start_registers, changed, new_conn):
    targets = [name for name, (master, _) in new.cells.items()
               if is_flop(master) and base_name(name) not in start_registers]
    for name in changed:
        found = [n for n, (master, _) in new.cells.items() if is_flop(master) and base_name(n) == name]
        if len(found) != 1:
            sys.exit(f'changed register {name} matches {len(found)} flops of the new netlist')
        targets.append(found[0])
    cells, boundary = set(), {}
    for target in targets:
        size = len(cells)
        stack = [new.resolve(net) for pin, net in new_conn.pins(target).items() if pin not in ('CLK', 'QN', 'Q')]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                boundary[net] = ('const', net)
                continue
            driver = new_conn.driver.get(net)
            if driver is None:
                sys.exit(f'net {net} of the new netlist has no driver')
            instance, pin = driver
            if instance == 'PORT':
                boundary[net] = ('port', pin)
                continue
            master = new_conn.master(instance)
            if is_sequential_or_block(master, new_conn.directions):
                if is_flop(master) and base_name(instance) not in start_registers and instance not in targets:
                    sys.exit(f'new register {instance} is outside the targets')
                if is_flop(master) and instance in targets and base_name(instance) not in start_registers:
                    continue
                boundary[net] = ('cell', base_name(instance) if is_flop(master) else instance, pin)
                continue
            if instance in cells:
                continue
            cells.add(instance)
            for in_pin, in_net in new_conn.pins(instance).items():
                if not new_conn.is_output(instance, in_pin):
                    stack.append(new.resolve(in_net))
        if len(cells) - size > MAX_CONE:
            sys.exit(f'the cone of {target} holds {len(cells) - size} cells')
    return targets, cells, boundary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start-synth', required=True)
    parser.add_argument('--new-synth', required=True)
    parser.add_argument('--start-netlist', required=True)
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--changed', action='append', default=[])
    parser.add_argument('--near', action='append', default=[], help='PATTERN=INSTANCE: new registers placed at a cell of the release')
    parser.add_argument('--chain', action='append', default=[], help='REG,REG,...: stages spread evenly between the first and the last')
    parser.add_argument('--tap-inverted', action='append', default=[],
                        help='register pattern on a critical path: its output is read behind the inverter it drives, '
                        'and its clock leaf takes no new flop')
    parser.add_argument('--distributed', action='append', default=[], help='register whose output reaches the whole block, such as a reset')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--report', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    start_synth = Netlist(args.start_synth)
    start_registers = {base_name(n) for n, (m, _) in start_synth.cells.items() if is_flop(m)}
    new = Netlist(args.new_synth)
    new_conn = Connectivity(new, directions)
    targets, cone_cells, boundary = cones(new, start_registers, args.changed, new_conn)
    new_registers = [t for t in targets if base_name(t) not in start_registers]
    changed = [t for t in targets if base_name(t) in start_registers]

    routed = Netlist(args.start_netlist)
    conn = Connectivity(routed, directions)
    places, scale = read_def_places(args.start_def)
    routed_by_base = {}
    for name, (master, _) in routed.cells.items():
        if is_flop(master):
            routed_by_base[base_name(name)] = name

    def place_of(instance):
        if instance not in places:
            sys.exit(f'{instance} has no place in the start DEF')
        return places[instance]

    # BOUNDARY NETS IN THE ROUTED NETLIST
    def routed_net(kind):
        if kind[0] == 'port':
            net = kind[1]
            loads = conn.loads.get(net, [])
            if len(loads) == 1 and conn.master(loads[0][0]).startswith('BUF'):
                buffer = loads[0][0]
                out = [n for p, n in conn.pins(buffer).items() if conn.is_output(buffer, p)]
                return routed.resolve(out[0])
            return net
        if kind[0] == 'cell':
            name, pin = kind[1], kind[2]
            instance = routed_by_base.get(name, name if name in routed.cells else None)
            if instance is None:
                sys.exit(f'{name} is not in the routed netlist')
            return routed.resolve(conn.pins(instance)[pin])
        return None

    def copies(net):
        """The net and every net that buffers alone drive from it."""
        found, stack = [], [net]
        while stack:
            current = stack.pop()
            found.append(current)
            for instance, pin in conn.loads.get(current, []):
                master = conn.master(instance)
                if master.startswith('BUF') and not master.startswith('BUFx24'):
                    for out_pin, out_net in conn.pins(instance).items():
                        if conn.is_output(instance, out_pin):
                            stack.append(routed.resolve(out_net))
        return found

    def net_points(net):
        points = [place_of(i) for i, p in conn.loads.get(net, []) if i in places]
        if driver_place(net) is not None:
            points.append(driver_place(net))
        return points

    def driver_place(net):
        instance, pin = conn.driver[net]
        if instance == 'PORT':
            return None
        return place_of(instance)

    mapped = {}
    for net, kind in boundary.items():
        if kind[0] == 'const':
            continue
        mapped[net] = routed_net(kind)

    # Registers on a critical path are read behind the inverter that their
    # output already drives, through an inverter of the ECO's own, so that
    # their output net gains no load.
    inverted = {}
    tap_notes = []
    for net, kind in boundary.items():
        if kind[0] != 'cell' or kind[2] != 'QN':
            continue
        if not any(fnmatch.fnmatchcase(kind[1], pattern) for pattern in args.tap_inverted):
            continue
        inverters = [i for copy in copies(mapped[net]) for i, p in conn.loads.get(copy, [])
                     if conn.master(i).startswith('INV')]
        if not inverters:
            tap_notes.append(f'{kind[1]}: no inverter behind its output, read at the output')
            continue
        out = [n for p, n in conn.pins(inverters[0]).items() if conn.is_output(inverters[0], p)]
        inverted[net] = routed.resolve(out[0])
        tap_notes.append(f'{kind[1]}: read behind {inverters[0]}')

    # REGISTER PLACES
    # Registers go by their own inputs of the release, by a named cell, or
    # evenly along a chain of stages between two placed registers.
    anchor = {}
    global_nets = set()
    for net, routed_name in mapped.items():
        sinks = sum(len(conn.loads.get(n, [])) for n in copies(routed_name))
        place = driver_place(routed_name)
        distributed = boundary[net][0] == 'cell' and boundary[net][1] in args.distributed
        if sinks > GLOBAL_SINKS or place is None or distributed:
            global_nets.add(net)
        else:
            anchor[net] = place

    def cone_of(target):
        cells, inputs, stack, seen = set(), [], [new.resolve(new.cells[target][1]['D'])], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new_conn.driver.get(net)
            if driver and driver[0] in cone_cells:
                cells.add(driver[0])
                for pin, in_net in new_conn.pins(driver[0]).items():
                    if not new_conn.is_output(driver[0], pin):
                        stack.append(new.resolve(in_net))
            elif net in anchor:
                inputs.append(anchor[net])
        return cells, inputs

    register_place = {}
    for target in changed:
        register_place[target] = place_of(routed_by_base[base_name(target)])
    for rule in args.near:
        pattern, instance = rule.split('=')
        matched = [t for t in new_registers if fnmatch.fnmatchcase(base_name(t), pattern)]
        if not matched:
            sys.exit(f'--near {rule} matches no new register')
        for target in matched:
            register_place[target] = place_of(routed_by_base.get(instance, instance))
    for target in new_registers:
        inputs = cone_of(target)[1]
        if target not in register_place and inputs:
            register_place[target] = (sum(p[0] for p in inputs) / len(inputs), sum(p[1] for p in inputs) / len(inputs))
    for rule in args.chain:
        found = []
        for name in rule.split(','):
            match = [t for t in new_registers if base_name(t) == name]
            if len(match) != 1:
                sys.exit(f'--chain {rule}: {name} is not one new register')
            found.append(match[0])
        first, last = register_place.get(found[0]), register_place.get(found[-1])
        if first is None or last is None:
            sys.exit(f'--chain {rule}: its ends have no place')
        for index, target in enumerate(found[1:-1], 1):
            share = index / (len(found) - 1)
            register_place[target] = (first[0] + share * (last[0] - first[0]), first[1] + share * (last[1] - first[1]))
    for target in targets:
        if target not in register_place:
            sys.exit(f'register {target} has no place')

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # GROUPS
    # Registers within GROUP_REACH of each other form a group, and each group
    # gets its own copy of the gates that it needs, so that only registers
    # drive the nets between groups.
    group_of = {}
    groups = []
    for target in sorted(targets, key=lambda t: register_place[t]):
        near = [g for g in groups if any(distance(register_place[t], register_place[target]) <= GROUP_REACH * scale
                                         for t in g)]
        merged = [target]
        for g in near:
            merged += g
            groups.remove(g)
        groups.append(merged)
    for index, group in enumerate(groups):
        for target in group:
            group_of[target] = index
    group_cells = defaultdict(set)
    for target in targets:
        group_cells[group_of[target]] |= cone_of(target)[0]
    owners = defaultdict(list)
    for index, cells in group_cells.items():
        for cell in cells:
            owners[cell].append(index)

    # NEW CELLS AND NETS
    net_names = {}

    def eco_net(key):
        if key not in net_names:
            net_names[key] = 'eco1_net' + str(len(net_names))
        return net_names[key]

    def local_net(net, index):
        """The name of a new-netlist net as group index sees it."""
        if net in inverted:
            return ('new', eco_net(('tap', net, index)))
        if net in mapped:
            return ('routed', mapped[net])
        if net in ("1'b0", "1'b1"):
            return ('new', eco_net((net, index)))
        driver = new_conn.driver[net]
        if driver[0] in cone_cells and len(owners[driver[0]]) > 1:
            return ('new', eco_net((net, index)))
        if driver[0] in group_of and group_of[driver[0]] != index and group_loads(net, index) > 1:
            return ('new', eco_net(('receive', net, index)))
        return ('new', eco_net((net, None)))

    def group_loads(net, index):
        return sum(1 for instance, pin in new_conn.loads.get(net, [])
                   if index in owners.get(instance, []) or group_of.get(instance) == index)

    new_cells = {}
    cell_group = {}
    for cell in sorted(cone_cells):
        for index in owners[cell]:
            name = 'eco1_' + cell.strip('_') + (f'_g{index}' if len(owners[cell]) > 1 else '')
            master, pins = new.cells[cell]
            nets = {p: local_net(new.resolve(n), index) for p, n in pins.items()}
            if len(owners[cell]) > 1 and any(new.resolve(n) in global_nets for n in pins.values()):
                # a copy in each group drives that group alone, and loads the
                # released tree it reads as little as it can
                smallest = re.sub(r'x\d+[a-z]*_', 'x1_', master)
                if smallest in directions:
                    master = smallest
            new_cells[name] = [master, nets, cell]
            cell_group[name] = index
    for target in sorted(new_registers):
        master, pins = new.cells[target]
        index = group_of[target]
        # a register that drives a net across the spine to another group is
        # the strong flop, for the slew at the far end
        output = new.resolve(pins['QN'])
        remote = any(group_of.get(instance, index) != index or
                     any(owner != index for owner in owners.get(instance, []))
                     for instance, pin in new_conn.loads.get(output, []))
        new_cells[target] = [STAGE_FLOP if remote else SCAN_FLOP,
                             {p: local_net(new.resolve(n), index) for p, n in pins.items() if p != 'CLK'}, target]
        cell_group[target] = index
    # A register's output that several gates of another group read is
    # buffered once in that group, so the register drives one load across
    # the spine.
    for key, name in list(net_names.items()):
        if isinstance(key, tuple) and key[0] == 'receive':
            net, index = key[1], key[2]
            buffer = f'eco1_receive{len([c for c in new_cells if c.startswith("eco1_receive")])}_g{index}'
            new_cells[buffer] = [RECEIVE_BUFFER, {'A': ('new', eco_net((net, None))), 'Y': ('new', name)}, None]
            cell_group[buffer] = index
    tap_reads = {}
    for key, name in list(net_names.items()):
        if isinstance(key, tuple) and key[0] == 'tap':
            net, index = key[1], key[2]
            tap = f'eco1_tap{len([c for c in new_cells if c.startswith("eco1_tap")])}_g{index}'
            new_cells[tap] = [TAP_INVERTER, {'A': ('routed', inverted[net]), 'Y': ('new', name)}, None]
            cell_group[tap] = index
            tap_reads[tap] = boundary[net][1]
    for index in sorted(set(cell_group.values())):
        for value, master, pin in (("1'b0", TIE_LOW, 'L'), ("1'b1", TIE_HIGH, 'H')):
            if (value, index) in net_names:
                name = f'eco1_tie_{pin.lower()}_g{index}'
                new_cells[name] = [master, {pin: ('new', net_names[(value, index)])}, None]
                cell_group[name] = index

    # CELL PLACES
    # Gates stand at the middle of their group's registers.
    group_centre = {}
    for index, group in enumerate(groups):
        points = [register_place[t] for t in group]
        group_centre[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    position = {}
    for name, (master, pins, origin) in new_cells.items():
        position[name] = register_place.get(origin, group_centre[cell_group[name]])

    # CLOCK LEAVES, SCAN ENABLE AND CHAINS
    domain_cache = {}

    def clock_root(net):
        """The port that a clock net comes from, and whether a gate lies on the way."""
        if net in domain_cache:
            return domain_cache[net]
        driver = conn.driver.get(net)
        if driver is None:
            result = (None, False)
        elif driver[0] == 'PORT':
            result = (driver[1], False)
        else:
            instance = driver[0]
            master = conn.master(instance)
            inputs = {p: n for p, n in conn.pins(instance).items() if not conn.is_output(instance, p)}
            if master.startswith('ICG'):
                root, _ = clock_root(routed.resolve(inputs['CLK']))
                result = (root, True)
            elif len(inputs) == 1:
                result = clock_root(routed.resolve(list(inputs.values())[0]))
            else:
                result = (None, False)
        domain_cache[net] = result
        return result

    top_flops = []
    for name, (master, pins) in routed.cells.items():
        if master.startswith('SDF') and 'CLK' in pins:
            root, gated = clock_root(routed.resolve(pins['CLK']))
            if root == args.clock:
                top_flops.append((name, gated))
    leaves = {}
    for name, gated in top_flops:
        if not gated:
            net = routed.resolve(conn.pins(name)['CLK'])
            leaves.setdefault(net, driver_place(net))
    free_flops = [name for name, gated in top_flops if not gated]
    for name, gated in top_flops:
        if any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in args.tap_inverted):
            leaves.pop(routed.resolve(conn.pins(name)['CLK']), None)

    connections, disconnections, report = [], [], []
    chain_inputs = {}
    for name, (master, pins, origin) in sorted(new_cells.items()):
        for pin, (kind, net) in pins.items():
            if kind == 'routed' and len(copies(net)) > 1:
                options = [n for n in copies(net) if driver_place(n) is not None]
                if name in tap_reads and tap_reads[name] not in args.distributed:
                    # a tap loads the strongest copy, where it costs the path least
                    net = max(options, key=lambda n: (drive(conn.master(conn.driver[n][0])),
                                                      -distance(driver_place(n), position[name])))
                else:
                    # the copy whose wire runs nearest, by its driver and its loads
                    net = min(options, key=lambda n: min(distance(p, position[name]) for p in net_points(n)))
            connections.append((name, pin, net))
        if master in (SCAN_FLOP, STAGE_FLOP):
            leaf = min(leaves, key=lambda n: distance(leaves[n], position[name]))
            connections.append((name, 'CLK', leaf))
            nearest = min(free_flops, key=lambda n: distance(place_of(n), position[name]))
            connections.append((name, 'SE', routed.resolve(conn.pins(nearest)['SE'])))
            # the new flop goes ahead of the nearest one in its chain
            scan_in = chain_inputs.get(nearest, routed.resolve(conn.pins(nearest)['SI']))
            connections.append((name, 'SI', scan_in))
            if 'QN' not in pins:
                pins['QN'] = ('new', eco_net(('scan', name)))
                connections.append((name, 'QN', pins['QN'][1]))
            chain_inputs[nearest] = pins['QN'][1]
            report.append(f'{name}: clock {leaf}, scan ahead of {nearest}')
    for nearest, source in chain_inputs.items():
        disconnections.append((nearest, 'SI'))
        connections.append((nearest, 'SI', source))
    for target in changed:
        routed_target = routed_by_base[base_name(target)]
        kind, net = local_net(new.resolve(new.cells[target][1]['D']), group_of[target])
        disconnections.append((routed_target, 'D'))
        connections.append((routed_target, 'D', net))

    # OUTPUT
    def tcl(text):
        return '{' + text + '}'

    def escaped(text):
        # the database keeps a register's brackets escaped, as the release has them
        return tcl(text.replace('[', '\\[').replace(']', '\\]'))

    with open(args.output, 'w') as out:
        out.write('# Generated by scripts/eco_patch.py from ' + args.new_synth + '; do not edit.\n')
        out.write('set eco_nets {\n')
        for net in sorted(net_names.values()):
            out.write(f'  {tcl(net)}\n')
        out.write('}\n')
        out.write('set eco_cells {\n')
        for name, (master, pins, origin) in sorted(new_cells.items()):
            x, y = position[name]
            out.write(f'  {{{escaped(name)} {master} {int(x)} {int(y)}}}\n')
        out.write('}\n')
        out.write('set eco_disconnect {\n')
        for name, pin in disconnections:
            out.write(f'  {{{escaped(name)} {pin}}}\n')
        out.write('}\n')
        out.write('set eco_connect {\n')
        for name, pin, net in connections:
            out.write(f'  {{{escaped(name)} {pin} {tcl(net)}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as out:
        out.write(f'new registers: {len(new_registers)}\n')
        out.write(f'changed registers: {len(changed)} ({" ".join(changed)})\n')
        out.write(f'new cells: {len(new_cells)} ({len(cone_cells)} from the cones)\n')
        masters = defaultdict(int)
        for name, (master, pins, origin) in new_cells.items():
            masters[master] += 1
        for master in sorted(masters):
            out.write(f'  {master}: {masters[master]}\n')
        out.write('boundary nets:\n')
        for net, kind in sorted(boundary.items()):
            out.write(f'  {net}: {" ".join(kind)} -> {mapped.get(net)}\n')
        out.write('\n'.join(tap_notes + report) + '\n')
        out.write('places (um):\n')
        for name in sorted(new_cells):
            x, y = position[name]
            out.write(f'  {name}: {x / scale:.1f} {y / scale:.1f}\n')


if __name__ == '__main__':
    main()
