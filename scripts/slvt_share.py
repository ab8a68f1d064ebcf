#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")  # not counted: no logic, placed by the layout
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}")


# VERILOG
# Each module's instances by master. Escaped names are replaced first, since
# they may hold any character.
def verilog_modules(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"\\\S+", "escaped_name", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            current = None
            words = words[1:]
        if not words:
            continue
        if words[0] in ("module", "macromodule"):
            name = re.match(r"\s*(?:macro)?module\s+(\w+)", " ".join(words))
            if name is None:
                raise Unreadable(f"{path}: unread module header: {' '.join(words)[:80]}")
            current = modules.setdefault(name.group(1), collections.Counter())
            continue
        if current is None:
            raise Unreadable(f"{path}: text outside a module: {' '.join(words)[:80]}")
        if words[0] in DECLARATIONS:
            continue
        instance = re.match(r"(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*(\[[^\]]*\]\s*)?\(", " ".join(words), re.S)
        if instance is None:
            raise Unreadable(f"{path}: unread statement: {' '.join(words)[:80]}")
        current[instance.group(1)] += 1
    if current is not None:
        raise Unreadable(f"{path}: module {list(modules)[-1]} has no endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def verilog_masters(path, top):
    """Leaf masters of the top module, with modules of the file expanded."""
    modules = verilog_modules(path)
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise Unreadable(f"{path}: name the top module, one of {' '.join(roots)}")
        top = roots[0]
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")

    def expand(name, depth):
        if depth > 64:
            raise Unreadable(f"{path}: modules instantiate themselves")
        leaves = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in expand(master, depth + 1).items():
                    leaves[leaf] += count * inner
            else:
                leaves[master] += count
        return leaves

    return expand(top, 0)


# DEF
def def_masters(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = collections.Counter()
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if component is None:
            raise Unreadable(f"{path}: unread component: {statement[:80]}")
        masters[component.group(2)] += 1
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def masters_of(path, top):
    if re.search(r"\.def(\.gz)?$", path):
        return def_masters(path)
    if re.search(r"\.s?v(\.gz)?$", path):
        return verilog_masters(path, top)
    raise Unreadable(f"{path}: neither a Verilog netlist nor a DEF")


# COUNT
def count(path, top, lane_master, macros):
    """Standard cells by threshold, physical cells, lane instances."""
    by_vt = collections.Counter()
    physical = 0
    lanes = 0
    for master, number in masters_of(path, top).items():
        if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL):
            physical += number
        elif CELL.match(master):
            by_vt[CELL.match(master).group(1)] += number
        elif master == lane_master:
            lanes += number
        elif not any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            raise Unreadable(f"{path}: {number} instances of {master}, which is neither a kit cell nor a macro")
    return by_vt, physical, lanes


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF, with the lanes counted in.")
    parser.add_argument("--top", required=True, help="the level's netlist (.v) or DEF (.def)")
    parser.add_argument("--top-module", help="its top module, for a netlist of several")
    parser.add_argument("--lane", help="the lane's netlist or DEF, counted once for each lane instance in --top")
    parser.add_argument("--lane-master", default="pfx_lane")
    parser.add_argument("--macros", nargs="*", default=["fakeram_*"], help="masters that are not counted")
    parser.add_argument("--own-only", action="store_true",
                        help="the share of the level's own cells, its lane instances left out")
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()

    try:
        by_vt, physical, lanes = count(args.top, args.top_module, args.lane_master, args.macros)
        parts = [f"own {sum(by_vt.values())}"]
        if args.own_only and args.lane:
            raise Unreadable("--own-only leaves the lanes out, so --lane has no place")
        if args.own_only:
            parts.append(f"{lanes} x {args.lane_master} left out")
        elif lanes and not args.lane:
            raise Unreadable(f"{args.top} holds {lanes} {args.lane_master}, whose cells need --lane")
        if args.lane:
            if not lanes:
                raise Unreadable(f"{args.top} holds no {args.lane_master}, so --lane adds nothing")
            lane_vt, lane_physical, inner = count(args.lane, None, args.lane_master, args.macros)
            if inner:
                raise Unreadable(f"{args.lane} holds {args.lane_master} itself")
            for vt, number in lane_vt.items():
                by_vt[vt] += lanes * number
            physical += lanes * lane_physical
            parts.append(f"{lanes} x lane {sum(lane_vt.values())}")
    except Unreadable as error:
        print(f"slvt share: FAIL, {error}")
        sys.exit(1)

    cells = sum(by_vt.values())
    if cells == 0:
        print("slvt share: FAIL, no standard cells found")
        sys.exit(1)
    share = 100.0 * by_vt["SL"] / cells
    mix = ", ".join(f"{vt} {by_vt[vt]}" for vt in ("R", "L", "SL"))
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"slvt share: {verdict}, {share:.2f}% of {cells} cells ({' + '.join(parts)}; {mix}; "
          f"{physical} tap, fill and decap cells not counted), limit {args.max_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
