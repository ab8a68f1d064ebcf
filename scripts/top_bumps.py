#!/usr/bin/env python3
"""Bump pads of pfx_top as supply sources on the M9 mesh.

The pads form a regular array over the block, VDD and VSS in a checkerboard.
Each pad feeds the M9 straps of its own net that run under it, at several
points along each strap. The points are written as the [power] sources of the
sign-off configuration, and optionally as source files for the router's own
drop analysis.
"""
import argparse
import re
import sys


def read_def(path):
    """Die size and the M9 straps (x centre, y low, y high) of VDD and VSS, in um."""
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if shape and net in straps:
                    x1, y1 = int(shape.group(2)), int(shape.group(3))
                    x2 = x1 if shape.group(4) == "*" else int(shape.group(4))
                    y2 = y1 if shape.group(5) == "*" else int(shape.group(5))
                    if x1 == x2:
                        straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    for name, found in straps.items():
        if not found:
            sys.exit(f"{path}: no M9 straps on {name}")
    return die, straps


def pads(die, pitch, size):
    """Pad centres and nets: an array centred on the die, neighbours on opposite nets."""
    width, height = die
    columns = int((width - size) // pitch) + 1
    rows = int((height - size) // pitch) + 1
    x0 = (width - (columns - 1) * pitch) / 2
    y0 = (height - (rows - 1) * pitch) / 2
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield net, x0 + column * pitch, y0 + row * pitch


def sources(die, straps, pitch, size, points):
    found = {"VDD": [], "VSS": []}
    half = size / 2
    for net, x, y in pads(die, pitch, size):
        for strap_x, low, high in straps[net]:
            if abs(strap_x - x) > half:
                continue
            for k in range(points):
                offset = -half + size * (k + 0.5) / points
                point_y = min(max(y + offset, low), high)
                found[net].append((strap_x, point_y))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="layout with the power grid")
    parser.add_argument("--pitch", type=float, default=30.0, help="distance between neighbouring pads (um)")
    parser.add_argument("--size", type=float, default=16.0, help="side of a pad (um)")
    parser.add_argument("--points", type=int, default=3, help="source points along each strap under a pad")
    parser.add_argument("--toml", help="write the [power] sources here (default: standard output)")
    parser.add_argument("--vsrc", help="also write NET.vsrc files with this prefix")
    parser.add_argument("--volts", type=float, default=0.7, help="supply for the VDD source file")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    found = sources(die, straps, args.pitch, args.size, args.points)

    lines = [f"# bump pads of {args.size:g} um on a {args.pitch:g} um array, "
             f"{args.points} points on each M9 strap under a pad", "[power]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found[net])
        lines.append(f"sources.{net} = [{entries}]")
    text = "\n".join(lines) + "\n"
    if args.toml:
        with open(args.toml, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    if args.vsrc:
        for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
            with open(f"{args.vsrc}{net}.vsrc", "w") as handle:
                for x, y in found[net]:
                    handle.write(f"{x:.3f}, {y:.3f}, 1.6, {volts}\n")

    for net in ("VDD", "VSS"):
        print(f"{net}: {len(found[net])} source points", file=sys.stderr)


if __name__ == "__main__":
    main()
