#!/usr/bin/env python3
"""Utilization of a placed or routed level, and its cells by threshold voltage.

Utilization is placed standard-cell area (taps included, fill and decap left
out) plus macro area, over the core, the box of all rows.
"""
import argparse
import re
import sys

from layout_files import read_def, read_lef


def is_fill(master):
    return master.kind.startswith("CORE SPACER") or re.match(r"(FILLER|DECAP)", master.name)


def figures(design, macros, start=None):
    units = design.units
    rows = design.rows
    site = macros[rows[0].site]
    core = (min(r.x for r in rows), min(r.y for r in rows),
            max(r.x + r.count_x * round(site.width * units) for r in rows),
            max(r.y + r.count_y * round(site.height * units) for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    cell_area = macro_area = 0.0
    cells = 0
    by_vt = {}
    for component in design.components.values():
        master = macros[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
            continue
        if is_fill(master):
            continue
        if start is not None and not master.kind.startswith("CORE WELLTAP"):
            continue
        cell_area += area
        if master.kind.startswith("CORE WELLTAP"):
            continue
        cells += 1
        vt = re.search(r"_ASAP7_75t_(\w+)$", master.name)
        key = vt.group(1) if vt else "other"
        by_vt[key] = by_vt.get(key, 0) + 1
    if start is not None:
        for component in start.components.values():
            master = macros[component.master]
            if master.kind.startswith(("BLOCK", "CORE WELLTAP")) or is_fill(master):
                continue
            cell_area += master.width * master.height
            cells += 1
    return {
        "core_um2": core_area,
        "core_box_um": tuple(v / units for v in core),
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "utilization_pct": 100.0 * (cell_area + macro_area) / core_area,
        "cells": cells,
        "cells_by_vt": by_vt,
        "slvt_pct": 100.0 * by_vt.get("SL", 0) / max(cells, 1),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt-pct", type=float)
    parser.add_argument("--cells-of", help="take the standard cells, taps aside, from this DEF "
                        "(an earlier placement on another outline)")
    args = parser.parse_args()
    start = None
    if args.cells_of:
        start = read_def(args.cells_of)
        if not start.components:
            sys.exit(f"{args.cells_of}: no components")
    result = figures(read_def(args.def_file), read_lef(args.lef), start)
    for key, value in result.items():
        if isinstance(value, float):
            value = f"{value:.2f}"
        print(f"{key} {value}")
    if args.max_slvt_pct is not None and result["slvt_pct"] > args.max_slvt_pct:
        print(f"FAIL: SLVT share {result['slvt_pct']:.1f}% is over {args.max_slvt_pct}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
