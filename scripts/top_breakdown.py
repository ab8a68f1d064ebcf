#!/usr/bin/env python3
"""Breakdown of the routed top's own cells by origin and by what the repairs serve."""

import argparse
import collections
import json
import os
import re
import sys

# NAMES
# Each repair step names its cells with a prefix and a number from one
# counter per session, which skips names in use.
INDEX = re.compile(r"\[\d+\]")
NUMBERED = re.compile(r"^([A-Za-z_]+?)(\d+)$")
CLOCK_NAMES = re.compile(r"^(clock_trunk_\w+|clock_tap_\d+|clock_balance_\d+_\d+|clkbuf_\w+|clkload\d+|sram_clock_buffer_\d+)$")
SCAN_NAMES = re.compile(r"^scan_(out|in|tail)_buffer_\d+$")
PORT_BUFFER_PREFIXES = ("input", "output")
DESIGN_REPAIR_PREFIXES = ("load_slew", "max_length", "max_cap", "wire", "fanout")
SETUP_REPAIR_PREFIXES = ("rebuffer", "split", "remap", "clone")
HOLD_REPAIR_PREFIXES = ("hold",)
BUFFER_MASTERS = re.compile(r"^(BUF|INV|CKINV|HB)")
SCAN_FLOP_MASTERS = re.compile(r"^SDFH")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
ANTENNA_CLASSES = ("CORE ANTENNACELL",)

ORIGINS = ["synthesis", "scan", "clock tree", "port buffers", "design repair", "setup repair",
           "hold repair", "ties", "antenna diodes"]
REPAIR_ORIGINS = ("design repair", "setup repair", "hold repair")
SERVES = ["chain hop", "scan enable tree", "reset trees", "port paths", "score table read-back",
          "nets along the spine", "other"]

RESET_PORTS = ("rst_n", "reg_rst_n")
SCAN_ENABLE_PORT = "scan_en"
CLOCK_PORTS = ("clk", "reg_clk")


class BreakdownError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "rect": None}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None and masters[name]["pins"][pin]["rect"] is None:
                masters[name]["pins"][pin]["rect"] = tuple(float(word) for word in words[1:5])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# VERILOG
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def instance_names(path):
    """Instance name to master, without the connections."""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(", re.M)
    for match in pattern.finditer(open(path).read()):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found[unescape(match.group(2))] = master
    return found


def split_top(text, separator):
    """Splits at separators outside braces and parentheses; escaped names end at a space."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def read_netlist(path):
    """Ports with their directions and bits, and every instance with its pin connections."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports, instances = {}, {}
    for statement in split_top(text, ";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "assign"):
            if head == "assign":
                raise BreakdownError(f"{path}: assign statements are not read: {statement[:60]}")
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            direction, bus, high, low, names = match.groups()
            for name in names.split(","):
                name = unescape(name)
                if bus:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise BreakdownError(f"{path}: statement not understood: {statement[:60]}")
        master, name, body = match.groups()
        pins = {}
        for connection in split_top(body, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r"\.(\\\S+|\w+)\s*\((.*)\)$", connection, re.S)
            if not pin_match:
                raise BreakdownError(f"{path}: connection of {unescape(name)} not understood: {connection[:60]}")
            pin, value = unescape(pin_match.group(1)), pin_match.group(2).strip()
            if value.startswith("{"):
                bits = [unescape(bit) for bit in split_top(value[1:-1], ",")]
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif value:
                pins[pin] = unescape(value)
        instances[unescape(name)] = (master, pins)
    return ports, instances


# DEF
def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Units, die box, placed components and port locations; stops before the nets."""
    units, die, components, pins = 1000, None, {}, {}
    section = None
    pin_name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("SPECIALNETS", "NETS"):
            break
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = def_name(words[1]), words[2]
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            components[name] = (master, place)
        elif section == "PINS":
            if words[0] == "-":
                pin_name = def_name(words[1])
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words and pin_name is not None:
                    at = words.index(status)
                    pins[pin_name] = (int(words[at + 2]), int(words[at + 3]))
    return units, die, components, pins


# STAGES
def stage_cells(path):
    if path.endswith(".def"):
        return {name: master for name, (master, place) in read_def(path)[2].items()}
    return instance_names(path)


def stage_chain(results, grt, start, start_grt):
    """(label, file) in flow order; revision B follows revision A's chain."""
    def level(folder, grt_netlist, prefix, eco):
        chain = []
        if not eco:
            chain.append(("synthesis", os.path.join(folder, "synth.v")))
            chain.append((prefix + "place", os.path.join(folder, "3_1_gplace.def")))
            chain.append((prefix + "place", os.path.join(folder, "3_2_repair_design.def")))
        else:
            chain.append((prefix + "floorplan", os.path.join(folder, "2_floorplan.v")))
        chain.append((prefix + "place", os.path.join(folder, "3_place.v")))
        chain.append((prefix + "cts", os.path.join(folder, "4_cts.v")))
        if grt:
            chain.append((prefix + "route", grt_netlist))
            chain.append((prefix + "routed repair", os.path.join(folder, "5_route.v")))
        else:
            chain.append((prefix + "route and routed repair", os.path.join(folder, "5_route.v")))
        chain.append((prefix + "final", os.path.join(folder, "6_final.v")))
        return chain

    if start:
        return level(start, start_grt, "A ", False) + level(results, grt, "B ", True)
    return level(results, grt, "", False)


def added_stage(chain_sets, name):
    """The stage from which the name is present without a break up to the final netlist."""
    index = len(chain_sets) - 1
    while index > 0 and name in chain_sets[index - 1][1]:
        index -= 1
    return chain_sets[index][0], index


# ORIGIN
def origin_of(name, master, masters, stage_label, step_index, gplace_index):
    kind = masters.get(master, {}).get("class", "")
    if kind in TIE_CLASSES or master.startswith("TIE"):
        return "ties"
    if kind in ANTENNA_CLASSES:
        return "antenna diodes"
    if stage_label == "synthesis":
        return "synthesis"
    if SCAN_NAMES.match(name):
        return "scan"
    if CLOCK_NAMES.match(name):
        return "clock tree"
    numbered = NUMBERED.match(name)
    prefix = numbered.group(1) if numbered else None
    if prefix in PORT_BUFFER_PREFIXES:
        return "port buffers"
    if prefix in DESIGN_REPAIR_PREFIXES:
        return "design repair"
    # The timing-driven global placement buffers nets for slew, load and
    # fanout, and names those buffers rebuffer.
    if prefix == "rebuffer" and step_index == gplace_index:
        return "design repair"
    if prefix in SETUP_REPAIR_PREFIXES:
        return "setup repair"
    if prefix in HOLD_REPAIR_PREFIXES:
        return "hold repair"
    return None


# CONNECTIVITY
class Design:
    def __init__(self, ports, instances, masters, components, port_places, units):
        self.ports = ports
        self.instances = instances
        self.masters = masters
        self.units = units
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port, None)
            else:
                self.loads[port].append(("port", port, None))
        for name, (master, pins) in instances.items():
            lef = masters.get(master)
            if lef is None:
                raise BreakdownError(f"master {master} of {name} is in no LEF given")
            for pin, net in pins.items():
                if net.startswith(("1'b", "1'h")):
                    continue
                base = pin if pin in lef["pins"] else None
                if base is None:
                    raise BreakdownError(f"pin {pin} of {name} ({master}) is not in its LEF")
                if lef["pins"][base]["direction"] == "OUTPUT":
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))
        self.places = {}
        for name, (master, place) in components.items():
            if place is None or name not in instances:
                continue
            width, height = masters[master]["size"]
            self.places[name] = (place[0] / units + width / 2, place[1] / units + height / 2, place[2], place)
        self.port_places = {name: (x / units, y / units) for name, (x, y) in port_places.items()}
        self._up = {}
        self._down = {}

    def master(self, name):
        return self.instances[name][0]

    def is_buffer(self, name):
        return bool(BUFFER_MASTERS.match(self.master(name))) and not self.masters[self.master(name)]["class"].startswith("BLOCK")

    def input_net(self, name):
        for pin, net in self.instances[name][1].items():
            if self.masters[self.master(name)]["pins"][pin]["direction"] != "OUTPUT":
                return net
        return None

    def output_nets(self, name):
        return [net for pin, net in self.instances[name][1].items()
                if self.masters[self.master(name)]["pins"][pin]["direction"] == "OUTPUT"]

    def root(self, net):
        """Driver of the net's buffer tree, above every buffer and inverter."""
        path = []
        seen = set()
        while True:
            if net in self._up:
                root = self._up[net]
                break
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port" or not self.is_buffer(driver[1]) or net in seen:
                root = driver
                break
            seen.add(net)
            path.append(net)
            net = self.input_net(driver[1])
        for step in path:
            self._up[step] = root
        self._up[net] = root
        return root

    def final_loads(self, net):
        """Loads below the net through buffers and inverters."""
        if net in self._down:
            return self._down[net]
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "cell" and self.is_buffer(load[1]):
                    stack.extend(self.output_nets(load[1]))
                else:
                    found.append(load)
        self._down[net] = found
        return found

    def tree_cells(self, net):
        """Buffers and inverters below the net."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "cell" and self.is_buffer(load[1]):
                    found.append(load[1])
                    stack.extend(self.output_nets(load[1]))
        return found

    def path_up(self, net):
        """Buffers and inverters from the net up to its root, nearest first."""
        cells = []
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port" or not self.is_buffer(driver[1]):
                return cells
            cells.append(driver[1])
            net = self.input_net(driver[1])

    def place_of(self, item):
        kind, name, pin = item
        if kind == "port":
            return self.port_places.get(name.replace("\\", ""))
        if name not in self.places:
            return None
        master = self.masters[self.master(name)]
        x, y, orient, place = self.places[name]
        if not master["class"].startswith("BLOCK") or pin is None:
            return (x, y)
        rect = master["pins"].get(pin, {}).get("rect")
        if rect is None:
            return (x, y)
        width, height = master["size"]
        px, py = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if orient in ("FN", "MY", "S", "R180"):
            px = width - px
        if orient in ("FS", "MX", "S", "R180"):
            py = height - py
        return (place[0] / self.units + px, place[1] / self.units + py)


def is_scan_flop(design, item):
    return item is not None and item[0] == "cell" and bool(SCAN_FLOP_MASTERS.match(design.master(item[1])))


# SERVED CLASSES
def register_cones(design, registers, extra_loads=()):
    """Combinational cells whose every final load is one of the registers or already in the cone."""
    cone = set(registers)
    changed = True
    candidates = [name for name in design.instances
                  if not design.is_buffer(name) and name not in cone
                  and not design.masters[design.master(name)]["class"].startswith("BLOCK")
                  and not design.master(name).startswith(("SDF", "DFF", "ICG", "FILLER", "TAPCELL", "TIE"))]
    while changed:
        changed = False
        for name in candidates:
            if name in cone:
                continue
            loads = [load for net in design.output_nets(name) for load in design.final_loads(net)]
            if loads and all(load[0] == "cell" and load[1] in cone for load in loads):
                cone.add(name)
                changed = True
    return cone


def reset_roots(design):
    roots = set()
    for name in design.instances:
        if name.startswith("u_reset.") and design.master(name).startswith(("SDF", "DFF")):
            roots.add(name)
    changed = True
    candidates = [name for name in design.instances
                  if not design.is_buffer(name) and not design.master(name).startswith(("SDF", "DFF", "ICG", "FILLER", "TAPCELL", "TIE"))
                  and not design.masters[design.master(name)]["class"].startswith("BLOCK")]
    while changed:
        changed = False
        for name in candidates:
            if name in roots:
                continue
            sources = []
            for pin, net in design.instances[name][1].items():
                if design.masters[design.master(name)]["pins"][pin]["direction"] == "OUTPUT":
                    continue
                sources.append(design.root(net))
            if sources and all(source is not None and (
                    (source[0] == "port" and source[1] in RESET_PORTS + ("test_mode",))
                    or (source[0] == "cell" and source[1] in roots)) for source in sources):
                if any(source[0] == "cell" or source[1] in RESET_PORTS for source in sources):
                    roots.add(name)
                    changed = True
    return roots


def unit_of(design, item):
    """A register's name without indices, a lane pin's name, or logic."""
    if item is None:
        return "undriven"
    kind, name, pin = item
    if kind == "port":
        return "port " + INDEX.sub("", name)
    if design.masters[design.master(name)]["class"].startswith("BLOCK"):
        return "lane " + INDEX.sub("", pin)
    if not design.master(name).startswith(("SDF", "DFF", "ICG")):
        return "logic"
    return re.sub(r"\$.*$", "", INDEX.sub("", name))


def tree_ends(design, name):
    if design.is_buffer(name):
        root = design.root(design.input_net(name))
    else:
        root = ("cell", name, None)
    loads = [load for net in design.output_nets(name) for load in design.final_loads(net)]
    return root, loads


def serves(design, name, context):
    """Class of what a repair cell serves, in the order of SERVES."""
    root, loads = tree_ends(design, name)

    if (root is not None and root[0] == "cell" and root[2] == "QN" and is_scan_flop(design, root)
            and loads and all(is_scan_flop(design, load) and load[2] == "SI" for load in loads)):
        return "chain hop"
    if root is not None and root[0] == "port" and root[1] == SCAN_ENABLE_PORT:
        return "scan enable tree"
    if root is not None and ((root[0] == "port" and root[1] in RESET_PORTS)
                             or (root[0] == "cell" and root[1] in context["reset"])):
        return "reset trees"
    if (root is not None and root[0] == "port" and root[1] not in CLOCK_PORTS) or any(load[0] == "port" for load in loads):
        return "port paths"
    table = context["table"]
    if (root is not None and root[0] == "cell" and root[1] in table) or any(load[0] == "cell" and load[1] in table for load in loads):
        return "score table read-back"
    if root is not None:
        whole = [root] + design.final_loads(design.instances[root[1]][1].get(root[2]) if root[0] == "cell" and root[2] else root[1])
    else:
        whole = loads
    xs = [place[0] for place in (design.place_of(item) for item in whole) if place is not None]
    if xs and max(xs) - min(xs) > context["spine_span"]:
        return "nets along the spine"
    return "other"


# REPORT
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(isinstance(row[column], int) for row in rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(widths[column]) if numeric[column] else str(cell).ljust(widths[column])
                       for column, cell in enumerate(row)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the level's stage files")
    parser.add_argument("--grt", help="netlist of the global route stage (5_1_grt)")
    parser.add_argument("--start", help="revision A's folder, for revision B's ECO")
    parser.add_argument("--start-grt", help="netlist of revision A's global route stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and lane LEF files")
    parser.add_argument("--signoff", help="sign-off report.json with the figure placed_cells")
    parser.add_argument("--report", help="report file; standard output without it")
    args = parser.parse_args()

    try:
        lines, status = breakdown(args)
    except BreakdownError as error:
        print(f"top_breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    print(text, end="")
    return status


def breakdown(args):
    masters = read_lefs(args.lef)
    chain = stage_chain(args.results, args.grt, args.start, args.start_grt)
    for label, path in chain:
        if not os.path.exists(path):
            raise BreakdownError(f"stage file {path} ({label}) is missing")
    chain_sets = [(label, stage_cells(path), path) for label, path in chain]
    gplace_index = next((index for index, (label, path) in enumerate(chain) if path.endswith("3_1_gplace.def")), -1)
    stage_labels = []
    for label, cells, path in chain_sets:
        if label not in stage_labels and not label.endswith("final"):
            stage_labels.append(label)
    final_labels = [label for label, cells, path in chain_sets if label.endswith("final")]

    final_netlist = chain[-1][1]
    final_def = os.path.join(args.results, "6_final.def")
    ports, instances = read_netlist(final_netlist)
    units, die, components, port_places = read_def(final_def)

    # ORIGIN
    physical = collections.Counter()
    origin = {}
    stage_of = {}
    unknown = []
    missing = []
    for name, (master, place) in components.items():
        kind = masters.get(master, {}).get("class", "")
        if kind.startswith("BLOCK"):
            continue
        if kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP"):
            physical[master] += 1
            continue
        if name not in instances:
            missing.append(name)
            continue
        label, index = added_stage([(label, cells) for label, cells, path in chain_sets], name)
        stage_of[name] = label
        found = origin_of(name, master, masters, label, index, gplace_index)
        if found is None:
            unknown.append(f"{name} ({master}, added at {label})")
        origin[name] = found
    if missing:
        raise BreakdownError(f"{len(missing)} placed cells are not in {final_netlist}, first {missing[0]}")
    if unknown:
        listing = "; ".join(unknown[:20])
        raise BreakdownError(f"cells with no class of origin ({len(unknown)}): {listing}")
    placed_names = set(origin)
    logical = [name for name, (master, pins) in instances.items()
               if not masters[master]["class"].startswith("BLOCK")
               and masters[master]["class"] not in PHYSICAL_CLASSES]
    unplaced = [name for name in logical if name not in placed_names]
    if unplaced:
        raise BreakdownError(f"{len(unplaced)} cells of {final_netlist} are not in {final_def}, first {unplaced[0]}")
    for label in final_labels:
        late = [name for name, stage in stage_of.items() if stage == label]
        if late:
            raise BreakdownError(f"{len(late)} cells first appear at {label}, first {late[0]}")

    total = len(origin)
    lines = []
    title = f"Cells of the top {'revision B' if args.start else 'revision A'} by origin"
    lines += [title, "=" * len(title), ""]
    lines.append(f"final netlist {final_netlist}")
    lines.append(f"final DEF     {final_def}")
    for label, cells, path in chain_sets:
        lines.append(f"stage {label:<16} {path}")
    lines.append("")
    header = ["origin", "cells"] + stage_labels
    rows = []
    by_stage = collections.Counter((origin[name], stage_of[name]) for name in origin)
    for kind in ORIGINS:
        count = sum(1 for name in origin if origin[name] == kind)
        rows.append([kind, count] + [by_stage[(kind, label)] for label in stage_labels])
    rows.append(["total", total] + [sum(by_stage[(kind, label)] for kind in ORIGINS) for label in stage_labels])
    lines += table(header, rows)
    lines.append("")
    physical_total = sum(physical.values())
    lines.append(f"Physical-only cells, left out of the total: {physical_total} "
                 f"({', '.join(f'{master} {count}' for master, count in sorted(physical.items()))}).")
    ties = [name for name in origin if origin[name] == "ties"]
    ties_from_synthesis = sum(1 for name in ties if stage_of[name] == "synthesis")
    lines.append(f"Ties are counted by their master: {ties_from_synthesis} of the {len(ties)} come from synthesis.")
    synth_total = len([name for name, master in chain_sets[0][1].items()
                       if not masters.get(master, {}).get("class", "").startswith("BLOCK")])
    if not args.start:
        kept = sum(1 for name in origin if stage_of[name] == "synthesis")
        lines.append(f"Synthesis gave {synth_total} cells; {kept} of them are left in the routed top, "
                     f"{synth_total - kept} were removed by scan stitching and repairs.")
    lines.append("")

    # SIGN-OFF
    if args.signoff:
        figure = json.load(open(args.signoff))["figures"].get("placed_cells")
        if figure is None:
            raise BreakdownError(f"{args.signoff} has no figure placed_cells")
        if int(figure) != total:
            raise BreakdownError(f"the total {total} differs from sign-off's placed_cells {int(figure)} "
                                 f"({args.signoff}); physical-only cells {physical_total}")
        lines.append(f"The total equals sign-off's placed_cells, {int(figure)} ({args.signoff}): "
                     "sign-off counts every placed cell but the lanes, fill and taps.")
    else:
        lines.append("No sign-off report was given, so the total is not compared with placed_cells.")
    lines.append("")

    # SERVED
    design = Design(ports, instances, masters, components, port_places, units)
    die_width = (die[2] - die[0]) / units
    table_registers = {name for name in instances if name.startswith("u_config.score_table[")
                       and SCAN_FLOP_MASTERS.match(instances[name][0])}
    read_registers = {name for name in instances if name.startswith("u_config.read_data[")}
    table_cone = register_cones(design, table_registers) | register_cones(design, read_registers)
    context = {"reset": reset_roots(design), "table": table_cone, "spine_span": die_width / 4}
    served = {name: serves(design, name, context) for name in origin if origin[name] in REPAIR_ORIGINS}

    title = "Repair cells by what they serve"
    lines += [title, "=" * len(title), ""]
    lines.append("Each design, setup and hold repair cell is followed up its buffer tree, through buffers and")
    lines.append("inverters, to the root driver, and down to its own final loads; a repair cell that is a logic")
    lines.append("gate is its own root. The first class that fits is taken, in this order:")
    lines.append("  1. chain hop: the root is a scan flop's QN and every final load is a scan flop's SI")
    lines.append(f"  2. scan enable tree: the root is the port {SCAN_ENABLE_PORT}")
    lines.append(f"  3. reset trees: the root is a port {' or '.join(RESET_PORTS)}, a flop of u_reset, or a gate fed only")
    lines.append("     from these (and test_mode)")
    lines.append("  4. port paths: the root is an input port other than a clock, or a final load is an output port")
    lines.append("  5. score table read-back: the root or a final load is a score table register, a u_config.read_data")
    lines.append("     register, or a gate whose every final load lies in one of these cones")
    lines.append(f"  6. nets along the spine: the root and the final loads of its whole tree lie more than a quarter")
    lines.append(f"     of the die width apart in x ({die_width / 4:.3f} um)")
    lines.append("  7. other")
    lines.append("")
    repair_stages = sorted({stage_of[name] for name in served}, key=stage_labels.index)
    header = ["serves", "design", "setup", "hold", "total"] + repair_stages
    rows = []
    counts = collections.Counter((served[name], origin[name]) for name in served)
    staged = collections.Counter((served[name], stage_of[name]) for name in served)
    for kind in SERVES:
        row = [kind] + [counts[(kind, repair)] for repair in REPAIR_ORIGINS]
        row.append(sum(row[1:]))
        row += [staged[(kind, label)] for label in repair_stages]
        rows.append(row)
    total_row = ["total"] + [sum(row[column] for row in rows) for column in range(1, len(header))]
    rows.append(total_row)
    lines += table(header, rows)
    lines.append("")

    pairs = collections.Counter()
    for name in served:
        if served[name] != "other":
            continue
        root, loads = tree_ends(design, name)
        load_units = collections.Counter(unit_of(design, load) for load in loads)
        pairs[(unit_of(design, root), load_units.most_common(1)[0][0] if loads else "none")] += 1
    lines.append("The largest groups of other, by the root and the most frequent final load (logic is a gate):")
    lines.append("")
    lines += table(["root", "final load", "cells"], [[root, load, count] for (root, load), count in pairs.most_common(12)])
    lines.append("")

    # CHAIN HOPS
    title = "Hold cells on chain hops"
    lines += [title, "=" * len(title), ""]
    hops = 0
    held = 0
    held_cells = 0
    crossing = 0
    crossing_all = 0
    for name, (master, pins) in instances.items():
        if not SCAN_FLOP_MASTERS.match(master) or "SI" not in pins:
            continue
        root = design.root(pins["SI"])
        if not (is_scan_flop(design, root) and root[2] == "QN"):
            continue
        hops += 1
        different = instances[root[1]][1].get("CLK") != pins.get("CLK")
        crossing_all += different
        holds = [cell for cell in design.path_up(pins["SI"]) if origin.get(cell) == "hold repair"]
        if holds:
            held += 1
            held_cells += len(holds)
            crossing += different
    lines += table(["chain hops (scan flop QN to the next flop's SI)", "count"], [
        ["hops", hops],
        ["hops that carry hold cells", held],
        ["hold cells on those hops", held_cells],
        ["hops with hold cells whose flops hang on different clock leaf nets", crossing],
        ["hops whose flops hang on different clock leaf nets, all", crossing_all],
    ])
    lines.append("")

    # FEAT_READY
    title = "Hold cells on the fanout tree of feat_ready"
    lines += [title, "=" * len(title), ""]
    port_net = "feat_ready"
    tree = design.tree_cells(port_net)
    holds = sorted((cell for cell in tree if origin.get(cell) == "hold repair"), key=natural)
    lines.append(f"The tree of feat_ready holds {len(tree)} buffers and inverters, {len(holds)} of them hold cells, "
                 f"and reaches {len(design.final_loads(port_net))} final loads.")
    lines.append("")
    for cell in holds:
        loads = [load for net in design.output_nets(cell) for load in design.final_loads(net)]
        endpoints = sorted(endpoints_of(design, loads), key=natural)
        above = list(reversed(design.path_up(design.input_net(cell))))
        lines.append(f"{cell} ({design.master(cell)}, added at {stage_of[cell]}), "
                     f"{len(loads)} final loads, {len(endpoints)} endpoints:")
        lines.append(f"  path {' > '.join([port_net] + above + [cell])}")
        for load in sorted(loads, key=lambda item: natural(f"{item[1]}/{item[2]}")):
            lines.append(f"  load {load[1]}/{load[2]}" if load[0] == "cell" else f"  load port {load[1]}")
        for endpoint in grouped(endpoints):
            lines.append(f"  endpoint {endpoint}")
    behind = {load for cell in holds for net in design.output_nets(cell) for load in design.final_loads(net)}
    free = [load for load in design.final_loads(port_net) if load not in behind]
    if holds:
        lines.append("Final loads of feat_ready behind no hold cell: "
                     + (", ".join(f"{load[1]}/{load[2]}" for load in sorted(free)) or "none") + ".")
    lines.append("")
    return lines, 0


def grouped(names):
    """Names that differ in one index only, as one line with the index range."""
    groups = collections.OrderedDict()
    for name in sorted(names, key=natural):
        match = re.match(r"^(.*)\[(\d+)\](.*)$", name)
        key = (match.group(1), match.group(3)) if match else (name, None)
        groups.setdefault(key, []).append(int(match.group(2)) if match else None)
    lines = []
    for (head, tail), indices in groups.items():
        if tail is None:
            lines.append(head)
        elif len(indices) == 1:
            lines.append(f"{head}[{indices[0]}]{tail}")
        else:
            lines.append(f"{head}[{min(indices)}:{max(indices)}]{tail} ({len(indices)})")
    return lines


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def endpoints_of(design, loads):
    """Register and port endpoints reached from the loads through combinational cells."""
    found = set()
    stack = list(loads)
    seen = set()
    while stack:
        kind, name, pin = stack.pop()
        if kind == "port":
            found.add(f"port {name}")
            continue
        master = design.master(name)
        lef = design.masters[master]
        if master.startswith(("SDF", "DFF", "ICG")) or lef["class"].startswith("BLOCK"):
            found.add(f"{name}/{pin}")
            continue
        if name in seen:
            continue
        seen.add(name)
        for net in design.output_nets(name):
            stack.extend(design.loads.get(net, []))
    return found


if __name__ == "__main__":
    sys.exit(main())
