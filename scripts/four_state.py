#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = "scripts/four_state.sv"
HARNESS_TOP = "pfx_four_state_tb"
SUMMARY = re.compile(r"four_state_tb: (\d+) unknown control samples in (\d+) clk and (\d+) reg_clk cycles after reset")


def fail(message):
    print(f"four-state: FAIL, {message}")
    sys.exit(1)


def make_list(path, name):
    """Words of a make assignment NAME = ..., with its continuation lines."""
    text = (ROOT / path).read_text()
    match = re.search(rf"^{name}\s*[:?]?=((?:.*\\\n)*.*)$", text, re.M)
    if not match:
        fail(f"no {name} in {path}")
    return match.group(1).replace("\\\n", " ").split()


def rtl_files(levels):
    files = []
    for level in levels:
        for name in make_list(f"flow/{level}.mk", "RTL_FILES"):
            if name not in files:
                files.append(name)
    return files


def file_list(args):
    # DESIGN SOURCES
    if args.design:
        files = list(args.design) + ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
        kind = "design " + " ".join(args.design)
    elif args.netlist:
        if not args.cells:
            fail("a netlist needs the cell models (--cells)")
        lane = [args.lane_netlist] if args.lane_netlist else rtl_files(["pfx_lane"])
        files = list(args.cells) + ["tb/models/fakeram_256x64.sv"] + lane + [args.netlist]
        kind = f"netlist {args.netlist}, lane {args.lane_netlist or 'RTL'}"
    else:
        files = rtl_files(["pfx_lane", "pfx_top"]) + ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
        kind = "RTL"
    files.append(HARNESS)

    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    return [str(ROOT / name) for name in files], kind


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of pfx_top: no control output unknown after reset.")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--netlist", help="the top's netlist in place of its RTL")
    parser.add_argument("--lane-netlist", help="the lane's netlist, with --netlist; its RTL otherwise")
    parser.add_argument("--cells", nargs="+", help="Verilog models of the kit's cells, for netlists")
    parser.add_argument("--design", nargs="+", help="other design files in place of the RTL, for test cases")
    parser.add_argument("--skip-reset", choices=["rst_n", "reg_rst_n"], help="leave this reset inactive")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles checked after reset")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    command = os.environ.get("CHECKS_SIM")
    if not command:
        fail("CHECKS_SIM names no simulator command (tools/checks.mk sets it)")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files, kind = file_list(args)
    (out / "files.f").write_text("\n".join(files) + "\n")

    # SIMULATION
    plusargs = [f"+cycles={args.cycles}"]
    if args.skip_reset:
        plusargs.append(f"+skip_reset={args.skip_reset}")
    words = shlex.split(command.format(files=out / "files.f", top=HARNESS_TOP, args=" ".join(plusargs)))
    log = out / "sim.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(words, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"no end after {args.timeout} s ({log})")
    except OSError as error:
        fail(f"simulator did not start: {error}")

    # VERDICT
    # Only the harness's own lines are read. The simulator's exit status
    # carries its errors and failed assertions.
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("four_state_tb:")]
    for line in [line for line in lines if " unknown at " in line][:10]:
        print(line)
    summary = next((SUMMARY.search(line) for line in lines if SUMMARY.search(line)), None)
    if summary is None:
        fail(f"the harness gave no summary, exit status {result.returncode} ({log})")
    unknown, clk_cycles, reg_cycles = (int(value) for value in summary.groups())
    figure = f"{unknown} unknown control samples in {clk_cycles} clk and {reg_cycles} reg_clk cycles after reset ({kind})"
    if result.returncode != 0 or unknown or "four_state_tb: PASS" not in lines:
        fail(f"{figure}, exit status {result.returncode} ({log})")
    print(f"four-state: PASS, {figure}")


if __name__ == "__main__":
    main()
