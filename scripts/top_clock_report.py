#!/usr/bin/env python3
"""Clock skew and insertion delay of pfx_top across both levels.

Reads the clock sinks that flow/top/clock_report.tcl writes for each corner
(arrival and slew at every register clock pin of the top and at each lane's
clk pin) and adds to each lane pin the clock tree delay that the lane's
timing view gives (min_clock_tree_path and max_clock_tree_path of clk, rise),
which is where the lane's own registers are clocked.
"""
import argparse
import bisect
import csv
import re
import statistics
import sys


def clock_tree_tables(path, pin="clk"):
    """The lane view's rising clock tree delay of pin, by input slew: {kind: (slews, delays)}."""
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        found = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if found:
            templates[name] = [float(v) for v in found.group(1).split(",")]
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        sys.exit(f"{path}: no pin {pin}")
    depth, index = 1, start.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    body = text[start.end():index]
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = re.search(r"timing_type\s*:\s*%s\s*;.*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"" % kind,
                          body, re.S)
        if not found:
            sys.exit(f"{path}: pin {pin} has no {kind}")
        slews = templates[found.group(1)]
        delays = [float(v) for v in found.group(2).split(",")]
        tables[kind] = (slews, delays)
    return tables


def lookup(table, slew):
    slews, delays = table
    if slew <= slews[0]:
        return delays[0]
    if slew >= slews[-1]:
        return delays[-1]
    upper = bisect.bisect_right(slews, slew)
    low, high = slews[upper - 1], slews[upper]
    share = (slew - low) / (high - low)
    return delays[upper - 1] + share * (delays[upper] - delays[upper - 1])


def spread(values):
    if not values:
        return "-"
    return f"{min(values):7.1f} {statistics.mean(values):7.1f} {max(values):7.1f}"


def corner_report(corner, sinks_path, lib_path, clock):
    tables = clock_tree_tables(lib_path)
    rows = list(csv.DictReader(open(sinks_path), delimiter="\t"))
    groups = {}
    lanes_late, lanes_early, top_late, top_early = [], [], [], []
    for row in rows:
        if row["clock"] != clock or row["kind"] == "gate":
            continue
        late, early, slew = float(row["late"]), float(row["early"]), float(row["slew"])
        tap = row["tap"]
        if row["kind"] == "lane":
            inner_late = late + lookup(tables["max_clock_tree_path"], slew)
            inner_early = early + lookup(tables["min_clock_tree_path"], slew)
            groups.setdefault(tap, {}).setdefault("lane pins", []).append(late)
            groups[tap].setdefault("lane registers", []).append(inner_late)
            lanes_late.append(inner_late)
            lanes_early.append(inner_early)
        else:
            kind = "gated registers" if row["gated"] == "1" else "free registers"
            groups.setdefault(tap, {}).setdefault(kind, []).append(late)
            top_late.append(late)
            top_early.append(early)

    lines = [f"## {clock} at {corner} (late arrivals in ps: least, mean, most)", ""]
    lines.append(f"{'tap':>4}  {'sinks':<16} {'count':>5}  {'least':>7} {'mean':>7} {'most':>7}")
    for tap in sorted(groups):
        for kind in ("lane pins", "lane registers", "free registers", "gated registers"):
            values = groups[tap].get(kind, [])
            if values:
                lines.append(f"{tap:>4}  {kind:<16} {len(values):5d}  {spread(values)}")
    lines.append("")
    tap_means = {}
    for tap, kinds in groups.items():
        values = kinds.get("free registers", []) + kinds.get("gated registers", [])
        if values and tap != "-":
            tap_means[tap] = statistics.mean(values)
    if tap_means:
        listed = ", ".join(f"{tap} {tap_means[tap]:.1f}" for tap in sorted(tap_means))
        lines.append(f"taps (mean of the top's registers): {listed} ps, "
                     f"spread {max(tap_means.values()) - min(tap_means.values()):.1f} ps")
    everything = top_late + lanes_late
    if top_late:
        lines.append(f"top registers: insertion {statistics.mean(top_late):.1f} ps (mean), "
                     f"skew {max(top_late) - min(top_late):.1f} ps (late arrivals)")
    if lanes_late:
        lines.append(f"lane registers by the views: insertion {statistics.mean(lanes_late):.1f} ps (mean), "
                     f"skew {max(lanes_late) - min(lanes_late):.1f} ps (late arrivals)")
    if top_late and lanes_late:
        lines.append(f"top against lanes: {statistics.mean(top_late) - statistics.mean(lanes_late):+.1f} ps "
                     f"(means), skew over both levels {max(everything) - min(everything):.1f} ps")
        lines.append(f"early arrivals: top {min(top_early):.1f} to {max(top_early):.1f} ps, "
                     f"lane registers {min(lanes_early):.1f} to {max(lanes_early):.1f} ps")
    lines.append("")
    return lines, tap_means


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "SINKS", "LANE_LIB"), required=True,
                        help="corner name, sinks file of clock_report.tcl, lane Liberty of that corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", help="write the report here as well")
    parser.add_argument("--max-tap-spread", type=float,
                        help="fail if the taps' means at the first corner lie further apart (ps)")
    args = parser.parse_args()

    lines = []
    spreads = {}
    for corner, sinks, lib in args.corner:
        corner_lines, tap_means = corner_report(corner, sinks, lib, args.clock)
        lines += corner_lines
        if tap_means:
            spreads[corner] = max(tap_means.values()) - min(tap_means.values())
    failed = False
    if args.max_tap_spread is not None:
        corner = args.corner[0][0]
        if corner not in spreads:
            lines.append(f"tap spread: FAIL, no tap means at {corner}")
            failed = True
        else:
            verdict = "PASS" if spreads[corner] <= args.max_tap_spread else "FAIL"
            failed = verdict == "FAIL"
            lines.append(f"tap spread: {verdict}, {spreads[corner]:.1f} ps at {corner} "
                         f"(at most {args.max_tap_spread:g} ps)")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
