#!/usr/bin/env python3
"""Writes a design description whose sources and bench stand below ROOT.

Usage: bench_copy.py DESIGN.json ROOT RUN... > OUT.json

The sources and bench files of DESIGN.json are taken from the copy under
ROOT (made beforehand), and the bench gets the runs given in place of its own.
"""
import json
import os
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    root = sys.argv[2]
    design["files"] = [os.path.join(root, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(root, path) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.isfile(path):
            sys.exit(f"bench_copy: missing {path}")
    design["bench"]["plusargs"] = sys.argv[3:]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
