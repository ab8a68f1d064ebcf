#!/usr/bin/env python3
"""Write the pin definition of a routed level: its DEF's outline and pins alone."""
import argparse
import re
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.def_file).read()
    pins = re.search(r"^PINS \d+ ;.*?^END PINS\s*$", text, re.S | re.M)
    if not pins:
        sys.exit(f"{args.def_file}: no PINS section")
    header = [line for line in text.splitlines() if line.startswith(KEPT)]
    if not any(line.startswith("DIEAREA") for line in header):
        sys.exit(f"{args.def_file}: no DIEAREA")
    with open(args.output, "w") as out:
        out.write("\n".join(header) + "\n\n" + pins.group(0) + "\n\nEND DESIGN\n")
    print(f"{args.output}: {pins.group(0).count(' + NET ')} pins")


if __name__ == "__main__":
    main()
