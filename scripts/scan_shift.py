#!/usr/bin/env python3
import argparse
import collections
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
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in bits_of(port, module.widths.get(port)):
                    self.port_bits.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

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


Chain = collections.namedtuple("Chain", "length inverted end own")


class Tracer:
    """Chains from scan_in to scan_out, through buffers, inverters and blocks."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.levels = {}
        self.chains = {}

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
                self.chains[(name, start)] = Chain(length, inverted, pin, own)
                return self.chains[(name, start)]
            if instance.name in seen:
                raise Broken(f"{name}: the chain from {start} meets {name_of(instance.name)} twice")
            seen.add(instance.name)

            if kind == "flop":
                length += 1
                own.append(instance)
                if (instance.name, "QN") in level.outputs:
                    inverted = not inverted
                    out_pin = "QN"
                elif (instance.name, "Q") in level.outputs:
                    out_pin = "Q"
                else:
                    raise Broken(f"{name}: scan flop {name_of(instance.name)} drives nothing")
            else:
                inner = self.chain(instance.master, pin)
                length += inner.length
                inverted ^= inner.inverted
                out_pin = inner.end
                if (instance.name, out_pin) not in level.outputs:
                    raise Broken(f"{name}: {name_of(instance.name)}.{out_pin} drives nothing")
            net = level.outputs[(instance.name, out_pin)]
            where = f"{name_of(instance.name)}.{out_pin}"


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
    tracer = Tracer(modules, library)
    chains = []
    try:
        for index, start in enumerate(reversed(bits_of("scan_in", module.widths.get("scan_in")))):
            chain = tracer.chain(top, start)
            if chain.end != start.replace("scan_in", "scan_out"):
                raise Broken(f"the chain from {start} ends at {chain.end}")
            if chain.length == 0:
                raise Broken(f"the chain from {start} holds no flop")
            chains.append(chain)
            print(f"chain {index}: {chain.length} flops, {'inverting' if chain.inverted else 'not inverting'}")
        total = tracer.flops(top)
    except Broken as error:
        fail(str(error))
    on_chains = sum(chain.length for chain in chains)
    if on_chains != total:
        fail(f"{on_chains} of {total} scan flops are on the chains")
    lengths = [chain.length for chain in chains]
    trace = f"{top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {total} flops in all"
    if args.trace_only:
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
    print(f"scan shift: PASS, {trace}; {bits} shifted bits right, each chain at its traced length and parity")


if __name__ == "__main__":
    main()
