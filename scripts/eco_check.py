#!/usr/bin/env python3
"""Check the flops that an ECO added to a routed netlist: each must be clocked
from the named clock port through buffers alone, with no clock gate on the
way, and take its scan enable from the scan enable port."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Connectivity, Netlist, read_lef_directions  # noqa: E402


def new_flops(edits):
    text = open(edits).read()
    cells = re.search(r'set eco_cells \{(.*?)\n\}', text, re.S).group(1)
    names = [m.group(1) for m in re.finditer(r'\{\{([^}]+)\} (SDF\S+)', cells)]
    return [name.replace('\\[', '[').replace('\\]', ']') for name in names]


def spare_flops(edits):
    text = open(edits).read()
    cells = re.search(r'set spare_cells \{(.*?)\n\}', text, re.S).group(1)
    return [m.group(1) for m in re.finditer(r'\{(spare_\S+) SDF\S+', cells)]


def trace(conn, routed, net, allow_gate):
    """The port a net comes from through single-input cells, and the gates passed."""
    gates = []
    for _ in range(200):
        driver = conn.driver.get(net)
        if driver is None:
            return None, gates
        if driver[0] == 'PORT':
            return driver[1], gates
        instance = driver[0]
        master = conn.master(instance)
        inputs = {p: n for p, n in conn.pins(instance).items() if not conn.is_output(instance, p)}
        if master.startswith('ICG'):
            gates.append(instance)
            net = routed.resolve(inputs['CLK'])
        elif len(inputs) == 1:
            net = routed.resolve(list(inputs.values())[0])
        else:
            return None, gates + [instance]
    return None, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--edits', required=True, help='the ECO stage\'s eco_edits.tcl')
    parser.add_argument('--spares', help='the spare stage\'s spare_edits.tcl, whose flops are checked too')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--plant-gated', action='store_true',
                        help='clock the first new flop from a gated leaf, in memory, to see the check fail')
    args = parser.parse_args()

    routed = Netlist(args.netlist)
    conn = Connectivity(routed, read_lef_directions(args.lef))
    flops = new_flops(args.edits)
    if not flops:
        sys.exit('FAIL, no new flop in ' + args.edits)
    if args.spares:
        spares = spare_flops(args.spares)
        if not spares:
            sys.exit('FAIL, no spare flop in ' + args.spares)
        flops += spares

    if args.plant_gated:
        gated = next((net for net, (inst, pin) in conn.driver.items()
                      if inst != 'PORT' and conn.master(inst).startswith('ICG')), None)
        if gated is None:
            sys.exit('FAIL, no gated clock net to plant')
        master, pins = routed.cells[flops[0]]
        pins['CLK'] = gated
        conn = Connectivity(routed, conn.directions)

    faults = []
    for flop in flops:
        if flop not in routed.cells:
            faults.append(f'{flop} is not in the netlist')
            continue
        pins = routed.cells[flop][1]
        port, gates = trace(conn, routed, routed.resolve(pins.get('CLK', '')), True)
        if port != args.clock or gates:
            faults.append(f'{flop}: clock from {port} through {" ".join(gates) or "no gate"}')
        port, gates = trace(conn, routed, routed.resolve(pins.get('SE', '')), False)
        if port != args.scan_enable or gates:
            faults.append(f'{flop}: scan enable from {port}')
        if not pins.get('SI'):
            faults.append(f'{flop}: scan input open')
    for fault in faults:
        print(fault)
    if faults:
        print(f'FAIL, {len(faults)} faults on {len(flops)} new flops')
        sys.exit(1)
    print(f'PASS, {len(flops)} new flops on ungated {args.clock} leaves with {args.scan_enable}')


if __name__ == '__main__':
    main()
