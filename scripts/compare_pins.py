#!/usr/bin/env python3
"""Compare the signal pins of a revised layout with those of its start.

Every signal pin of the start must be in the revised DEF on the same layers,
with the same shapes at the same place (or moved by exactly the given shift
in y), and lie inside the revised die. The
supply pins are the grid's and are left out.
"""
import argparse
import sys

from layout_files import read_def


def placed_shapes(pin, shift=0):
    return sorted((layer, box[0] + pin.x, box[1] + pin.y + shift, box[2] + pin.x, box[3] + pin.y + shift, pin.orient)
                  for layer, box in zip(pin.layers, pin.boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--revised", required=True, help="DEF of the revised layout")
    parser.add_argument("--shift-y", type=float, default=0.0,
                        help="expected move of every pin in y, in um (the lane's pin edge)")
    args = parser.parse_args()

    start = read_def(args.start)
    revised = read_def(args.revised)
    signals = {name: pin for name, pin in start.pins.items() if pin.use not in ("POWER", "GROUND")}
    if not signals:
        sys.exit(f"FAIL, {args.start} has no signal pins")

    faults = []
    die = revised.die
    shift = round(args.shift_y * start.units)
    for name, pin in sorted(signals.items()):
        other = revised.pins.get(name)
        if other is None:
            faults.append(f"pin {name} is missing")
            continue
        if not pin.boxes or len(pin.boxes) != len(pin.layers):
            faults.append(f"pin {name} has no shape in the start layout")
            continue
        if placed_shapes(pin, shift) != placed_shapes(other):
            faults.append(f"pin {name} moved: {placed_shapes(pin, shift)} expected, {placed_shapes(other)} found")
            continue
        for layer, x1, y1, x2, y2, _ in placed_shapes(other):
            if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
                faults.append(f"pin {name} lies outside the revised die")
    extra = sorted(name for name, pin in revised.pins.items()
                   if pin.use not in ("POWER", "GROUND") and name not in signals)
    faults.extend(f"pin {name} is new" for name in extra)

    if faults:
        for fault in faults:
            print(fault)
        print(f"FAIL, {len(faults)} of {len(signals)} signal pins differ from {args.start}")
        sys.exit(1)
    moved = f", moved {args.shift_y:+.3f} um in y" if shift else ""
    print(f"PASS, {len(signals)} signal pins as in {args.start}{moved}")


if __name__ == "__main__":
    main()
