#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
SESSION = re.compile(r"flat_timing: mode (\S+) corner (\S+) instances (\d+) lanes (\d+)$")
SLACK = re.compile(r"flat_timing: (setup|hold) (\S+) (\S+) (\S+) (\S+)$")
UNANNOTATED = re.compile(r"flat_timing: unannotated (\d+)$")


def fail(message):
    print(f"flat timing: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the top with every lane flat, from each level's final netlist and parasitics.")
    parser.add_argument("--top", default="pfx_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--lane-module", default="pfx_lane", help="the lane's module, every copy of which is read flat")
    parser.add_argument("--sdc", required=True, help="the top's constraints")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    command = os.environ.get("CHECKS_STA")
    if not command:
        fail("CHECKS_STA names no timer command (tools/checks.mk sets it)")
    inputs = [args.top_netlist, args.top_spef, args.lane_netlist, args.lane_spef, args.sdc] + args.slow_libs + args.fast_libs
    missing = [path for path in inputs if not pathlib.Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # SESSIONS
    # One mode at one corner each, as sign-off times them.
    results = []
    for mode in args.modes:
        for corner, libs in (("slow", args.slow_libs), ("fast", args.fast_libs)):
            name = f"{mode}_{corner}"
            environment = dict(os.environ,
                               FLAT_TOP=args.top, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_LIBS=" ".join(libs),
                               FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=args.top_spef,
                               FLAT_LANE_NETLIST=args.lane_netlist, FLAT_LANE_SPEF=args.lane_spef,
                               FLAT_LANE_MODULE=args.lane_module, FLAT_SDC=args.sdc,
                               FLAT_REPORT=str(out / f"{name}.rpt"))
            log = out / f"{name}.log"
            words = shlex.split(command.format(script=SCRIPT))
            try:
                with open(log, "w") as stream:
                    status = subprocess.run(words, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                            timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                fail(f"{mode} at {corner}: no end after {args.timeout} s ({log})")
            except OSError as error:
                fail(f"the timer did not start: {error}")

            lines = log.read_text(errors="replace").splitlines()
            errors = [line for line in lines if line.startswith("Error") or "flat_timing: missing" in line]
            session = [SESSION.match(line) for line in lines if SESSION.match(line)]
            slacks = {match.group(1): match for match in (SLACK.match(line) for line in lines) if match}
            unannotated = [UNANNOTATED.match(line) for line in lines if UNANNOTATED.match(line)]
            if status != 0 or "flat_timing: done" not in lines or len(session) != 1 or len(slacks) != 2 or len(unannotated) != 1:
                detail = errors[0] if errors else f"exit status {status}"
                fail(f"{mode} at {corner}: {detail} ({log})")
            result = {"session": f"{mode}/{corner}", "instances": int(session[0].group(3)),
                      "lanes": int(session[0].group(4)), "unannotated": int(unannotated[0].group(1))}
            for check, match in slacks.items():
                result[check] = float(match.group(2))
                result[f"{check}_path"] = f"{match.group(4)} to {match.group(5)}"
            results.append(result)

    # VERDICT
    worst_setup = min(results, key=lambda item: item["setup"])
    worst_hold = min(results, key=lambda item: item["hold"])
    unannotated = max(item["unannotated"] for item in results)
    sessions = ", ".join(f"{item['session']} {item['setup']:.1f}/{item['hold']:.1f}" for item in results)
    figure = (f"setup WNS {worst_setup['setup']:.1f} ps ({worst_setup['session']}, {worst_setup['setup_path']}), "
              f"hold WNS {worst_hold['hold']:.1f} ps ({worst_hold['session']}, {worst_hold['hold_path']}), "
              f"{results[0]['instances']} cells flat with {results[0]['lanes']} lanes; "
              f"setup/hold by session: {sessions}")
    if worst_setup["setup"] < 0 or worst_hold["hold"] < 0 or unannotated:
        note = f", {unannotated} loaded nets without parasitics" if unannotated else ""
        fail(f"{figure}{note} (reports in {out})")
    print(f"flat timing: PASS, {figure}")


if __name__ == "__main__":
    main()
