#!/usr/bin/env python3
"""Print the figures of both revisions from their sign-off reports, as a table
in reStructuredText, for the revision note."""
import argparse
import json
import sys

ROWS = [
    ("verdict", None, "{}"),
    ("die", ("die_width_um", "die_height_um"), "{:.3f} x {:.3f} um"),
    ("die area", "die_area_um2", "{:,.0f} um2"),
    ("utilization, routed", "utilisation_pct", "{:.2f}%"),
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("cells added, removed, resized, moved", ("cells_added", "cells_removed", "cells_resized", "cells_moved"),
     "{:,.0f}, {:,.0f}, {:,.0f}, {:,.0f}"),
    ("nets rerouted", "nets_rerouted", "{:,.0f}"),
    ("setup slack (SS)", "setup_slack_ns", "{:+.1f} ps", 1000),
    ("hold slack (worst corner)", "hold_slack_ns", "{:+.1f} ps", 1000),
    ("clock skew", "clock_skew_ns", "{:.1f} ps", 1000),
    ("power on the workload", "power_mw", "{:.2f} mW"),
    ("static drop", "ir_drop_pct", "{:.2f}%"),
    ("DRC markers outside stock classes", "drc_violations", "{:.0f}"),
]


def value(report, row):
    label, keys, form = row[:3]
    scale = row[3] if len(row) > 3 else 1
    if keys is None:
        return report["verdict"]
    figures = report["figures"]
    keys = keys if isinstance(keys, tuple) else (keys,)
    if not all(key in figures for key in keys):
        return "n/a"
    return form.format(*(figures[key] * scale for key in keys))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="NAME=report.json, in column order")
    args = parser.parse_args()
    columns = []
    for item in args.reports:
        name, _, path = item.partition("=")
        try:
            columns.append((name, json.load(open(path))))
        except (OSError, ValueError) as error:
            sys.exit(f"{path}: {error}")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - figure")
    for name, _ in columns:
        print(f"     - {name}")
    for row in ROWS:
        print(f"   * - {row[0]}")
        for _, report in columns:
            print(f"     - {value(report, row)}")


if __name__ == "__main__":
    main()
