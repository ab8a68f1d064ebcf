#!/usr/bin/env python3
import argparse
import math
import re
import sys

NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"top_bumps: {message}")


def read_def(path):
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = stripe.search(line)
                if shape and net in straps:
                    width = int(shape.group(1))
                    x1, y1 = int(shape.group(2)), int(shape.group(3))
                    x2 = x1 if shape.group(4) == "*" else int(shape.group(4))
                    y2 = y1 if shape.group(5) == "*" else int(shape.group(5))
                    if x1 == x2:
                        straps[net].append((x1, min(y1, y2), max(y1, y2), width))

    # CHECKS
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None or len(die) < 4:
        fail(f"{path}: no DIEAREA")
    xs, ys = die[0::2], die[1::2]
    outline = tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys)))
    for name, found in straps.items():
        if not found:
            fail(f"{path}: no vertical M9 straps on {name}")
    scaled = {name: [tuple(value / units for value in strap) for strap in found]
              for name, found in straps.items()}
    return outline, scaled


def bump_sites(outline, pitch, pad, origin):
    # Sites whose pad reaches over the die are kept, so that the edge columns
    # and rows still feed the straps under them.
    x_low, y_low, x_high, y_high = outline
    x_origin, y_origin = x_low + origin[0], y_low + origin[1]
    radius = pad / 2
    column = math.floor((x_low - radius - x_origin) / pitch) + 1
    first_row = math.floor((y_low - radius - y_origin) / pitch) + 1
    while x_origin + column * pitch - radius < x_high:
        row = first_row
        while y_origin + row * pitch - radius < y_high:
            x = x_origin + column * pitch
            y = y_origin + row * pitch
            net = NETS[(column + row) % 2]
            yield net, x, y
            row += 1
        column += 1


def sources(outline, straps, pitch, pad, points, origin):
    found = {net: [] for net in NETS}
    radius = pad / 2
    step = pad / points
    x_low, y_low, x_high, y_high = outline
    bumps = {net: 0 for net in NETS}
    for net, x, y in bump_sites(outline, pitch, pad, origin):
        inside = x - radius >= x_low and x + radius <= x_high and y - radius >= y_low and y + radius <= y_high
        fed = 0
        for strap_x, low, high, width in straps[net]:
            # The strap's whole width must lie under the round pad, which
            # leaves a chord of this half length for the V9 array.
            reach = abs(strap_x - x) + width / 2
            if reach >= radius:
                continue
            half = math.sqrt(radius * radius - reach * reach)
            count = max(1, round(2 * half / step))
            for k in range(count):
                point_y = y - half + 2 * half * (k + 0.5) / count
                if low + width / 2 <= point_y <= high - width / 2:
                    found[net].append((strap_x, point_y))
                    fed += 1
        if inside and fed == 0:
            fail(f"the {net} pad at ({x:.3f}, {y:.3f}) lies over no {net} strap on M9")
        if fed:
            bumps[net] += 1
    for net in NETS:
        if not found[net]:
            fail(f"no {net} source lies on an M9 strap")
    return found, bumps


def main():
    parser = argparse.ArgumentParser(description="Supply sources of pfx_top from the chip's micro-bump array.")
    parser.add_argument("def_file", help="layout with the M9 mesh")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in x and y (um)")
    parser.add_argument("--size", type=float, required=True, help="diameter of a bump pad (um)")
    parser.add_argument("--points", type=int, required=True, help="source points across a pad along a strap")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="a VDD bump, from the die's south-west corner (default: half a pitch in both)")
    parser.add_argument("--toml", help="[power] sources for sign-off (default: standard output)")
    parser.add_argument("--vsrc", help="prefix of NET.vsrc files for the layout tool's drop analysis")
    parser.add_argument("--volts", type=float, default=0.7, help="supply in the VDD source file")
    args = parser.parse_args()

    if args.pitch <= 0 or not 0 < args.size < args.pitch or args.points < 1:
        fail("the pad must be smaller than the pitch, and points at least 1")

    origin = args.origin or (args.pitch / 2, args.pitch / 2)
    outline, straps = read_def(args.def_file)
    found, bumps = sources(outline, straps, args.pitch, args.size, args.points, origin)

    # SIGN-OFF SOURCES
    command = " ".join(["scripts/top_bumps.py"] + sys.argv[1:])
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    lines = [f"# Generated by {command}; do not edit.",
             f"# Die {width:.3f} x {height:.3f} um. Micro-bumps of {args.size:g} um on a {args.pitch:g} um array,",
             f"# VDD and VSS in a checkerboard with VDD at ({origin[0]:g}, {origin[1]:g}) from the south-west corner,",
             f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS pads over the M9 straps.",
             "[power]"]
    for net in NETS:
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found[net])
        lines.append(f"sources.{net} = [{entries}]")
    text = "\n".join(lines) + "\n"
    if args.toml:
        with open(args.toml, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)

    # LAYOUT TOOL SOURCES
    if args.vsrc:
        strap_width = straps["VDD"][0][3]
        for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
            with open(f"{args.vsrc}{net}.vsrc", "w") as handle:
                for x, y in found[net]:
                    handle.write(f"{x:.3f}, {y:.3f}, {strap_width:g}, {volts}\n")

    for net in NETS:
        print(f"{net}: {bumps[net]} pads, {len(found[net])} source points", file=sys.stderr)


if __name__ == "__main__":
    main()
