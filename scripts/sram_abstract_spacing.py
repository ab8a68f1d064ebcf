#!/usr/bin/env python3
"""Holds M4 spacing markers of the top's DRC to the places where the SRAM abstract breaks the rule itself."""
import argparse
import re
import sys

SPACING_UM = 0.040
SLACK_UM = 0.015


def read_abstract(path, macro):
    text = open(path).read()
    body = re.search(r"MACRO %s\b(.*?)END %s\b" % (macro, macro), text, re.S)
    if not body:
        sys.exit(f"no macro {macro} in {path}")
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


# Gaps under the spacing rule between shapes of different pins that face each other in x
def abstract_gaps(shapes):
    gaps = []
    for index, (name, (x1, y1, x2, y2)) in enumerate(shapes):
        for other, (u1, v1, u2, v2) in shapes[index + 1:]:
            if other == name or min(y2, v2) <= max(y1, v1):
                continue
            left, right = (x2, u1) if x2 <= u1 else (u2, x1)
            if 0 < right - left < SPACING_UM:
                gaps.append((left, max(y1, v1), right, min(y2, v2)))
    return gaps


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--markers", required=True, help="rule x1 y1 x2 y2 lines, um, in top coordinates")
    parser.add_argument("--rule", default="M4.S.2")
    args = parser.parse_args()

    sram_width, sram_height, shapes = read_abstract(args.sram_lef, "fakeram_256x64")
    gaps = abstract_gaps(shapes)
    lane_text = open(args.lane_lef).read()
    lane_width, lane_height = map(float, re.search(r"MACRO pfx_lane.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lane_text, re.S).groups())
    srams = placements(args.lane_def, "fakeram_256x64")
    lanes = placements(args.top_def, "pfx_lane")
    if not gaps or len(srams) != 2 or len(lanes) != 8:
        sys.exit(f"FAIL: read {len(gaps)} abstract gaps, {len(srams)} SRAMs, {len(lanes)} lanes")

    boxes = []
    for _, sram_origin, sram_orient in srams:
        for gap in gaps:
            in_lane = transform(gap, sram_orient, sram_width, sram_height, sram_origin)
            for _, lane_origin, lane_orient in lanes:
                boxes.append(transform(in_lane, lane_orient, lane_width, lane_height, lane_origin))

    markers = []
    for line in open(args.markers):
        fields = line.split()
        if len(fields) == 5 and fields[0] == args.rule:
            markers.append(tuple(map(float, fields[1:])))
    if not markers:
        sys.exit(f"FAIL: no {args.rule} marker in {args.markers}")

    outside = []
    for x1, y1, x2, y2 in markers:
        inside = any(b[0] - SLACK_UM <= min(x1, x2) and max(x1, x2) <= b[2] + SLACK_UM and
                     b[1] - SLACK_UM <= min(y1, y2) and max(y1, y2) <= b[3] + SLACK_UM for b in boxes)
        if not inside:
            outside.append((x1, y1))
    if outside:
        print(f"sram abstract spacing: FAIL, {len(outside)} of {len(markers)} {args.rule} markers lie outside "
              f"the SRAM abstract's own gaps, first at {outside[0]}")
        return 1
    print(f"sram abstract spacing: PASS, all {len(markers)} {args.rule} markers lie in the {len(gaps)} gaps of the "
          f"SRAM abstract itself ({len(boxes)} places in the block)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
