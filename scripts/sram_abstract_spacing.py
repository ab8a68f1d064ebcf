#!/usr/bin/env python3
"""Holds the M4 spacing markers of DRC draws to the places where the SRAM abstract breaks the rule by itself."""
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

SPACING_UM = 0.040
GRID_UM = 0.0005
M4_GDS_LAYER = 40
VIA_GDS_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
WINDOW_UM, MARGIN_UM = 10, 0.6


def read_abstract(path, macro):
    text = open(path).read()
    body = re.search(r"MACRO %s\b(.*?)END %s\b" % (macro, macro), text, re.S)
    if not body:
        sys.exit(f"FAIL: no macro {macro} in {path}")
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    shapes = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        for layer_block in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            if layer_block.group(1) != "M4":
                continue
            for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", layer_block.group(2)):
                shapes.append((pin.group(1), tuple(map(float, rect.groups()))))
    return width, height, shapes


# Places of the abstract's own spacing faults, in macro coordinates
#
# Two shapes of different pins that face each other in x closer than the rule
# give one zone: their common rows, from one rule distance into the left
# shape to one rule distance into the right one. Metal that a block draws on
# either shape merges into it once the SRAM is drawn, so a marker edge there
# still measures the abstract's own gap.
def abstract_zones(shapes):
    zones = []
    for index, (name, (x1, y1, x2, y2)) in enumerate(shapes):
        for other, (u1, v1, u2, v2) in shapes[index + 1:]:
            if other == name or min(y2, v2) <= max(y1, v1):
                continue
            (left_start, left), (right, right_end) = ((x1, x2), (u1, u2)) if x2 <= u1 else ((u1, u2), (x1, x2))
            if 0 < right - left < SPACING_UM:
                zones.append((max(left_start, left - SPACING_UM), max(y1, v1),
                              min(right_end, right + SPACING_UM), min(y2, v2)))
    return zones


def transform(box, orient, width, height, origin):
    x1, y1, x2, y2 = box
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])


def placements(def_path, master):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % master, text):
        found.append((match.group(1), (int(match.group(2)) / units, int(match.group(3)) / units), match.group(4)))
    return found


def die_area(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    return tuple(int(value) / units for value in corners)


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def inside(marker, zone):
    x1, y1, x2, y2 = marker
    return (zone[0] - GRID_UM <= min(x1, x2) and max(x1, x2) <= zone[2] + GRID_UM and
            zone[1] - GRID_UM <= min(y1, y2) and max(y1, y2) <= zone[3] + GRID_UM)


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def deck_markers(folder, rule):
    """The deck's own markers in every window, before sign-off drops those on a black box's pins."""
    markers, unread = [], 0
    for path in glob.glob(os.path.join(folder, "window*.lyrdb")):
        for item in re.findall(r"<item>.*?</item>", open(path).read(), re.S):
            if re.search(r"<category>'?%s'?</category>" % re.escape(rule), item):
                edges = re.findall(r"<value>edge: \(([-\d.e]+),([-\d.e]+);([-\d.e]+),([-\d.e]+)\)</value>", item)
                markers += [tuple(map(float, edge)) for edge in edges]
                unread += not edges
    return markers, unread


# Which squares of the die a draw read, and how many of them meet an SRAM's
# gaps. Each window's GDS holds every shape near its square; the vias alone
# stay within the cut margin, so their extent gives the square back.
def read_squares(folder, outline, edges):
    import klayout.db as db

    options, layers = db.LoadLayoutOptions(), db.LayerMap()
    for index, layer in enumerate(VIA_GDS_LAYERS):
        layers.map(db.LayerInfo(layer, 0), index)
    options.layer_map, options.create_other_layers = layers, False
    left, bottom, right, top = outline
    columns, rows = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    width, height = (right - left) / columns, (top - bottom) / rows

    def square(column, row):
        return (left + column * width, bottom + row * height, left + (column + 1) * width, bottom + (row + 1) * height)

    read, unplaced = set(), 0
    for path in glob.glob(os.path.join(folder, "window*.gds")):
        layout = db.Layout()
        layout.read(path, options)
        vias = db.Region()
        for index in layout.layer_indexes():
            vias.insert(layout.top_cell().shapes(index))
        box = vias.bbox().to_dtype(layout.dbu)
        column = min(max(int((box.center().x - left) / width), 0), columns - 1)
        row = min(max(int((box.center().y - bottom) / height), 0), rows - 1)
        cut = db.DBox(*square(column, row)).enlarged(MARGIN_UM + 0.2, MARGIN_UM + 0.2)
        if vias.is_empty() or not cut.contains(box.p1) or not cut.contains(box.p2):
            unplaced += 1
            continue
        read.add((column, row))

    def meets(place, edge):
        return place[0] < edge[2] and edge[0] < place[2] and place[1] < edge[3] and edge[1] < place[3]

    at_edges = {(column, row) for column in range(columns) for row in range(rows)
                if any(meets(square(column, row), edge) for edge in edges)}
    return columns * rows, len(read & at_edges), len(at_edges), unplaced


def check_draw(markers_path, rule, zones, layouts, outline, edges):
    folder = os.path.dirname(markers_path)
    report_path = os.path.join(os.path.dirname(folder), "report.json")
    if not os.path.isfile(report_path):
        return [f"no report.json beside {markers_path}, so nothing says that the deck ran"], ""
    report = json.load(open(report_path))
    drc = report.get("checks", {}).get("drc")
    items = {item["name"]: item for item in (drc or {}).get("items", [])}
    deck = items.get("deck", {})
    named = re.search(r"markers in (\S+)/violations\.txt", deck.get("text", ""))
    if deck.get("status") != "pass" or not named:
        return [f"{report_path} does not say that the deck ran"], ""
    if not os.path.isfile(markers_path):
        return [f"{markers_path} is missing"], ""
    if os.path.realpath(named.group(1)) != os.path.realpath(folder):
        return [f"{report_path} names the markers in {named.group(1)}, not {folder}"], ""

    problems = []
    for path in layouts:
        recorded = report.get("inputs", {}).get(os.path.relpath(path))
        if recorded and recorded != sha256(path):
            problems.append(f"the run read another {path} than the one given")

    listed = []
    for line in open(markers_path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == rule:
            listed.append(tuple(map(float, fields[1:])))
    item = items.get(f"rule/{rule}")
    counted = int(re.match(r"(\d+) of", item["text"]).group(1)) if item else 0
    if counted != len(listed):
        problems.append(f"the report counts {counted} {rule} markers and {markers_path} lists {len(listed)}")

    windows = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(drc.get("notes", [])))
    reports = len(glob.glob(os.path.join(folder, "window*.lyrdb")))
    if not reports or (windows and reports != int(windows.group(1))):
        problems.append(f"{folder} holds {reports} window reports, the run read "
                        f"{windows.group(1) if windows else 'an unknown number of'} windows")
    raw, unread = deck_markers(folder, rule)
    if unread:
        problems.append(f"{unread} {rule} markers of the window reports are not edges and were not read")

    for source, found in (("listed", listed), ("drawn by the deck", raw)):
        for marker in found:
            if not any(inside(marker, zone) for zone in zones):
                problems.append(f"{rule} marker {source} at ({min(marker[0], marker[2]):.3f}, {min(marker[1], marker[3]):.3f}) "
                                f"lies outside the SRAM abstract's own gaps")
    read = f"{windows.group(1)} of {windows.group(2)}" if windows else f"{reports} of {reports}"
    total, on_edges, at_edges, unplaced = read_squares(folder, outline, edges)
    if not glob.glob(os.path.join(folder, "window*.gds")):
        reach = "no window GDS to place them"
    elif unplaced or windows and total != int(windows.group(2)):
        reach = f"{unplaced} windows not placed on the grid of {total}"
    else:
        reach = f"{on_edges} of the {at_edges} at the SRAM pin edges"
    return problems, f"{read} windows ({reach}), {len(listed)} {rule} markers listed, {len(raw)} drawn by the deck"


# Every M4 gap under the rule at the SRAMs of the lane's own GDS, with and
# without the abstract, since a draw of windows may miss both SRAM pin edges.
def check_gds(path, srams, sram_size, shapes, zones):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.cell("pfx_lane")
    levels = [index for index in layout.layer_indexes() if layout.get_info(index).layer == M4_GDS_LAYER]
    if top is None or not levels:
        return [f"{path} has no pfx_lane cell with M4 shapes"], ""
    metal = db.Region()
    for index in levels:
        metal.insert(top.begin_shapes_rec(index))
    abstract, footprints = db.Region(), db.Region()
    for _, origin, orient in srams:
        footprints.insert(db.DBox(*transform((0, 0, *sram_size), orient, *sram_size, origin))
                          .enlarged(SPACING_UM, SPACING_UM).to_itype(layout.dbu))
        for _, box in shapes:
            abstract.insert(db.DBox(*transform(box, orient, *sram_size, origin)).to_itype(layout.dbu))

    problems, counts = [], []
    for label, region in (("as drawn", metal), ("with the abstract", metal + abstract)):
        near = region.merged().space_check(round(SPACING_UM / layout.dbu), False, db.Metrics.Projection)
        gaps = [pair.bbox().to_dtype(layout.dbu) for pair in near.each()
                if pair.first.dx() == 0 and pair.second.dx() == 0 and footprints.interacting(db.Region(pair.bbox())).count()]
        for gap in gaps:
            if not any(inside((gap.left, gap.bottom, gap.right, gap.top), zone) for zone in zones):
                problems.append(f"M4 gap under {SPACING_UM * 1000:.0f} nm in {path} {label} at "
                                f"({gap.left:.3f}, {gap.bottom:.3f}) lies outside the SRAM abstract's own gaps")
        counts.append(f"{len(gaps)} {label}")
    return problems, f"M4 gaps under {SPACING_UM * 1000:.0f} nm at the SRAMs, {' and '.join(counts)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-lef", help="with --top-def, for markers in the top's coordinates")
    parser.add_argument("--top-def")
    parser.add_argument("--lane-gds", help="the lane's own GDS, checked at every SRAM as well as in the draws")
    parser.add_argument("--markers", default=[], nargs="+", help="violations.txt of each draw, in its run folder")
    parser.add_argument("--rule", default="M4.S.2")
    args = parser.parse_args()
    if bool(args.top_def) != bool(args.lane_lef):
        parser.error("--top-def and --lane-lef go together")
    if args.top_def and args.lane_gds or not (args.markers or args.lane_gds):
        parser.error("give --markers, or --lane-gds without --top-def")

    sram_width, sram_height, shapes = read_abstract(args.sram_lef, "fakeram_256x64")
    own = abstract_zones(shapes)
    srams = placements(args.lane_def, "fakeram_256x64")
    zones = [transform(zone, orient, sram_width, sram_height, origin) for _, origin, orient in srams for zone in own]
    edges = [transform(bounds(own), orient, sram_width, sram_height, origin) for _, origin, orient in srams]
    outline = die_area(args.lane_def)
    layouts = [args.lane_def] + [args.lane_gds] * bool(args.lane_gds)
    lanes = [("lane", (0.0, 0.0), "N")]
    if args.top_def:
        lane_text = open(args.lane_lef).read()
        lane_size = re.search(r"MACRO pfx_lane.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lane_text, re.S).groups()
        lanes = placements(args.top_def, "pfx_lane")
        zones = [transform(zone, orient, *map(float, lane_size), origin) for _, origin, orient in lanes for zone in zones]
        edges = [transform(edge, orient, *map(float, lane_size), origin) for _, origin, orient in lanes for edge in edges]
        outline = die_area(args.top_def)
        layouts = [args.top_def, args.lane_lef]
    if not own or len(srams) != 2 or not lanes:
        sys.exit(f"FAIL: read {len(own)} abstract gaps, {len(srams)} SRAMs, {len(lanes)} lanes")
    print(f"sram abstract spacing: {len(own)} gaps in the abstract, {len(zones)} places in "
          f"{len(lanes)} lane{'s' * (len(lanes) > 1)} of 2 SRAMs")

    failed = 0
    inputs = [(args.lane_gds, lambda: check_gds(args.lane_gds, srams, (sram_width, sram_height), shapes, zones))] * bool(args.lane_gds)
    inputs += [(path, lambda path=path: check_draw(path, args.rule, zones, layouts, outline, edges)) for path in args.markers]
    for name, check in inputs:
        problems, figures = check()
        print(f"{name}: {'FAIL' if problems else 'PASS'}{', ' + figures if figures else ''}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    print(f"sram abstract spacing: {'FAIL' if failed else 'PASS'}, {len(inputs) - failed} of {len(inputs)} inputs hold")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
