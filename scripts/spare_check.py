#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import heapq
import math
import re
import sys

REACH_LIMIT = 25.0
NEEDS = [
    ("two-input gates", {"NAND2", "NOR2", "AND2", "OR2"}, 16),
    ("four-input gates", {"NAND4", "NOR4", "AOI22", "OAI22", "AND4", "OR4"}, 5),
    ("flops", {"SDFH"}, 2),
    ("buffers", {"BUF"}, 4),
]
TIES = {"TIELO", "TIEHI"}
EXEMPT_PINS = {"SDFH": {"CLK", "SE", "SI", "QN"}}
COARSE_STRIDE = 32
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Fault(Exception):
    pass


def function_of(master):
    found = re.match(r"([A-Z0-9]+?)x(?:p?\d)", master)
    return found.group(1) if found else master


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        current = kind = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and current is None:
                    current, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[current] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif current is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "SITE":
                        sites[current] = size
                    else:
                        masters[current]["size"] = size
                elif kind == "MACRO" and words[0] == "CLASS" and pin is None:
                    masters[current]["class"] = words[1]
                elif kind == "MACRO" and words[0] == "PIN":
                    pin = words[1]
                    masters[current]["pins"][pin] = ["", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    masters[current]["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    masters[current]["pins"][pin][1] = words[1]
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = kind = pin = None
    return masters, sites


def statements(stream):
    """Statements of a DEF section, joined over lines, up to its END line."""
    text = ""
    for line in stream:
        if line.lstrip().startswith("END "):
            return
        text += line
        if ";" in line:
            yield text
            text = ""


def read_def(path, masters):
    design = {"units": None, "die": None, "rows": [], "lanes": [], "spares": {},
              "masters": {}, "own": 0, "nets": {}, "sections": set()}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif head == "ROW":
                found = re.match(r"\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", line)
                if not found:
                    raise Fault(f"cannot read the row: {line.strip()}")
                name, site, x, y, orient, nx, ny, sx, sy = found.groups()
                design["rows"].append((name, site, int(x), int(y), int(nx or 1), int(ny or 1),
                                       int(sx or 0), int(sy or 0)))
            elif head == "COMPONENTS":
                design["sections"].add(head)
                read_components(statements(stream), masters, design)
            elif head == "NETS":
                design["sections"].add(head)
                read_nets(stream, design)
    return design


def read_components(section, masters, design):
    for text in section:
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            raise Fault(f"cannot read the component: {text.strip()[:80]}")
        name, master = words[1], words[2]
        if master.startswith("FILLER"):
            continue
        design["masters"][name] = master
        block = masters.get(master, {}).get("class") == "BLOCK"
        if not (block or master.startswith("TAPCELL")):
            design["own"] += 1
        if not (block or name.startswith("spare_")):
            continue
        found = PLACEMENT.search(text)
        place = (int(found.group(1)), int(found.group(2)), found.group(3)) if found else None
        if block:
            design["lanes"].append((name, master, place))
        else:
            design["spares"][name] = (master, place)


def read_nets(stream, design):
    # Routing follows the first "+" of a net, so only the text before it is
    # searched for connections, and only nets that reach a spare are kept.
    header = None
    for line in stream:
        stripped = line.lstrip()
        if stripped.startswith("END NETS"):
            return
        if stripped.startswith("- "):
            header = ""
        if header is None:
            continue
        cut = min((p for p in (line.find("+"), line.find(";")) if p >= 0), default=-1)
        header += line if cut < 0 else line[:cut]
        if cut >= 0:
            if "spare_" in header:
                words = header.split()
                design["nets"][words[1]] = CONNECTION.findall(header)
            header = None
    raise Fault("the NETS section has no end")


def centre(place, size, units):
    """Centre of a placed box, in doubled database units to stay integral."""
    x, y, orient = place
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return 2 * x + width, 2 * y + height, width, height


def kth_distance(xs, ys, count, px, py):
    """Distance from (px, py) to the count-th nearest of the points, sorted by x."""
    if len(xs) < count:
        return math.inf
    left = bisect.bisect_left(xs, px) - 1
    right = left + 1
    nearest = []
    while left >= 0 or right < len(xs):
        if right >= len(xs) or (left >= 0 and px - xs[left] <= xs[right] - px):
            index, dx = left, px - xs[left]
            left -= 1
        else:
            index, dx = right, xs[right] - px
            right += 1
        square = dx * dx
        if len(nearest) == count and square >= -nearest[0]:
            break
        dy = py - ys[index]
        square += dy * dy
        if len(nearest) < count:
            heapq.heappush(nearest, -square)
        elif square < -nearest[0]:
            heapq.heapreplace(nearest, -square)
    return math.sqrt(-nearest[0])


def worst_on_row(first, last, step, value, worst, label):
    # Every value is a distance, so it changes by at most one site step from a
    # site to the next. An interval whose ends bound it below the worst so far
    # is skipped, which keeps the result exact over every site of the row.
    indices = list(range(first, last + 1, COARSE_STRIDE))
    if indices[-1] != last:
        indices.append(last)
    values = [value(i) for i in indices]
    for index, found in zip(indices, values):
        if found > worst[0]:
            worst[0], worst[1] = found, label(index)
    pending = [(a, fa, b, fb) for a, fa, b, fb in zip(indices, values, indices[1:], values[1:]) if b - a > 1]
    pending.reverse()
    while pending:
        a, fa, b, fb = pending.pop()
        if (fa + fb + (b - a) * step) / 2 <= worst[0]:
            continue
        middle = (a + b) // 2
        found = value(middle)
        if found > worst[0]:
            worst[0], worst[1] = found, label(middle)
        if b - middle > 1:
            pending.append((middle, found, b, fb))
        if middle - a > 1:
            pending.append((a, fa, middle, found))


def drop_patterns(path, spares):
    patterns = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)
    dropped, faults = set(), []
    if not patterns:
        faults.append(f"{path} names no spare cell")
    for pattern in patterns:
        matched = {name for name in spares if fnmatch.fnmatchcase(name, pattern)}
        if not matched:
            faults.append(f"pattern {pattern} of {path} matches no spare cell")
        dropped |= matched
    return dropped, faults


def check_structure(spares, groups, design, masters):
    faults, tied, open_outputs = [], 0, 0
    on_net = {}
    for net, connections in sorted(design["nets"].items()):
        for component, pin in connections:
            if (component, pin) in on_net and component in spares:
                faults.append(f"{component}/{pin} is on nets {on_net[(component, pin)]} and {net}")
            on_net[(component, pin)] = net
    for name in sorted(spares):
        master = spares[name][0]
        function = function_of(master)
        if function in TIES:
            continue
        exempt = EXEMPT_PINS.get(function, set())
        for pin, (direction, use) in sorted(masters[master]["pins"].items()):
            if use in ("POWER", "GROUND") or pin in exempt:
                continue
            net = on_net.get((name, pin))
            others = [c for c in design["nets"].get(net, []) if c != (name, pin)]
            if direction == "OUTPUT":
                if others:
                    faults.append(f"output {name}/{pin} is on net {net} with {len(others)} other pins")
                else:
                    open_outputs += 1
                continue
            if net is None:
                faults.append(f"input {name}/{pin} is open")
                continue
            drivers = [c for c in others if c[0] == "PIN" or
                       masters.get(design["masters"].get(c[0]), {}).get("pins", {}).get(c[1], [""])[0] != "INPUT"]
            ties = [c for c, _ in drivers if c in spares and function_of(spares[c][0]) in TIES
                    and groups.get(c) == groups.get(name)]
            if len(drivers) != 1 or len(ties) != 1:
                source = ", ".join(f"{c}/{p}" for c, p in drivers) or "nothing"
                faults.append(f"input {name}/{pin} on net {net} is driven by {source}, not by a tie of its group")
            else:
                tied += 1
    return faults, tied, open_outputs


def check(args, lines, faults):
    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file, masters)
    for section in ("COMPONENTS", "NETS"):
        if section not in design["sections"]:
            raise Fault(f"no {section} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Fault("no UNITS, DIEAREA or ROW statements")
    units = design["units"]
    um = 1.0 / units

    # SPINE AND COLUMNS
    lanes = []
    for name, master, place in design["lanes"]:
        if place is None:
            raise Fault(f"lane {name} is not placed")
        width, height = centre(place, masters[master]["size"], units)[2:]
        lanes.append((place[0], place[1], place[0] + width, place[1] + height))
    middle = (design["die"][1] + design["die"][3]) / 2
    south = [lane for lane in lanes if lane[1] + lane[3] < 2 * middle]
    north = [lane for lane in lanes if lane[1] + lane[3] >= 2 * middle]
    if not south or not north:
        raise Fault(f"{len(lanes)} lanes, not rows of lanes south and north of the spine")
    low, high = max(lane[3] for lane in south), min(lane[1] for lane in north)
    if low >= high:
        raise Fault(f"the lanes leave no spine ({low * um:.3f} to {high * um:.3f} um)")
    lines.append(f"spine y {low * um:.3f} to {high * um:.3f} um")
    columns = []
    for x0, y0, x1, y1 in sorted(lanes):
        if columns and x0 < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x1)
        else:
            columns.append([x0, x1])

    # SPARE CELLS
    spares = design["spares"]
    if not spares:
        raise Fault("no spare cells")
    if args.drop:
        dropped, drop_faults = drop_patterns(args.drop, spares)
        faults += drop_faults
        spares = {name: value for name, value in spares.items() if name not in dropped}
        design["nets"] = {net: [c for c in connections if c[0] not in dropped]
                          for net, connections in design["nets"].items()}
        design["own"] -= len(dropped)
        lines.append(f"dropped {len(dropped)} spare cells by {args.drop}")
        if not spares:
            raise Fault("no spare cells are left")
    groups, cells, functions = {}, [], {}
    for name, (master, place) in sorted(spares.items()):
        found = re.match(r"spare_g(\d+)_", name)
        if found:
            groups[name] = int(found.group(1))
        else:
            faults.append(f"{name} has no group index")
        if master not in masters:
            raise Fault(f"no LEF gives {master} of {name}")
        function = function_of(master)
        functions[function] = functions.get(function, 0) + 1
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        x2, y2, width, height = centre(place, masters[master]["size"], units)
        cells.append((x2, y2, function))
        if place[1] < low or place[1] + height > high:
            faults.append(f"{name} at y {place[1] * um:.3f} um is outside the spine "
                          f"({low * um:.3f} to {high * um:.3f} um)")
    own = design["own"] - len(spares)
    lines.append(f"spare groups {len(set(groups.values()))}")
    lines.append(f"spare cells {len(spares)}, {100.0 * len(spares) / max(own, 1):.2f} % of the top's "
                 f"{own} own cells without them")
    for function in sorted(functions):
        lines.append(f"spare {function} {functions[function]}")

    # SITES
    regions = []
    spine_sites = 0
    for name, site, x, y, nx, ny, sx, sy in design["rows"]:
        if site not in sites:
            raise Fault(f"no LEF gives site {site} of row {name}")
        width, height = (round(v * units) for v in sites[site])
        sx = sx or width
        for j in range(ny):
            y0 = y + j * sy
            row = f"{name}" if ny == 1 else f"{name}/{j}"
            if y0 >= low and y0 + height <= high:
                regions.append(("spine", row, x, y0, 0, nx - 1, sx, width, height))
                spine_sites += nx
                continue
            strip = "south strip" if 2 * y0 + height < low + high else "north strip"
            edges = [("west strip", columns[0][0])]
            for index, (x0, x1) in enumerate(columns):
                edges.append((strip, x1))
                if index + 1 < len(columns):
                    edges.append((f"channel {index}-{index + 1}", columns[index + 1][0]))
            edges.append(("east strip", None))
            first = 0
            for region, bound in edges:
                last = nx - 1 if bound is None else min(nx - 1, (2 * (bound - x) - width) // (2 * sx))
                if last >= first:
                    regions.append((region, row, x, y0, first, last, sx, width, height))
                    first = last + 1
    lines.append(f"spine sites {spine_sites}")
    if not spine_sites:
        raise Fault("no row lies inside the spine")

    # REACH OVER THE SPINE
    sets = []
    for label, members, count in NEEDS:
        chosen = sorted((x, y) for x, y, function in cells if function in members)
        sets.append((label, [p[0] for p in chosen], [p[1] for p in chosen], count))
        if len(chosen) < count:
            faults.append(f"{len(chosen)} {label} among the spares, {count} needed")
    too_few = any(len(xs) < count for _, xs, _, count in sets)
    everything = sorted((x, y) for x, y, function in cells)
    all_xs, all_ys = [p[0] for p in everything], [p[1] for p in everything]
    worst = {}
    for region, row, x, y0, first, last, sx, width, height in regions:
        py = 2 * y0 + height

        def label(index, row=row, x=x, sx=sx, width=width, py=py):
            return row, index, 2 * (x + index * sx) + width, py

        if region == "spine":
            if too_few:
                continue

            def value(index, x=x, sx=sx, width=width, py=py):
                px = 2 * (x + index * sx) + width
                return max(kth_distance(xs, ys, count, px, py) for _, xs, ys, count in sets)
        else:
            def value(index, x=x, sx=sx, width=width, py=py):
                return kth_distance(all_xs, all_ys, 1, 2 * (x + index * sx) + width, py)
        worst_on_row(first, last, 2 * sx, value, worst.setdefault(region, [-1.0, None]), label)

    def place(found):
        row, index, px, py = found
        return f"{row} site {index} ({px * um / 2:.3f}, {py * um / 2:.3f} um)"

    limit = args.reach * 2 * units
    if "spine" in worst:
        reach, found = worst["spine"]
        px, py = found[2], found[3]
        setting = max(sets, key=lambda s: kth_distance(s[1], s[2], s[3], px, py))[0]
        lines.append(f"worst reach {reach * um / 2:.3f} um at {place(found)}, set by {setting}, "
                     f"limit {args.reach:g} um")
        if reach > limit:
            short = []
            for label, xs, ys, count in sets:
                within = sum(1 for x, y in zip(xs, ys) if (x - px) ** 2 + (y - py) ** 2 <= limit * limit)
                if within < count:
                    short.append(f"{label} {within} of {count}")
            faults.append(f"{place(found)} in the spine reaches {reach * um / 2:.3f} um, over {args.reach:g} um, "
                          f"with " + ", ".join(short) + f" within {args.reach:g} um")
    for region in sorted(worst, key=lambda r: (not r.startswith("channel"), r)):
        if region != "spine":
            distance, found = worst[region]
            lines.append(f"{region} nearest spare at most {distance * um / 2:.3f} um, at {place(found)}")

    # STRUCTURE
    structure, tied, open_outputs = check_structure(spares, groups, design, masters)
    lines.append(f"spare inputs tied in their group {tied}")
    lines.append(f"spare outputs open {open_outputs}")
    lines.append(f"structure faults {len(structure)}")
    faults += structure


def main():
    parser = argparse.ArgumentParser(description="Spare cell check of a routed top: reach over the spine, "
                                     "ties and open outputs, placement in the spine")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the lane's LEF")
    parser.add_argument("--drop", help="file of spare instance patterns to remove before the check")
    parser.add_argument("--reach", type=float, default=REACH_LIMIT, help="reach limit in um")
    parser.add_argument("--report", help="write the report here too")
    args = parser.parse_args()

    lines, faults = [f"def {args.def_file}"], []
    try:
        check(args, lines, faults)
    except Exception as error:
        faults.append(f"cannot check {args.def_file}: {error}")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("spare check: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
