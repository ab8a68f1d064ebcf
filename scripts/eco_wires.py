#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

# Pins of the library cells sit on M1, so every rerouted net adds or drops V1
# vias. M1 is frozen for wires only, M8 and M9 for wires and vias.
FROZEN_WIRE_LAYERS = ("M1", "M8", "M9")
FROZEN_VIA_METALS = ("M8", "M9")
# The detailed router makes room in windows of a few gcells round each new
# wire; the ECO2 runs moved neighbours up to 1.75 um away beside a rewired pin.
NEAR_LIMIT = 2.0  # um
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
PIECE_SPLIT = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")


class Fault(Exception):
    pass


# TECHNOLOGY LEF

def read_lef(paths):
    layer_types, layer_order, vias = {}, [], {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise Fault(f"cannot read {path}: {error.strerror}")
        for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\w+)", found.group(2), re.M)
            if kind and found.group(1) not in layer_types:
                layer_order.append(found.group(1))
                layer_types[found.group(1)] = kind.group(1)
        for found in re.finditer(r"^\s*VIA\s+(\S+)[^;\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            vias[found.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", found.group(2), re.M)
    if not layer_types:
        raise Fault("no layers in the LEF files")
    return layer_types, layer_order, vias


def via_layers(name, layers, layer_types):
    cuts = [layer for layer in layers if layer_types.get(layer) == "CUT"]
    metals = [layer for layer in layers if layer_types.get(layer) == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        raise Fault(f"via {name} has layers {' '.join(layers)}, not one cut between two metals")
    return cuts[0], tuple(metals)


# DEF SECTIONS

def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Fault(f"{path}: no UNITS DISTANCE MICRONS line")
    design = {"path": path, "units": int(units.group(1))}
    for name, needed in (("VIAS", False), ("COMPONENTS", True), ("SPECIALNETS", True), ("NETS", True)):
        start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
        end = re.compile(rf"^\s*END\s+{name}\b", re.M).search(text, start.end()) if start else None
        if start and end:
            design[name] = text[start.end():end.start()]
        elif needed:
            raise Fault(f"{path}: no complete {name} section")
        else:
            design[name] = ""
    return design


def read_components(section):
    return {found.group(1): [found.group(2), found.group(3)] for found in COMPONENT.finditer(section)}


def placement(rest):
    found = PLACEMENT.search(rest)
    if not found:
        return ("UNPLACED", None, None, None)
    return (found.group(1), int(found.group(2)), int(found.group(3)), found.group(4))


def read_nets(section, path):
    nets = {}
    for statement in section.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 2)
        if words[0] != "-" or len(words) < 2:
            raise Fault(f"{path}: net statement not understood near '{statement[:60]}'")
        route = ROUTE_START.search(statement)
        header = statement[:route.start()] if route else statement
        routing = statement[route.start():] if route else ""
        pins = CONNECTION.findall(header.split("+", 1)[0])
        nets[words[1]] = [pins, routing]
    return nets


def read_def_vias(section):
    vias = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = words[at + 1:at + 4]
        else:
            for index, word in enumerate(words[:-1]):
                if word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    layers.append(words[index + 1])
        vias[words[1]] = list(dict.fromkeys(layers))
    return vias


# ROUTED GEOMETRY
# Each path is cut into wires, patches and vias, so that two nets compare as
# sets no matter how the router ordered or chained its segments.

def pieces(routing):
    return sorted(" ".join(piece.split()) for piece in PIECE_SPLIT.split(routing) if piece.strip())


def expand(routing, via_table, where):
    shapes = []
    for piece in pieces(routing):
        try:
            shapes.extend(expand_piece(piece.split(), via_table, where))
        except (ValueError, IndexError, TypeError):
            raise Fault(f"{where}: path not understood: {piece[:80]}")
    return shapes


def expand_piece(words, via_table, where):
    shapes = []
    layer = words[0]
    attributes = []
    index = 1
    if index < len(words) and re.fullmatch(r"\d+", words[index]):
        attributes.append("width " + words[index])
        index += 1
    x = y = None
    extension = ""
    joined = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            new_x = x if values[0] == "*" else int(values[0])
            new_y = y if values[1] == "*" else int(values[1])
            new_extension = " ".join(values[2:])
            if joined and (new_x, new_y) != (x, y):
                start, end = sorted([(x, y, extension), (new_x, new_y, new_extension)])
                shapes.append(("wire", layer, start[0], start[1], end[0], end[1],
                               " ".join(attributes + [start[2], end[2]]).strip()))
            x, y, extension, joined = new_x, new_y, new_extension, True
            index = close + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2, " ".join(attributes)))
            index += 7
        elif word == "VIRTUAL":
            x, y, joined = int(words[index + 2]), int(words[index + 3]), True
            index += 5
        elif word == "+":
            if index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                attributes.append(words[index + 1].lower() + " " + words[index + 2])
                index += 3
            else:
                break
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            attributes.append(word.lower() + " " + words[index + 1])
            index += 2
        elif word == "TAPER":
            attributes.append("taper")
            index += 1
        else:
            orient = ""
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            if word not in via_table:
                raise Fault(f"{where}: via {word} is defined neither in the DEF nor in the LEF")
            metals = via_table[word][1]
            shapes.append(("via", word, x, y, x, y, " ".join(attributes + [orient]).strip()))
            if layer in metals:
                layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
    return shapes


def shape_layer(shape, via_table):
    return via_table[shape[1]][0] if shape[0] == "via" else shape[1]


def shape_metals(shape, via_table):
    return via_table[shape[1]][1] if shape[0] == "via" else (shape[1],)


def difference(before, after):
    old, new = collections.Counter(before), collections.Counter(after)
    return sorted((new - old).elements()), sorted((old - new).elements())


def gap(first, second):
    dx = max(0, first[2] - second[4], second[2] - first[4])
    dy = max(0, first[3] - second[5], second[3] - first[5])
    return math.hypot(dx, dy)


def box(first, second):
    x1, y1, x2, y2 = first[2:6]
    return (x1, y1, x2, y2) if second is None else (min(x1, second[0]), min(y1, second[1]),
                                                     max(x2, second[2]), max(y2, second[3]))


# ECO EDITS

def tcl_list(text):
    items, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth, end = 1, index + 1
            while depth:
                if end >= len(text):
                    raise Fault("unbalanced braces in the edits file")
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            items.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


def read_edits(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    lists = {}
    for found in re.finditer(r"^\s*set\s+(\w+)\s+\{", text, re.M):
        body = tcl_list(text[found.end() - 1:])[0]
        lists[found.group(1)] = [tcl_list(item) for item in tcl_list(body)]
    for name in ("eco_nets", "eco_disconnect", "eco_connect", "eco_touched"):
        if name not in lists:
            raise Fault(f"{path}: no list {name}")
    return {
        "new": {item[0] for item in lists["eco_nets"]},
        "touched": {item[0] for item in lists["eco_touched"]},
        "disconnect": {(item[0], item[1]) for item in lists["eco_disconnect"]},
        "connect": {(item[0], item[1]): item[2] for item in lists["eco_connect"]},
    }


# PLANTED FAULTS

def plant(path, after):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    units = after["units"]
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "move" and len(words) == 4:
            cell = after["cells"].get(words[1])
            if cell is None:
                raise Fault(f"{path}: no cell {words[1]} to move")
            status, x, y, orient = placement(cell[1])
            shift_x, shift_y = (round(float(value) * units) for value in words[2:4])
            cell[1] = PLACEMENT.sub(f"+ {status} ( {x + shift_x} {y + shift_y} ) {orient}", cell[1], count=1)
        elif words[0] == "wire" and len(words) > 3:
            net = after["nets"].get(words[1])
            if net is None:
                raise Fault(f"{path}: no net {words[1]} to wire")
            segment = " ".join(words[2:])
            net[1] = f"{net[1]} NEW {segment}" if net[1] else f"+ ROUTED {segment}"
        elif words[0] == "pin" and len(words) == 4:
            if words[3] not in after["nets"]:
                raise Fault(f"{path}: no net {words[3]} to take pin {words[1]}/{words[2]}")
            for pins, _ in after["nets"].values():
                if (words[1], words[2]) in pins:
                    pins.remove((words[1], words[2]))
            after["nets"][words[3]][0].append((words[1], words[2]))
        elif words[0] == "drop" and len(words) == 3:
            group = "nets" if words[1] in after["nets"] else "special"
            net = after[group].get(words[1])
            parts = pieces(net[1]) if net else []
            hit = next((index for index, part in enumerate(parts)
                        if part.split()[0] == words[2] and part.count("(") > 1 and "RECT" not in part), None)
            if hit is None:
                raise Fault(f"{path}: net {words[1]} has no {words[2]} wire to drop")
            del parts[hit]
            net[1] = "+ ROUTED " + " NEW ".join(parts) if parts else ""
        else:
            raise Fault(f"{path}: line not understood: {line.strip()}")


# CHECK

def check(options):
    lines, faults = [], []
    say = lines.append
    layer_types, layer_order, lef_vias = read_lef(options.lef)
    edits = read_edits(options.edits)
    designs = []
    for path in (options.before, options.after):
        design = read_def(path)
        design["cells"] = read_components(design.pop("COMPONENTS"))
        design["nets"] = read_nets(design.pop("NETS"), path)
        design["special"] = read_nets(design.pop("SPECIALNETS"), path)
        design["vias"] = read_def_vias(design.pop("VIAS"))
        designs.append(design)
    before, after = designs
    if before["units"] != after["units"]:
        raise Fault(f"DEF units differ: {before['units']} and {after['units']}")
    units = before["units"]
    if options.plant:
        plant(options.plant, after)

    via_table = {}
    for name, layers in list(lef_vias.items()) + list(before["vias"].items()) + list(after["vias"].items()):
        via_table[name] = via_layers(name, layers, layer_types)

    def microns(value):
        return f"{value / units:.3f}"

    def rank(layer):
        return layer_order.index(layer) if layer in layer_order else len(layer_order)

    # CELLS
    moved, statuses = [], collections.Counter()
    added_cells = sorted(set(after["cells"]) - set(before["cells"]))
    removed_cells = sorted(set(before["cells"]) - set(after["cells"]))
    counts = collections.Counter()
    for name, (master, rest) in before["cells"].items():
        other = after["cells"].get(name)
        if other is None or other == [master, rest]:
            continue
        old, new = placement(rest), placement(other[1])
        kinds = []
        if other[0] != master:
            kinds.append(f"master {master} to {other[0]}")
            counts["master"] += 1
        if old[1:3] != new[1:3]:
            kinds.append(f"moved from ({microns(old[1])}, {microns(old[2])}) to ({microns(new[1])}, {microns(new[2])})")
            counts["place"] += 1
        if old[3] != new[3]:
            kinds.append(f"orientation {old[3]} to {new[3]}")
            counts["orientation"] += 1
        if old[0] != new[0] and not kinds:
            statuses[f"{old[0]} to {new[0]}"] += 1
        if kinds:
            moved.append((name, kinds))
    say(f"cells: {len(before['cells'])} before, {len(after['cells'])} after")
    say(f"cells changed: master {counts['master']}, place {counts['place']}, orientation {counts['orientation']}, "
        f"added {len(added_cells)}, removed {len(removed_cells)}")
    if statuses:
        listed = ", ".join(f"{change} {count}" for change, count in sorted(statuses.items()))
        say(f"cells with only a new placement status: {sum(statuses.values())} ({listed})")
    for name, kinds in sorted(moved):
        faults.append(f"FAIL cell {name} {', '.join(kinds)}")
    for name in added_cells:
        faults.append(f"FAIL cell {name} added ({after['cells'][name][0]})")
    for name in removed_cells:
        faults.append(f"FAIL cell {name} removed ({before['cells'][name][0]})")

    # REROUTED NETS
    changes = {}
    for name in sorted(set(before["nets"]) | set(after["nets"])):
        old, new = before["nets"].get(name), after["nets"].get(name)
        if old and new and (old[1] == new[1] or pieces(old[1]) == pieces(new[1])):
            continue
        old_shapes = expand(old[1], via_table, f"{options.before} net {name}") if old else []
        new_shapes = expand(new[1], via_table, f"{options.after} net {name}") if new else []
        added, removed = difference(old_shapes, new_shapes)
        if added or removed or old is None or new is None:
            changes[name] = (added, removed)
    touched = edits["new"] | edits["touched"]
    extra = sorted(set(changes) - touched)
    say(f"nets: {len(before['nets'])} before, {len(after['nets'])} after")
    say(f"nets touched: {len(touched)} ({len(edits['new'])} new, {len(edits['touched'])} rerouted by the edits)")
    say(f"nets rerouted: {len(changes)}")
    say(f"nets extra: {len(extra)}")
    for name in sorted(edits["new"] - set(after["nets"])):
        faults.append(f"FAIL new net {name} is missing from the after DEF")
    for name in sorted(set(after["nets"]) - set(before["nets"]) - edits["new"]):
        faults.append(f"FAIL net {name} appears in the after DEF but is no new net of the edits")
    for name in sorted(set(before["nets"]) - set(after["nets"])):
        faults.append(f"FAIL net {name} is missing from the after DEF")
    quiet = sorted(edits["touched"] - set(changes))
    if quiet:
        say(f"touched nets with unchanged wires: {len(quiet)} ({' '.join(quiet)})")

    # EXTRA NETS
    # The detailed router rips up and reroutes the neighbours of a net it
    # repairs, so an extra net is expected close to a touched net's new wires.
    fresh = [(name, shape) for name in sorted(touched & set(changes)) for shape in changes[name][0]]
    by_metal = collections.defaultdict(list)
    for name, shape in fresh:
        for metal in shape_metals(shape, via_table):
            by_metal[metal].append((name, shape))
    for name in extra:
        added, removed = changes[name]
        layers = sorted({shape_layer(shape, via_table) for shape in added + removed}, key=rank)
        bounds = None
        nearest = (math.inf, "", "")
        for shape in added + removed:
            bounds = box(shape, bounds)
            for metal in shape_metals(shape, via_table):
                for owner, other in by_metal.get(metal, ()):
                    distance = gap(shape, other)
                    if (distance, owner, metal) < nearest:
                        nearest = (distance, owner, metal)
        area = f"({microns(bounds[0])}, {microns(bounds[1])}) to ({microns(bounds[2])}, {microns(bounds[3])})"
        if nearest[1]:
            reason = f"nearest touched net {nearest[1]} at {nearest[0] / units:.3f} um on {nearest[2]}"
        else:
            reason = "no touched net has new wires on these layers"
        say(f"extra {name}: {len(added)} shapes added, {len(removed)} removed on {' '.join(layers)} "
            f"in {area} um, {reason}")
        if nearest[0] / units > options.near:
            faults.append(f"FAIL extra net {name} changed farther than {options.near:.3f} um "
                          f"from every new wire of the touched nets")

    # CONNECTIVITY
    def pin_map(design):
        pins = {}
        for net, (connections, _) in design["nets"].items():
            for instance, pin in connections:
                pins[(instance, pin)] = net
        return pins

    old_pins, new_pins = pin_map(before), pin_map(after)
    moved_pins = sorted(key for key in set(old_pins) | set(new_pins) if old_pins.get(key) != new_pins.get(key))
    disconnected = {instance for instance, _ in edits["disconnect"]}
    say(f"pins changed: {len(moved_pins)}")
    for instance, pin in moved_pins:
        old_net, new_net = old_pins.get((instance, pin), "-"), new_pins.get((instance, pin), "-")
        say(f"pin {instance}/{pin}: {old_net} -> {new_net}")
        if not (instance.startswith("spare_") or instance in disconnected):
            faults.append(f"FAIL pin {instance}/{pin} moved from {old_net} to {new_net}, "
                          f"but {instance} is neither a spare cell nor disconnected by the edits")
        expected = edits["connect"].get((instance, pin), "-" if (instance, pin) in edits["disconnect"] else None)
        if expected is None:
            faults.append(f"FAIL pin {instance}/{pin} is on {new_net}, the edits leave it on {old_net}")
        elif expected != new_net:
            faults.append(f"FAIL pin {instance}/{pin} is on {new_net}, the edits put it on {expected}")
    for (instance, pin), net in sorted(edits["connect"].items()):
        if new_pins.get((instance, pin)) != net and old_pins.get((instance, pin)) == new_pins.get((instance, pin)):
            faults.append(f"FAIL pin {instance}/{pin} stays on {new_pins.get((instance, pin), '-')}, "
                          f"the edits put it on {net}")

    # LAYERS
    wire_layers = [layer for layer in layer_order if layer_types[layer] == "ROUTING"]
    cut_layers = [layer for layer in layer_order if layer_types[layer] == "CUT"]
    first, last = layer_order.index(wire_layers[0]), layer_order.index(wire_layers[-1])
    shown = [layer for layer in layer_order[first:last + 1] if layer in wire_layers or layer in cut_layers]
    tally = {layer: [0, 0] for layer in shown}
    frozen = collections.Counter()
    for name, (added, removed) in changes.items():
        for column, shapes in ((0, added), (1, removed)):
            for shape in shapes:
                layer = shape_layer(shape, via_table)
                tally.setdefault(layer, [0, 0])[column] += 1
                if shape[0] == "via":
                    hit = set(shape_metals(shape, via_table)) & set(FROZEN_VIA_METALS)
                else:
                    hit = {layer} & set(FROZEN_WIRE_LAYERS)
                if hit:
                    frozen[(layer, name)] += 1
    special_tally = {layer: [0, 0] for layer in shown}
    for name in sorted(set(before["special"]) | set(after["special"])):
        old, new = before["special"].get(name), after["special"].get(name)
        if old is None or new is None:
            faults.append(f"FAIL special net {name} is only in the {'after' if old is None else 'before'} DEF")
            continue
        if old[1] == new[1] or pieces(old[1]) == pieces(new[1]):
            continue
        added, removed = difference(expand(old[1], via_table, f"{options.before} special net {name}"),
                                    expand(new[1], via_table, f"{options.after} special net {name}"))
        for column, shapes in ((0, added), (1, removed)):
            for shape in shapes:
                special_tally.setdefault(shape_layer(shape, via_table), [0, 0])[column] += 1
        if added or removed:
            layers = sorted({shape_layer(shape, via_table) for shape in added + removed}, key=rank)
            faults.append(f"FAIL special net {name} changed: {len(added)} shapes added, {len(removed)} removed "
                          f"on {' '.join(layers)}")
    say("layer  nets_added  nets_removed  special_added  special_removed")
    for layer in tally:
        say(f"{layer:<6} {tally[layer][0]:>10}  {tally[layer][1]:>12}  {special_tally[layer][0]:>13}  "
            f"{special_tally[layer][1]:>15}")
    changed = [layer for layer in tally if any(tally[layer]) or any(special_tally[layer])]
    say(f"layers changed: {' '.join(changed) or 'none'}")
    say(f"layers unchanged: {' '.join(layer for layer in tally if layer not in changed) or 'none'}")
    for (layer, name), count in sorted(frozen.items()):
        kind = "vias" if layer in cut_layers else "wires"
        faults.append(f"FAIL net {name} changed {layer}, which must stay as routed "
                      f"({count} {kind} added or removed)")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Compare the routing of a metal-only ECO with its starting layout.")
    parser.add_argument("--before", required=True, help="routed DEF before the ECO")
    parser.add_argument("--after", required=True, help="routed DEF after the ECO")
    parser.add_argument("--edits", required=True, help="eco_edits.tcl of the ECO")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--report", help="also write the output to this file")
    parser.add_argument("--near", type=float, default=NEAR_LIMIT,
                        help="largest distance in um from an extra net's change to a touched net's new wire")
    parser.add_argument("--plant", help="faults to apply to the after DEF in memory: "
                                        "move CELL DX DY (um), pin CELL PIN NET, wire NET DEF-PATH, drop NET LAYER")
    options = parser.parse_args()

    lines = [f"eco wires: {options.before} -> {options.after}"]
    try:
        found, faults = check(options)
        lines += found + faults
    except Fault as fault:
        faults = [f"FAIL {fault}"]
        lines += faults
    except (ValueError, IndexError, KeyError, TypeError) as error:
        faults = [f"FAIL input not understood ({type(error).__name__}: {error})"]
        lines += faults
    lines.append(f"eco wires: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as stream:
            stream.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
