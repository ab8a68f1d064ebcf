#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS_TOP = "pfx_scan_shift_tb"
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
MAX_BUFFER_DEPTH = 64


class Broken(Exception):
    pass


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


# VERILOG
# Structural netlists and the port lists of cell models. Escaped names are
# set aside before the text is cut into statements, since they may hold any
# character.
Module = collections.namedtuple("Module", "name ports instances assigns widths")
Instance = collections.namedtuple("Instance", "master name connections")


ESCAPED = []


def strip_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    def keep(match):
        ESCAPED.append(match.group(0))
        return f" __escaped{len(ESCAPED) - 1}__ "

    text = re.sub(r"\\\S+", keep, text)
    return re.sub(r"\b(end(?:module|primitive|specify|table|function|task))\b", r";\1;", text)


def name_of(token):
    found = re.fullmatch(r"__escaped(\d+)__", token)
    return ESCAPED[int(found.group(1))] if found else token


def parse_range(text):
    match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", text.strip())
    if match is None:
        return None
    return int(match.group(1)), int(match.group(2))


def bits_of(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


DIRECTION = re.compile(r"^(input|output|inout)\b\s*(?:(?:wire|reg|logic|tri)\b)?\s*(?:signed\b)?\s*(\[[^\]]*\])?\s*(.*)$", re.S)


def read_verilog(path, interface_only):
    """Modules of a file. With interface_only, only port names and directions are kept."""
    try:
        raw = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise Broken(f"can't read {path}: {error}")
    text = strip_text(raw)
    modules = {}
    current = None
    skipping = False
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("endmodule", "endprimitive", "endspecify", "endtable", "endfunction", "endtask"):
            if words[0] == "endmodule":
                current = None
            skipping = False
            words = words[1:]
        if not words:
            continue
        head = words[0]
        statement = " ".join(words)

        if head in ("module", "macromodule"):
            match = re.match(r"(?:macro)?module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*)\))?\s*$", statement, re.S)
            if match is None:
                raise Broken(f"{path}: unread module header: {statement[:80]}")
            current = Module(match.group(1), {}, [], [], {})
            modules[current.name] = current
            skipping = False
            direction = None
            for item in (match.group(2) or "").split(","):
                item = item.strip()
                declared = DIRECTION.match(item)
                if declared:
                    direction = declared.group(1)
                    bounds = parse_range(declared.group(2)) if declared.group(2) else None
                    item = declared.group(3).split()[-1] if declared.group(3).split() else ""
                    current.ports[item] = direction
                    current.widths[item] = bounds
                elif direction and re.fullmatch(r"\w+", item):
                    current.ports[item] = direction
                    current.widths[item] = bounds
            continue
        if head == "primitive":
            current = None
            continue
        if current is None or skipping:
            continue
        if head in ("specify", "table", "function", "task"):
            skipping = True
            continue

        declared = DIRECTION.match(statement)
        if declared:
            bounds = parse_range(declared.group(2)) if declared.group(2) else None
            for name in declared.group(3).split(","):
                name = name.strip()
                if name:
                    current.ports[name] = declared.group(1)
                    current.widths[name] = bounds
            continue
        if interface_only:
            continue
        if head in ("wire", "tri", "supply0", "supply1"):
            match = re.match(r"\w+\s*(\[[^\]]*\])?\s*(.*)$", statement, re.S)
            bounds = parse_range(match.group(1)) if match.group(1) else None
            for name in match.group(2).split(","):
                if name.strip():
                    current.widths[name.strip()] = bounds
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match is None:
                raise Broken(f"{path}: unread assign: {statement[:80]}")
            current.assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"(\w+)\s+(?:#\s*\(.*?\)\s*)?(__escaped\d+__|\w+)\s*\((.*)\)$", statement, re.S)
        if match is None:
            raise Broken(f"{path}: unread statement: {statement[:80]}")
        connections = {}
        body = match.group(3).strip()
        if body:
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
                connections[pin.group(1)] = pin.group(2).strip()
            if not connections:
                raise Broken(f"{path}: {match.group(2)} connects by position")
        current.instances.append(Instance(match.group(1), match.group(2), connections))
    if current is not None:
        raise Broken(f"{path}: module {current.name} has no endmodule")
    return modules


# CONNECTIVITY
class Level:
    """One module's nets, bit by bit, with the pins that drive and load them."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            left, right = self.expression(target), self.expression(source)
            if len(left) != len(right):
                raise Broken(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for bit, other in zip(left, right):
                self.join(bit, other)

        self.loads = collections.defaultdict(list)
        self.outputs = {}
        self.instances = {instance.name: instance for instance in module.instances}
        for instance in module.instances:
            ports = library.get(instance.master)
            if ports is None:
                raise Broken(f"no model or netlist for {instance.master} ({name_of(instance.name)})")
            for pin, expression in instance.connections.items():
                if pin not in ports.ports:
                    raise Broken(f"{instance.master} has no pin {pin} ({name_of(instance.name)})")
                nets = self.expression(expression)
                if not nets:
                    continue
                bits = bits_of(pin, ports.widths.get(pin))
                if len(bits) != len(nets):
                    raise Broken(f"{name_of(instance.name)}.{pin} has {len(bits)} bits and takes {len(nets)}")
                for bit, net in zip(bits, nets):
                    if ports.ports[pin] == "output":
                        self.outputs[(instance.name, bit)] = self.find(net)
                    else:
                        self.loads[self.find(net)].append((instance, bit))

        self.port_bits = {}
        self.input_bits = {}
        for port, direction in module.ports.items():
            for bit in bits_of(port, module.widths.get(port)):
                if direction == "output":
                    self.port_bits.setdefault(self.find(bit), []).append(bit)
                elif direction == "input":
                    self.input_bits[self.find(bit)] = bit
        self.drivers = {net: key for key, net in self.outputs.items()}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def pin_net(self, instance, bit, library):
        """The net on one bit of an instance's pin, or None if it is open."""
        pin = bit.split("[")[0]
        expression = instance.connections.get(pin)
        if expression is None:
            return None
        nets = self.expression(expression)
        bits = bits_of(pin, library[instance.master].widths.get(pin))
        if bit not in bits or len(bits) != len(nets):
            return None
        return self.find(nets[bits.index(bit)])

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def expression(self, text):
        """Bit nets of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise Broken(f"unread concatenation {text[:60]}")
            bits = []
            for part in text[1:-1].split(","):
                bits.extend(self.expression(part))
            return bits
        constant = re.fullmatch(r"(\d*)'[bB]([01xXzZ]+)", text)
        if constant:
            return [f"constant_{bit}" for bit in constant.group(2)]
        constant = re.fullmatch(r"(\d+)'([hHdD])([0-9a-fA-F]+)", text)
        if constant:
            value = int(constant.group(3), 16 if constant.group(2) in "hH" else 10)
            return [f"constant_{(value >> index) & 1}" for index in range(int(constant.group(1)) - 1, -1, -1)]
        select = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", text)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        part = re.fullmatch(r"(\w+)\s*(\[\s*\d+\s*:\s*\d+\s*\])", text)
        if part:
            return bits_of(part.group(1), parse_range(part.group(2)))
        if re.fullmatch(r"\w+", text):
            return bits_of(text, self.module.widths.get(text))
        raise Broken(f"unread connection {text[:60]}")


def is_scan_flop(ports):
    return "SI" in ports.ports and "SE" in ports.ports


Chain = collections.namedtuple("Chain", "length inverted end own items")


class Tracer:
    """Chains from scan_in to scan_out, through buffers, inverters and blocks."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.levels = {}
        self.chains = {}
        self.sources = {}
        self.flop_lists = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.library)
        return self.levels[name]

    def flops(self, name):
        """Scan flops of a module and of the blocks below it."""
        total = 0
        for instance in self.modules[name].instances:
            if instance.master in self.modules:
                total += self.flops(instance.master)
            elif is_scan_flop(self.library[instance.master]):
                total += 1
        return total

    def reach(self, level, net):
        """Chain elements on a net or behind its buffers: (kind, instance, pin, inverted)."""
        found = []
        stack = [(net, False, 0)]
        while stack:
            net, inverted, depth = stack.pop()
            for bit in level.port_bits.get(net, []):
                if bit.startswith("scan_out"):
                    found.append(("port", None, bit, inverted))
            for instance, pin in level.loads.get(net, []):
                if instance.master in self.modules:
                    if re.fullmatch(r"scan_in(\[\d+\])?", pin):
                        found.append(("block", instance, pin, inverted))
                elif is_scan_flop(self.library[instance.master]):
                    if pin == "SI":
                        found.append(("flop", instance, pin, inverted))
                elif pin == "A" and depth < MAX_BUFFER_DEPTH:
                    inverting = bool(INVERTER.match(instance.master))
                    output = level.outputs.get((instance.name, "Y"))
                    if output is not None and (inverting or BUFFER.match(instance.master)):
                        stack.append((output, inverted ^ inverting, depth + 1))
        return found

    def chain(self, name, start):
        """The chain that enters module name at input bit start."""
        if (name, start) in self.chains:
            return self.chains[(name, start)]
        level = self.level(name)
        length = 0
        inverted = False
        own = []
        items = []
        seen = set()
        net = level.find(start)
        where = start
        while True:
            found = self.reach(level, net)
            if not found:
                raise Broken(f"{name}: the chain from {start} stops after {length} flops, at {where}")
            if len(found) > 1:
                items = ", ".join(f"{name_of(item[1].name) if item[1] else name}.{item[2]}" for item in found[:4])
                raise Broken(f"{name}: the chain from {start} forks after {length} flops, at {where}, into {items}")
            kind, instance, pin, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                self.chains[(name, start)] = Chain(length, inverted, pin, own, items)
                return self.chains[(name, start)]
            if instance.name in seen:
                raise Broken(f"{name}: the chain from {start} meets {name_of(instance.name)} twice")
            seen.add(instance.name)

            if kind == "flop":
                length += 1
                own.append(instance)
                items.append(("flop", instance, None, None))
                if (instance.name, "QN") in level.outputs:
                    inverted = not inverted
                    out_pin = "QN"
                elif (instance.name, "Q") in level.outputs:
                    out_pin = "Q"
                else:
                    raise Broken(f"{name}: scan flop {name_of(instance.name)} drives nothing")
            else:
                inner = self.chain(instance.master, pin)
                items.append(("block", instance, pin, inner))
                length += inner.length
                inverted ^= inner.inverted
                out_pin = inner.end
                if (instance.name, out_pin) not in level.outputs:
                    raise Broken(f"{name}: {name_of(instance.name)}.{out_pin} drives nothing")
            net = level.outputs[(instance.name, out_pin)]
            where = f"{name_of(instance.name)}.{out_pin}"

    def source(self, name, net):
        """The input port of module name that a clock net comes from, through
        buffers, inverters and clock gates: (port bit, None) or (None, reason)."""
        level = self.level(name)
        visited = []
        result = None
        for _ in range(MAX_BUFFER_DEPTH):
            if (name, net) in self.sources:
                result = self.sources[(name, net)]
                break
            visited.append(net)
            if net is None:
                result = (None, "an open clock pin")
                break
            if net in level.input_bits:
                result = (level.input_bits[net], None)
                break
            driver = level.drivers.get(net)
            if driver is None:
                result = (None, f"net {name_of(net)}, which nothing drives")
                break
            instance = level.instances[driver[0]]
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                net = level.pin_net(instance, "A", self.library)
            elif CLOCK_GATE.match(instance.master) and driver[1] == "GCLK":
                net = level.pin_net(instance, "CLK", self.library)
            else:
                result = (None, f"{instance.master} {display(instance)}.{driver[1]}")
                break
        if result is None:
            result = (None, f"a path of more than {MAX_BUFFER_DEPTH} cells")
        for net in visited:
            self.sources[(name, net)] = result
        return result

    def flop_list(self, name, chain):
        """(flop, clock port, reason) of each flop of a chain in shift order.
        The port is an input of module name; flops of a block carry their
        path below it."""
        key = (name, id(chain))
        if key in self.flop_lists:
            return self.flop_lists[key]
        level = self.level(name)
        found = []
        for kind, instance, pin, inner in chain.items:
            if kind == "flop":
                port, reason = self.source(name, level.pin_net(instance, "CLK", self.library))
                found.append((display(instance), port, reason))
                continue
            prefix = display(instance) + "/"
            for flop, port, reason in self.flop_list(instance.master, inner):
                if port is not None:
                    port, reason = self.source(name, level.pin_net(instance, port, self.library))
                    if reason is not None:
                        reason = f"{reason}, from {display(instance)}.{port}"
                found.append((prefix + flop, port, reason))
        self.flop_lists[key] = found
        return found

    def ends(self, name, chain):
        """(flop, next stop) for the last flop of each segment of this level's
        flops and of each block's chain."""
        found = []
        items = chain.items
        for position, (kind, instance, pin, inner) in enumerate(items):
            if kind == "block":
                prefix = display(instance) + "/"
                found.extend((prefix + flop, f"{display(instance)}.{stop}") for flop, stop in self.ends(instance.master, inner))
                continue
            if position + 1 == len(items):
                found.append((display(instance), chain.end))
            elif items[position + 1][0] == "block":
                found.append((display(instance), f"{display(items[position + 1][1])}.{items[position + 1][2]}"))
        return found

    def onward(self, level, net):
        """The load on a flop's output through which its chain goes on: (instance, pin bit)."""
        for instance, bit in level.loads.get(net, []):
            if instance.master in self.modules:
                if re.fullmatch(r"scan_in(\[\d+\])?", bit):
                    return instance, bit
            elif is_scan_flop(self.library[instance.master]):
                if bit == "SI":
                    return instance, bit
            elif bit == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                output = level.outputs.get((instance.name, "Y"))
                if output is not None and self.reach(level, output):
                    return instance, bit
        raise Broken(f"no cell to rewire after {name_of(net)}")


def display(instance):
    return name_of(instance.name).lstrip("\\")


# RULES
# A lane's scan_in pins must see their ports through buffers alone, since
# the RTL ties them together and equivalence compares the lane's inputs.
def lane_input(level, library, net):
    """The input port behind a block's scan_in pin through buffers: (port bit, None) or (None, reason)."""
    for _ in range(MAX_BUFFER_DEPTH):
        if net is None:
            return None, "an open pin"
        if net in level.input_bits:
            return level.input_bits[net], None
        driver = level.drivers.get(net)
        if driver is None:
            return None, f"net {name_of(net)}, which nothing drives"
        instance = level.instances[driver[0]]
        if not BUFFER.match(instance.master):
            if is_scan_flop(library[instance.master]):
                return None, f"top flop {display(instance)}"
            return None, f"{instance.master} {display(instance)}"
        net = level.pin_net(instance, "A", library)
    return None, f"a path of more than {MAX_BUFFER_DEPTH} buffers"


def check_rules(tracer, top, chains, clocks, no_end, max_chain, chain_count):
    """One report line per chain, and each rule that applies with what it
    holds and its findings."""
    findings = collections.defaultdict(list)
    lines = []
    level = tracer.level(top)
    traced = 0
    stops = 0

    for index, chain in enumerate(chains):
        flops = tracer.flop_list(top, chain)

        # CLOCK
        untraced = [(flop, reason) for flop, port, reason in flops if port is None]
        for flop, reason in untraced[:3]:
            findings["clock"].append(f"chain {index}: the clock of {flop} is not traced to a port, it stops at {reason}")
        if len(untraced) > 3:
            findings["clock"].append(f"chain {index}: {len(untraced) - 3} more flops with untraced clocks")
        counts = collections.Counter(port for _, port, _ in flops if port is not None)
        traced += sum(counts.values())
        for port in counts:
            if port not in clocks:
                flop = next(flop for flop, other, _ in flops if other == port)
                findings["clock"].append(f"chain {index}: {flop} is clocked from port {port}, which is no clock")
        if len(counts) > 1:
            fewest = min(counts, key=lambda port: (counts[port], port))
            flop = next(flop for flop, port, _ in flops if port == fewest)
            spread = ", ".join(f"{counts[port]} on {port}" for port in sorted(counts))
            findings["clock"].append(f"chain {index} mixes clocks ({spread}), first {fewest} flop {flop}")

        # ENDS
        if no_end:
            for flop, stop in tracer.ends(top, chain):
                stops += 1
                if fnmatch.fnmatchcase(flop, no_end):
                    findings["ends"].append(f"chain {index} ends on synchronizer first stage {flop}, the last flop before {stop}")

        # LENGTH
        if max_chain is not None and chain.length > max_chain:
            findings["length"].append(f"chain {index} has {chain.length} flops, more than {max_chain}")

        clock = "+".join(sorted(counts)) or "untraced"
        lines.append(f"chain {index}: {chain.length} flops, {clock}, {len(chain.own)} in {top}, "
                     f"{'inverting' if chain.inverted else 'not inverting'}, first {flops[0][0]}, last {flops[-1][0]}")

    # BLOCK INPUTS
    entries = {(item[1].name, item[2]): index for index, chain in enumerate(chains)
               for item in chain.items if item[0] == "block"}
    pins = 0
    for instance in level.module.instances:
        if instance.master not in tracer.modules:
            continue
        ports = tracer.library[instance.master]
        for bit in bits_of("scan_in", ports.widths.get("scan_in")) if "scan_in" in ports.ports else []:
            where = f"{display(instance)}.{bit}"
            pins += 1
            chain = entries.get((instance.name, bit))
            label = f"chain {chain}" if chain is not None else "no chain"
            port, reason = lane_input(level, tracer.library, level.pin_net(instance, bit, tracer.library))
            if reason is not None:
                findings["inputs"].append(f"{label}: {reason} stands ahead of {where}, not a scan_in port through buffers")
            elif not re.fullmatch(r"scan_in\[\d+\]", port):
                findings["inputs"].append(f"{label}: {where} comes from port {port}, not from a scan_in port")

    # COUNT
    if chain_count is not None and len(chains) != chain_count:
        findings["count"].append(f"{len(chains)} chains, not {chain_count}")

    rules = [("clock", f"each chain in one clock, {traced} flop clocks traced to {' or '.join(clocks)}")]
    if no_end:
        rules.append(("ends", f"none of {stops} chain and segment ends on {no_end}"))
    if pins:
        rules.append(("inputs", f"{pins} block scan_in pins fed from scan_in ports through buffers"))
    if chain_count is not None:
        rules.append(("count", f"{chain_count} chains"))
    if max_chain is not None:
        rules.append(("length", f"none longer than {max_chain} flops"))
    return lines, [(held, findings[key]) for key, held in rules]


# BROKEN COPY
def cut_scan_input(text, instance, path):
    """The netlist with the SI pin of one flop tied low."""
    header = re.search(rf"^\s*{re.escape(instance.master)}\s+{re.escape(name_of(instance.name))}\s*\(", text, re.M)
    if header is None:
        raise Broken(f"{name_of(instance.name)} not found in {path}")
    end = text.index(";", header.end())
    statement, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", text[header.start():end])
    if count != 1:
        raise Broken(f"{name_of(instance.name)} has no SI connection in {path}")
    return text[:header.start()] + statement + text[end:]


# PLANTED FAULTS
# The failing cases of the rules rewire the parsed top in memory, so they
# are traced and never simulated.
def connect(level, library, instance, bit, net):
    pin = bit.split("[")[0]
    bits = bits_of(pin, library[instance.master].widths.get(pin))
    if len(bits) == 1:
        instance.connections[pin] = net
        return
    nets = level.expression(instance.connections[pin])
    nets[bits.index(bit)] = net
    instance.connections[pin] = "{" + ", ".join(nets) + "}"


def move_flop(tracer, top, flop, after=None, ahead_of=None):
    """Takes a flop out of its chain and puts it after another flop, or ahead of a block's scan_in bit."""
    level = tracer.level(top)
    output = level.outputs[(flop.name, "QN")]
    edits = [(tracer.onward(level, output), level.pin_net(flop, "SI", tracer.library))]
    if after is not None:
        previous = level.outputs[(after.name, "QN")]
        edits.append((tracer.onward(level, previous), output))
    else:
        previous = level.pin_net(ahead_of[0], ahead_of[1], tracer.library)
        edits.append((ahead_of, output))
    edits.append(((flop, "SI"), previous))
    for (instance, bit), net in edits:
        connect(level, tracer.library, instance, bit, net)


def plant(tracer, top, chains, args):
    """Rewires the top as the options ask and says what was done."""
    def own(index):
        if not 0 <= index < len(chains) or not chains[index].own:
            raise Broken(f"chain {index} has no flop of {top} to move")
        return chains[index].own

    if args.plant_clock:
        source, target = args.plant_clock
        flop = own(source)[len(own(source)) // 2]
        after = own(target)[len(own(target)) // 2]
        move_flop(tracer, top, flop, after=after)
        return f"{display(flop)} of chain {source} moved into chain {target}, after {display(after)}"
    if args.plant_sync_end is not None:
        if not args.no_end:
            raise Broken("--plant-sync-end needs --no-end")
        flops = own(args.plant_sync_end)
        stages = [flop for flop in flops[:-1] if fnmatch.fnmatchcase(display(flop), args.no_end)]
        if not stages:
            raise Broken(f"chain {args.plant_sync_end} has no flop matching {args.no_end} ahead of its last")
        move_flop(tracer, top, stages[0], after=flops[-1])
        return f"{display(stages[0])} moved to the end of chain {args.plant_sync_end}, after {display(flops[-1])}"
    if args.plant_open_clock is not None:
        flop = own(args.plant_open_clock)[len(own(args.plant_open_clock)) // 2]
        del flop.connections["CLK"]
        return f"clock pin of {display(flop)} on chain {args.plant_open_clock} left open"
    if args.plant_lane_flop:
        source, target = args.plant_lane_flop
        flop = own(source)[len(own(source)) // 2]
        blocks = [item for item in chains[target].items if item[0] == "block"] if 0 <= target < len(chains) else []
        if not blocks:
            raise Broken(f"chain {target} passes no block")
        move_flop(tracer, top, flop, ahead_of=(blocks[0][1], blocks[0][2]))
        return f"{display(flop)} of chain {source} moved ahead of {display(blocks[0][1])}.{blocks[0][2]}"
    return None


# HARNESS
def harness(module, chains, extra, clocks, enables, seed):
    count = len(chains)
    cycles = max(chain.length for chain in chains) + extra
    lengths = ", ".join(str(chain.length) for chain in chains)
    inversions = ", ".join(str(int(chain.inverted)) for chain in chains)
    connections = []
    for port, direction in module.ports.items():
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port in enables:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module {HARNESS_TOP};

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};

  // SHIFT CLOCK
  // Every clock port runs at 10 ns, in phase.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  {module.name} dut (
    {ports}
  );

  // PATTERN AND CHECK
  // Bit t of the pattern is applied after t rising edges, at a falling edge.
  // A chain of n flops then shows bit t - n at scan_out, inverted if the
  // chain inverts.
  logic [CHAINS-1:0] sent [CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];

  int seed = {seed};

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[edge_count - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("scan_shift_tb: chain %0d bit %0d: %b, expected %b", chain, edge_count - LENGTH[chain],
                       scan_out[chain], sent[edge_count - LENGTH[chain]][chain] ^ INVERTED[chain]);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        sent[edge_count][chain] = $random(seed);
      scan_in = sent[edge_count];
      @(posedge clk);
      @(negedge clk);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift_tb: chain %0d length %0d inverted %0d checked %0d wrong %0d",
               chain, LENGTH[chain], INVERTED[chain], checked[chain], wrong[chain]);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts a pattern through each.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", help="module to check; by default the one that no other instantiates")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells and macros")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--enables", nargs="+", default=["scan_en", "test_mode"], help="inputs held at 1")
    parser.add_argument("--extra", type=int, default=128, help="bits checked beyond the longest chain")
    parser.add_argument("--cut-si", type=int, metavar="CHAIN", help="tie low the SI of the middle flop of this chain in the simulated copy")
    parser.add_argument("--trace-only", action="store_true", help="no simulation")
    parser.add_argument("--chains", type=int, help="number of chains the level must have")
    parser.add_argument("--max-chain", type=int, metavar="FLOPS", help="most flops on one chain, those of blocks included")
    parser.add_argument("--no-end", metavar="PATTERN", help="flops that must not end a chain or a segment of this level's flops")
    parser.add_argument("--plant-clock", type=int, nargs=2, metavar=("FROM", "TO"),
                        help="trace a copy with the middle flop of chain FROM moved into chain TO")
    parser.add_argument("--plant-sync-end", type=int, metavar="CHAIN",
                        help="trace a copy with the first flop of CHAIN that matches --no-end moved to its end")
    parser.add_argument("--plant-open-clock", type=int, metavar="CHAIN",
                        help="trace a copy with the clock pin of the middle flop of CHAIN left open")
    parser.add_argument("--plant-lane-flop", type=int, nargs=2, metavar=("FROM", "TO"),
                        help="trace a copy with the middle flop of chain FROM moved ahead of the block on chain TO")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # NETLISTS AND MODELS
    try:
        modules = {}
        for path in args.netlist:
            modules.update(read_verilog(path, interface_only=False))
        library = dict(modules)
        for path in args.models:
            for name, module in read_verilog(path, interface_only=True).items():
                library.setdefault(name, module)
    except Broken as error:
        fail(str(error))

    top = args.top
    if top is None:
        used = {instance.master for module in modules.values() for instance in module.instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            fail(f"name the module to check (--top), one of {' '.join(roots)}")
        top = roots[0]
    if top not in modules:
        fail(f"no module {top} in {' '.join(args.netlist)}")
    module = modules[top]
    if module.ports.get("scan_in") != "input" or module.ports.get("scan_out") != "output":
        fail(f"{top} has no scan_in and scan_out ports")

    # TRACE
    # Chain i runs from scan_in[i] to scan_out[i], and every scan flop is on
    # exactly one chain.
    def trace_chains(tracer):
        chains = []
        for start in reversed(bits_of("scan_in", module.widths.get("scan_in"))):
            chain = tracer.chain(top, start)
            if chain.end != start.replace("scan_in", "scan_out"):
                raise Broken(f"the chain from {start} ends at {chain.end}")
            if chain.length == 0:
                raise Broken(f"the chain from {start} holds no flop")
            chains.append(chain)
        return chains

    tracer = Tracer(modules, library)
    try:
        chains = trace_chains(tracer)
        planted = plant(tracer, top, chains, args)
        if planted:
            print(f"planted: {planted}; traced, not simulated")
            args.trace_only = True
            tracer = Tracer(modules, library)
            chains = trace_chains(tracer)
        total = tracer.flops(top)
        lines, rules = check_rules(tracer, top, chains, args.clocks, args.no_end, args.max_chain, args.chains)
    except Broken as error:
        fail(str(error))
    for line in lines:
        print(line)
    on_chains = sum(chain.length for chain in chains)
    if on_chains != total:
        fail(f"{on_chains} of {total} scan flops are on the chains")
    lengths = [chain.length for chain in chains]
    trace = f"{top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {total} flops in all"

    # RULES
    findings = []
    for held, found in rules:
        for finding in found:
            print(f"scan rules: FAIL, {finding}")
        if not found:
            print(f"scan rules: PASS, {held}")
        findings.extend(found)
    broken = f"{len(findings)} rule finding{'' if len(findings) == 1 else 's'} above"

    if args.trace_only:
        if findings:
            fail(f"{trace}, traced and not simulated; {broken}")
        print(f"scan shift: PASS, {trace}, traced and not simulated")
        return

    # SIMULATED COPY
    netlists = [str(pathlib.Path(path).resolve()) for path in args.netlist]
    if args.cut_si is not None:
        if not 0 <= args.cut_si < len(chains) or not chains[args.cut_si].own:
            fail(f"chain {args.cut_si} has no flop of {top} to cut")
        own = chains[args.cut_si].own
        victim = own[len(own) // 2]
        source = next(path for path in args.netlist if top in read_verilog(path, interface_only=True))
        copy = out / f"cut_{pathlib.Path(source).name}"
        try:
            copy.write_text(cut_scan_input(pathlib.Path(source).read_text(), victim, source))
        except Broken as error:
            fail(str(error))
        netlists[args.netlist.index(source)] = str(copy.resolve())
        print(f"chain {args.cut_si}: SI of {name_of(victim.name)} tied low in {copy}")

    # SIMULATION
    command = os.environ.get("CHECKS_SIM")
    if not command:
        fail("CHECKS_SIM names no simulator command (tools/checks.mk sets it)")
    (out / "harness.sv").write_text(harness(module, chains, args.extra, args.clocks, args.enables, args.seed))
    files = [str(pathlib.Path(path).resolve()) for path in args.models] + netlists + [str((out / "harness.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    words = shlex.split(command.format(files=(out / "files.f").resolve(), top=HARNESS_TOP, args=""))
    log = out / "sim.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(words, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"no end after {args.timeout} s ({log})")
    except OSError as error:
        fail(f"simulator did not start: {error}")

    # VERDICT
    # Only the harness's own lines are read.
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("scan_shift_tb:")]
    results = {}
    for line in lines:
        match = re.match(r"scan_shift_tb: chain (\d+) length (\d+) inverted (\d) checked (\d+) wrong (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif "expected" in line and len([l for l in lines if "expected" in l]) <= 12:
            print(line)
    if result.returncode != 0 or "scan_shift_tb: done" not in lines or len(results) != len(chains):
        fail(f"{trace}; the harness ended early, exit status {result.returncode} ({log})")
    bad = [index for index, (_, _, checked, wrong) in results.items() if wrong or checked < args.extra]
    bits = sum(checked for _, _, checked, _ in results.values())
    if bad:
        wrong = sum(results[index][3] for index in bad)
        fail(f"{trace}; {wrong} of {bits} shifted bits wrong, on chains {' '.join(str(index) for index in bad)} ({log})")
    if findings:
        fail(f"{trace}; {bits} shifted bits right, but {broken}")
    print(f"scan shift: PASS, {trace}; {bits} shifted bits right, each chain at its traced length and parity")


if __name__ == "__main__":
    main()
