#!/usr/bin/env python3
"""Floorplan check of pfx_top on its DEF.

Lanes: two rows of four, the south row R0 and the north row MX, column c
holding u_lane{2c} (south) and u_lane{2c+1} (north), channels of at most
10 um, a spine of at least 20 um after revision B's cut.
Pins: none on the north edge, the hit interface on the west and the feature
output on the east inside the band that the spine covers in both revisions,
the hit pins on M4 and M6, every pin below revision B's north edge.
Supply: every M5 supply pin of every lane has a via stack of its own net
from the top's grid (with --tech-lef).
Placement (with --placed): no cell on a lane or its halo, and the top's
register groups in data-flow order from west to east.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import placed_shape, read_def as read_def_full, read_lef, read_lef_vias, read_macro_pins  # noqa: E402

MAX_CHANNEL = 10.0
MIN_BAND = 20.0
ORDER = ["u_dispatch.", "u_dispatch_column0.", "u_dispatch_column1.", "u_reg_bridge.",
         "u_dispatch_column2.", "u_dispatch_column3.", "u_score.", "u_out_stage."]


def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def lef_size(paths, macro):
    for path in paths:
        current = None
        for line in open(path):
            start = re.match(r"MACRO\s+(\S+)", line)
            if start:
                current = start.group(1)
            size = re.match(r"\s+SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if size and current == macro:
                return float(size.group(1)), float(size.group(2))
    sys.exit(f"no LEF gives the size of {macro}")


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    pins = {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    components[name] = (found.group(2), int(found.group(3)) / units,
                                        int(found.group(4)) / units, found.group(5))
            elif section == "pins":
                start = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if start:
                    pin = start.group(1).replace("\\", "")
                    pins[pin] = {"special": "SPECIAL" in line}
                layer = re.search(r"\+\s+LAYER\s+(\S+)", line)
                if layer and pin and "layer" not in pins[pin]:
                    pins[pin]["layer"] = layer.group(1)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place and pin and "x" not in pins[pin]:
                    pins[pin]["x"] = int(place.group(1)) / units
                    pins[pin]["y"] = int(place.group(2)) / units
    return die, components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan or placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, the lane's among them")
    parser.add_argument("--settings", default="flow/pfx_top.mk")
    parser.add_argument("--placed", action="store_true", help="also check the placement")
    parser.add_argument("--report", help="write the figures here")
    parser.add_argument("--tech-lef", help="the technology LEF, for the supply joins")
    parser.add_argument("--revision-b", action="store_true",
                        help="the DEF is revision B's, so no further cut is to come")
    args = parser.parse_args()

    values = settings(args.settings)
    cut = 0.0 if args.revision_b else float(values["TOP_REVB_LANE_CUT"])
    halo = float(values["MACRO_HALO_X"])
    lanes = values["TOP_LANES"].split()
    lane_width, lane_height = lef_size(args.lef, "pfx_lane")
    die, components, pins = read_def(args.def_file)
    faults = []
    figures = {"die_width_um": die[0], "die_height_um": die[1], "aspect": die[0] / die[1]}

    # LANES
    places = []
    for index, name in enumerate(lanes):
        if name not in components:
            faults.append(f"{name} is not placed")
            continue
        master, x, y, orient = components[name]
        column, north = divmod(index, 2)
        want = "FS" if north else "N"
        if orient != want:
            faults.append(f"{name} stands {orient}, wants {want}")
        places.append((column, north, x, y))
    if len(places) == len(lanes):
        for column in range(4):
            south = [p for p in places if p[0] == column and not p[1]][0]
            north = [p for p in places if p[0] == column and p[1]][0]
            if abs(south[2] - north[2]) > 1e-3:
                faults.append(f"column {column}: lanes at x {south[2]} and {north[2]}")
            if north[3] <= south[3]:
                faults.append(f"column {column}: the north lane is not above the south lane")
        for column in range(3):
            west = [p for p in places if p[0] == column][0][2]
            east = [p for p in places if p[0] == column + 1][0][2]
            channel = east - west - lane_width
            figures[f"channel_{column}_{column + 1}_um"] = channel
            if channel > MAX_CHANNEL + 1e-6 or channel < 0:
                faults.append(f"channel between columns {column} and {column + 1} is {channel:.3f} um")
        spine_low = max(p[3] for p in places if not p[1]) + lane_height
        spine_high = min(p[3] for p in places if p[1])
        band = (spine_low, spine_high - cut)
        figures["spine_um"] = spine_high - spine_low
        figures["pin_band_um"] = band[1] - band[0]
        if band[1] - band[0] < MIN_BAND:
            faults.append(f"the pin band is {band[1] - band[0]:.3f} um, under {MIN_BAND}")
    else:
        band = (0.0, 0.0)

    # PINS
    revb_height = die[1] - 2 * cut
    hit_layers = set()
    for name, pin in pins.items():
        if pin["special"] or "x" not in pin:
            continue
        x, y = pin["x"], pin["y"]
        edge = ("west" if x <= 0.5 else "east" if x >= die[0] - 0.5 else
                "south" if y <= 0.5 else "north" if y >= die[1] - 0.5 else "inside")
        want = "west" if name.startswith("hit_") else "east" if name.startswith("feat_") else "south"
        if edge != want:
            faults.append(f"pin {name} on the {edge} edge, wants {want}")
        if edge in ("west", "east") and not (band[0] <= y <= band[1]):
            faults.append(f"pin {name} at y {y:.3f}, outside the band {band[0]:.3f} to {band[1]:.3f}")
        if y > revb_height:
            faults.append(f"pin {name} at y {y:.3f}, above revision B's north edge {revb_height:.3f}")
        if name.startswith("hit_"):
            hit_layers.add(pin.get("layer"))
    if not {"M4", "M6"} <= hit_layers:
        faults.append(f"hit pins on {sorted(hit_layers)}, want M4 and M6")

    # SUPPLY JOINS
    # Every lane strap that the lane's abstract gives as a supply pin takes at
    # least one V5 cut of the top's grid, wherever the lane's grid put it.
    if args.tech_lef:
        full = read_def_full(args.def_file)
        units = full.units
        lefs = args.lef
        macros = read_lef(lefs)
        lane_pins = read_macro_pins(lefs, "pfx_lane")
        vias = {name: [(layer, tuple(round(v * units) for v in box)) for layer, box in shapes]
                for name, shapes in read_lef_vias([args.tech_lef]).items()}
        vias.update(full.via_defs)
        cuts = {}
        for net, name, x, y in full.special_vias:
            for layer, (x0, y0, x1, y1) in vias.get(name, []):
                if layer == "V5":
                    cuts.setdefault(net, []).append((x + x0, y + y0, x + x1, y + y1))
        joined = straps = 0
        for lane in lanes:
            component = full.components.get(lane)
            if component is None:
                continue
            for pin, (use, shapes) in sorted(lane_pins.items()):
                if use not in ("POWER", "GROUND"):
                    continue
                # A strap's pin shapes (the strap and its end tabs) count as one.
                columns = {}
                for layer, rect in shapes:
                    if layer == "M5":
                        box = placed_shape(component, macros, units, rect)
                        low = columns.setdefault((box[0], box[2]), [box[1], box[3]])
                        low[0], low[1] = min(low[0], box[1]), max(low[1], box[3])
                for (x0, x1), (y0, y1) in sorted(columns.items()):
                    straps += 1
                    box = (x0, y0, x1, y1)
                    count = sum(1 for c in cuts.get(pin, [])
                                if box[0] <= c[0] and c[2] <= box[2] and box[1] <= c[1] and c[3] <= box[3])
                    if count:
                        joined += count
                    else:
                        faults.append(f"{pin} pin of {lane} at x = {box[0] / units:.3f} um has no stack of the top")
        if not straps:
            faults.append("the lane's abstract gives no M5 supply pins")
        figures["lane_supply_pins"] = straps
        figures["lane_supply_cuts_v5"] = joined

    # PLACEMENT
    if args.placed:
        boxes = []
        for column, north, x, y in places:
            boxes.append((x - halo, y - halo, x + lane_width + halo, y + lane_height + halo))
        on_lanes = 0
        for name, (master, x, y, orient) in components.items():
            if master == "pfx_lane":
                continue
            if any(b[0] + 0.01 < x < b[2] - 0.01 and b[1] + 0.01 < y < b[3] - 0.01 for b in boxes):
                on_lanes += 1
                if on_lanes <= 5:
                    faults.append(f"cell {name} stands on a lane at {x:.3f} {y:.3f}")
        centres = []
        for prefix in ORDER:
            xs = [x for name, (m, x, y, o) in components.items() if name.startswith(prefix)]
            if not xs:
                faults.append(f"no cell of {prefix}")
                continue
            centres.append((prefix, sum(xs) / len(xs)))
            figures[f"centre_{prefix.rstrip('.')}_um"] = sum(xs) / len(xs)
        for (west, a), (east, b) in zip(centres, centres[1:]):
            if a > b:
                faults.append(f"{west.rstrip('.')} ({a:.1f}) stands east of {east.rstrip('.')} ({b:.1f})")

    lines = [f"{key} {value:.3f}" for key, value in figures.items()]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines + faults) + "\n")
    print("\n".join(lines))
    for fault in faults[:40]:
        print("FAIL", fault)
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print("floorplan check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
