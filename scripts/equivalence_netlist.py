#!/usr/bin/env python3
"""Copy a routed netlist for an equivalence check against the RTL.

Instances of physical cells with no function (taps, fill, decap) are left
out, and the named output ports become plain wires, for ports that the scan
stitching drives in the layout but the RTL ties low.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-cells", nargs="+", default=["TAPCELL_*", "FILLER*", "DECAP*"])
    parser.add_argument("--wire-ports", nargs="*", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = [re.compile(pattern.replace("*", r"\w*") + "$") for pattern in args.drop_cells]
    statements = re.split(r"(?<=;)", text)
    kept = []
    dropped = 0
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and any(cell.match(words[0]) for cell in cells) and "(" in statement:
            dropped += 1
            continue
        kept.append(statement)
    text = "".join(kept)

    for port in args.wire_ports:
        declaration = re.compile(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;")
        if not declaration.search(text):
            sys.exit(f"{args.netlist}: no output port {port}")
        text = declaration.sub(lambda found: "wire" + (found.group(1) or "") + " " + port + ";", text, count=1)
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        found = header.search(text)
        names = [name.strip() for name in found.group(2).split(",")]
        if port not in names:
            sys.exit(f"{args.netlist}: {port} is not in the module's port list")
        names.remove(port)
        text = text[:found.start(2)] + ",\n    ".join(names) + text[found.end(2):]

    open(args.output, "w").write(text)
    print(f"{args.output}: {dropped} physical cells left out, ports made wires: {' '.join(args.wire_ports) or 'none'}")


if __name__ == "__main__":
    main()
