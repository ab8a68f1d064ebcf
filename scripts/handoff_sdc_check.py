#!/usr/bin/env python3
"""Reads a level's hand-off constraints, one SDC per mode, on their own.

Each mode's file must exist in the level's hand-off folder, be plain SDC (no
source, no environment, no variables, no budget helper), set the mode's case
analysis, and read in a timing session that has nothing but the kit's cell
libraries, the level's hand-off netlist and the Liberty of the blocks it
instantiates, with an empty environment and `source` refused. Any warning or
error from the read fails the check. Exit 1 on a failure, 2 on a session
that did not finish.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

MODES = ("func", "shift")

FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.M), "sources a file"),
    (re.compile(r"\benv\b"), "reads the environment"),
    (re.compile(r"\$"), "uses a variable"),
    (re.compile(r"-reference_pin"), "counts from a reference pin"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the budget helper"),
    (re.compile(r"^\s*(if|proc|foreach|for|while|set)\b", re.M), "holds Tcl beyond SDC commands"),
]

CASES = {
    "func": [("scan_en", None, "1"), ("test_mode", "0", None)],
    "shift": [("scan_en", "1", None), ("test_mode", "1", None)],
}

SESSION = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {design}
array unset ::env
rename source refused_source
proc source {{args}} {{ error "source refused: $args" }}
puts "HANDOFF SDC READ BEGIN"
read_sdc {sdc}
puts "HANDOFF SDC READ END"
puts "HANDOFF SDC CLOCKS [llength [all_clocks]]"
"""


def top_ports(netlist, design):
    text = open(netlist).read()
    found = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(design), text, re.S)
    if not found:
        return None
    return set(re.findall(r"\\?([A-Za-z_][\w$]*)", found.group(1)))


def text_faults(text, mode, ports):
    faults = []
    for pattern, what in FORBIDDEN:
        for match in pattern.finditer(text):
            line = text.count("\n", 0, match.start()) + 1
            if text[text.rfind("\n", 0, match.start()) + 1:match.start()].lstrip().startswith("#"):
                continue
            fault = "line %d %s" % (line, what)
            if fault not in faults:
                faults.append(fault)
    for port, needed, refused in CASES[mode]:
        if port not in ports:
            continue
        for value in (needed, refused):
            if value is None:
                continue
            present = re.search(r"^set_case_analysis %s \[get_ports %s\]" % (value, port), text, re.M)
            if value == needed and not present:
                faults.append("mode %s sets no case analysis %s on %s" % (mode, value, port))
            if value == refused and present:
                faults.append("mode %s sets %s to %s" % (mode, port, value))
    if not re.search(r"^create_clock ", text, re.M):
        faults.append("no clock")
    return faults


def read_session(sta, sdc, netlist, design, libs, folder):
    script = os.path.join(folder, "read.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(libs=" ".join(libs), netlist=netlist, design=design, sdc=sdc))
    command = [part.replace("{script}", script) for part in sta.split()]
    try:
        done = subprocess.run(command, cwd=folder, env={"PATH": os.environ.get("PATH", "")},
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    return done.returncode, done.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the level's hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--lib", action="append", default=[], help="kit and block Liberty files")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of the folder's file")
    parser.add_argument("--sta", default=os.environ.get("CHECKS_STA", ""), help="timing command with {script}")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if "{script}" not in args.sta:
        print("ERROR no timing command with {script} (CHECKS_STA)")
        return 2
    netlist = os.path.abspath(os.path.join(args.level, args.design + ".v"))
    if not os.path.isfile(netlist):
        print("FAIL no hand-off netlist %s" % netlist)
        return 1
    ports = top_ports(netlist, args.design)
    if ports is None:
        print("FAIL module %s not found in %s" % (args.design, netlist))
        return 1
    override = dict(item.split("=", 1) for item in args.sdc)

    lines = []
    status = 0
    for mode in MODES:
        sdc = override.get(mode, os.path.join(args.level, "%s_%s.sdc" % (args.design, mode)))
        if not os.path.isfile(sdc):
            lines.append("FAIL %s: %s missing" % (mode, sdc))
            status = max(status, 1)
            continue
        text = open(sdc).read()
        faults = text_faults(text, mode, ports)
        folder = tempfile.mkdtemp(prefix="handoff_sdc_")
        try:
            local = os.path.join(folder, os.path.basename(sdc))
            shutil.copy(sdc, local)
            code, log = read_session(args.sta, local, netlist, args.design, [os.path.abspath(l) for l in args.lib], folder)
        finally:
            shutil.rmtree(folder, ignore_errors=True)
        if code is None:
            lines.append("ERROR %s: timing session did not run: %s" % (mode, log))
            status = 2
            continue
        read = log.split("HANDOFF SDC READ BEGIN", 1)
        if len(read) < 2 or "HANDOFF SDC READ END" not in read[1]:
            faults.append("the read did not finish: %s" % " | ".join(read[-1].strip().splitlines()[-3:]))
        else:
            during = read[1].split("HANDOFF SDC READ END", 1)[0]
            for line in during.splitlines():
                if re.search(r"warning|error", line, re.I):
                    faults.append("read: %s" % line.strip())
            clocks = re.search(r"HANDOFF SDC CLOCKS (\d+)", read[1])
            declared = len(re.findall(r"^create_clock ", text, re.M))
            if not clocks or int(clocks.group(1)) != declared:
                faults.append("%s clocks in the session, %d declared" % (clocks.group(1) if clocks else "no", declared))
        if code != 0 and not faults:
            faults.append("timing session exit %d" % code)
        if faults:
            status = max(status, 1)
            lines += ["FAIL %s: %s" % (mode, fault) for fault in faults]
        else:
            lines.append("pass %s: %s read on its own, %d commands" % (mode, sdc, len([l for l in text.splitlines() if l and not l.startswith("#")])))

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
