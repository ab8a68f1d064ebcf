#!/usr/bin/env python3
"""Write the content hashes of a stage's inputs, touching the file only on a change.

Usage: stage_inputs.py OUTPUT FILE... < settings

Standard input holds the stage's settings as NAME=value lines. Make compares
OUTPUT's date with the stage's database, so a stage is redone only when the
content of an input or the value of a setting changed.
"""
import hashlib
import pathlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    output = pathlib.Path(sys.argv[1])
    lines = [line.rstrip("\n") for line in sys.stdin if line.strip()]
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_inputs: missing input {name}")
        lines.append(f"{digest(path)}  {name}")
    text = "\n".join(lines) + "\n"
    if output.is_file() and output.read_text() == text:
        return
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
