#!/usr/bin/env python3
"""The hand-off SDC of each mode times the routed top as the flow's SDC does."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LINE = re.compile(r"^sdc_slack (SS|FF) (\S+) (\S+) (\S+)$")
TOLERANCE = 0.05


def slacks(sdc, args):
    environment = dict(os.environ, SDC=sdc, NETLIST=args.netlist, SPEF=args.spef)
    run = subprocess.run([args.sta, "-no_splash", "-exit", "handoff/sdc_slack.tcl"], env=environment,
                         capture_output=True, text=True, timeout=args.timeout)
    found = {}
    for line in run.stdout.splitlines():
        if match := LINE.match(line):
            found[match.group(1), match.group(2)] = (match.group(3), match.group(4))
        elif line.startswith("sdc_reference "):
            print(f"handoff_sdc: {sdc} counts the ports of {line.split(' ', 2)[1]} from {line.split(' ', 2)[2]}")
    if run.returncode != 0 or not found:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-5:])
        raise RuntimeError(f"{sdc} could not be timed (exit {run.returncode}):\n{tail}")
    return found


def differs(first, second):
    if "none" in (first, second):
        return first != second
    return abs(float(first) - float(second)) > TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--handoff", default="build/handoff/nlpt_{mode}.sdc")
    parser.add_argument("--flow", default="constraints/nlpt_{mode}.sdc")
    parser.add_argument("--netlist", default="build/nlpt/final.v")
    parser.add_argument("--spef", default="build/nlpt/final.spef")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    runs = {(mode, kind): pattern.format(mode=mode) for mode in args.modes
            for kind, pattern in (("flow", args.flow), ("handoff", args.handoff))}
    for path in list(runs.values()) + [args.netlist, args.spef]:
        if not os.path.isfile(path):
            print(f"FAIL handoff_sdc: {path} does not exist")
            return 1
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {key: pool.submit(slacks, sdc, args) for key, sdc in runs.items()}
            results = {key: future.result() for key, future in futures.items()}
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL handoff_sdc: {error}")
        return 1

    faults = []
    for mode in args.modes:
        flow, handoff = results[mode, "flow"], results[mode, "handoff"]
        if set(flow) != set(handoff):
            faults.append(f"{mode}: the runs report different groups")
            continue
        for corner, group in sorted(flow):
            flow_setup, flow_hold = flow[corner, group]
            setup, hold = handoff[corner, group]
            print(f"handoff_sdc: {mode} {corner} {group:12} setup {setup:>9} ({flow_setup}), hold {hold:>9} ({flow_hold}) ps")
            if differs(setup, flow_setup) or differs(hold, flow_hold):
                faults.append(f"{mode} {corner} {group}: setup {setup} and hold {hold} ps, the flow's SDC {flow_setup} and {flow_hold}")
    if faults:
        for fault in faults[:10]:
            print(f"FAIL handoff_sdc: {fault}")
        return 1
    print(f"handoff_sdc: {len(args.modes)} modes agree with the flow's constraints within {TOLERANCE} ps")
    print("PASS handoff_sdc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
