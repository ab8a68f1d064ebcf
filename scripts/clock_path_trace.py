#!/usr/bin/env python3
"""Trace one register's clock path back through a routed DEF.

For each net from the register's clock pin back to the clock port, print the
driver (instance, cell, place), its sinks, the half perimeter of the places
of its pins, the routed wire by layer and the box that the wire covers.
Instance places are the cells' origins, so the half perimeter is a close
estimate, not a pin-exact figure.

Usage: clock_path_trace.py DEF INSTANCE [INSTANCE ...]

Exits 1 when an instance, its clock pin or a net's driver is not found in
the DEF, or when a net on the path has no routed wire.
"""
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}
CLOCK_INPUTS = {"A", "CLK"}
MAX_LEVELS = 16


def fail(message):
    print(f"clock path trace: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """Return places {inst: (cell, x, y)}, nets {name: (conns, wires)}, units."""
    places, nets = {}, {}
    units = None
    section = None
    current = None
    text_net = []
    with open(path) as handle:
        for line in handle:
            s = line.strip()
            if s.startswith("UNITS DISTANCE MICRONS"):
                units = int(s.split()[3])
            if s.startswith("COMPONENTS "):
                section = "components"
                continue
            if s.startswith("NETS "):
                section = "nets"
                continue
            if s.startswith("END COMPONENTS") or s.startswith("END NETS"):
                if section == "nets" and current is not None:
                    nets[current] = parse_net(text_net)
                section = None
                continue
            if section == "components" and s.startswith("- "):
                m = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", s)
                if m:
                    places[m.group(1)] = (m.group(2), int(m.group(3)), int(m.group(4)))
            elif section == "nets":
                if s.startswith("- "):
                    if current is not None:
                        nets[current] = parse_net(text_net)
                    current = s.split()[1]
                    text_net = [s]
                else:
                    text_net.append(s)
    if units is None:
        fail(f"no UNITS line in {path}")
    return places, nets, units


def parse_net(lines):
    text = " ".join(lines)
    head, _, routing = text.partition("+ ROUTED")
    conns = re.findall(r"\( (\S+) (\S+) \)", head)
    wires = {}
    box = [None, None, None, None]
    for segment in re.split(r"\bNEW\b", routing):
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        last = None
        for xs, ys in points:
            if last is None:
                x, y = int(xs), int(ys)
            else:
                x = last[0] if xs == "*" else int(xs)
                y = last[1] if ys == "*" else int(ys)
                wires[layer] = wires.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            box = [min(v for v in (box[0], x) if v is not None), min(v for v in (box[1], y) if v is not None),
                   max(v for v in (box[2], x) if v is not None), max(v for v in (box[3], y) if v is not None)]
    return conns, wires, box


def trace(places, nets, units, inst):
    by_pin = {}
    for name, (conns, _, _) in nets.items():
        for cinst, cpin in conns:
            by_pin[(cinst, cpin)] = name
    if inst not in places:
        fail(f"instance {inst} not in the DEF")
    current, pin = inst, "CLK"
    print(f"register {inst} ({places[inst][0]}) at ({places[inst][1] / units:.3f}, {places[inst][2] / units:.3f}) um")
    for level in range(MAX_LEVELS):
        net = by_pin.get((current, pin))
        if net is None:
            fail(f"no net on {current}/{pin}")
        conns, wires, box = nets[net]
        drivers = [(i, p) for i, p in conns if i == "PIN" or p in OUTPUT_PINS]
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        dinst, dpin = drivers[0]
        xs = [places[i][1] for i, _ in conns if i in places]
        ys = [places[i][2] for i, _ in conns if i in places]
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / units if xs else 0.0
        total = sum(wires.values()) / units
        if total == 0:
            fail(f"net {net} has no routed wire")
        layers = ", ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(wires.items()))
        if dinst == "PIN":
            where = f"port {dpin}"
        else:
            cell, x, y = places[dinst]
            where = f"{dinst} ({cell}) at ({x / units:.3f}, {y / units:.3f})"
        print(f"level {level}: net {net}, driver {where}, {len(conns) - 1} sinks, "
              f"half perimeter {hpwl:.1f} um, wire {total:.1f} um ({layers}), "
              f"wire box ({box[0] / units:.1f}, {box[1] / units:.1f}) to ({box[2] / units:.1f}, {box[3] / units:.1f})")
        if dinst == "PIN":
            return
        current = dinst
        candidates = [p for (i, p) in by_pin if i == dinst and p in CLOCK_INPUTS]
        if not candidates:
            fail(f"no clock input found on {dinst}")
        pin = "CLK" if "CLK" in candidates else candidates[0]
    fail(f"no clock port within {MAX_LEVELS} levels of {inst}")


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    places, nets, units = read_def(sys.argv[1])
    for inst in sys.argv[2:]:
        trace(places, nets, units, inst)


if __name__ == "__main__":
    main()
