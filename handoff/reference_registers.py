#!/usr/bin/env python3
"""Hand-off SDCs from their templates, with the reference registers that the flow's SDC picks on the routed top."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

REFERENCE = re.compile(r"^reference (\S+) (\S+)$")
ARRIVAL = re.compile(r"^reference_arrival (\S+) (SS|FF) (-?[\d.]+) (-?[\d.]+)$")
PLACEHOLDER = re.compile(r"@(\w+)_reference_pin@")
CORNERS = ("SS", "FF")


class ReferenceError(Exception):
    pass


def chosen(mode, sdc, args):
    environment = dict(os.environ, SDC=sdc, NETLIST=args.netlist, SPEF=args.spef)
    run = subprocess.run([args.sta, "-no_splash", "-exit", "handoff/reference_registers.tcl"], env=environment,
                         capture_output=True, text=True, timeout=args.timeout)
    pins, arrivals, done = {}, {}, False
    for line in run.stdout.splitlines():
        if line == "reference_done":
            done = True
        elif match := REFERENCE.match(line):
            clock, pin = match.groups()
            if pins.setdefault(clock, pin) != pin:
                raise ReferenceError(f"{mode}: {sdc} picks both {pins[clock]} and {pin} for {clock}")
        elif match := ARRIVAL.match(line):
            clock, corner, arrival, mean = match.groups()
            arrivals[clock, corner] = (float(arrival), float(mean))
        elif line.startswith("reference"):
            raise ReferenceError(f"{mode}: unparsed line '{line}'")
    if run.returncode != 0 or not done:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-5:])
        raise ReferenceError(f"{mode}: {sdc} could not be timed (exit {run.returncode}):\n{tail}")
    for clock in pins:
        for corner in CORNERS:
            if (clock, corner) not in arrivals:
                raise ReferenceError(f"{mode}: no arrival of {clock}'s reference at {corner}")
    return pins, arrivals


def escaped(pin):
    # the name goes inside braces, where only the brackets need escaping for get_pins
    if re.search(r"[{}\\\s]", pin):
        raise ReferenceError(f"{pin} can't be written into the SDC as it stands")
    return pin.replace("[", r"\[").replace("]", r"\]")


def fill(mode, template, pins):
    clocks = set(PLACEHOLDER.findall(template))
    if not clocks:
        raise ReferenceError(f"{mode}: the template has no reference pin to fill in")
    if missing := sorted(clocks - set(pins)):
        raise ReferenceError(f"{mode}: the flow's SDC chose no register of {' '.join(missing)}")
    if extra := sorted(set(pins) - clocks):
        raise ReferenceError(f"{mode}: the template has no place for the reference of {' '.join(extra)}")
    text = PLACEHOLDER.sub(lambda match: escaped(pins[match.group(1)]), template)
    if left := re.findall(r"@\w+@", text):
        raise ReferenceError(f"{mode}: placeholders {' '.join(left)} are left")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--template", default="handoff/nlpt_{mode}.sdc")
    parser.add_argument("--flow", default="constraints/nlpt_{mode}.sdc")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--netlist", default="build/nlpt/final.v")
    parser.add_argument("--spef", default="build/nlpt/final.spef")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    # a failed run must not leave the previous hand-off's files behind
    outputs = {mode: os.path.join(args.out, f"nlpt_{mode}.sdc") for mode in args.modes}
    for path in outputs.values():
        if os.path.exists(path):
            os.remove(path)

    templates = {mode: args.template.format(mode=mode) for mode in args.modes}
    flows = {mode: args.flow.format(mode=mode) for mode in args.modes}
    for path in list(templates.values()) + list(flows.values()) + [args.netlist, args.spef]:
        if not os.path.isfile(path):
            print(f"FAIL reference_registers: {path} does not exist")
            return 1

    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {mode: pool.submit(chosen, mode, flows[mode], args) for mode in args.modes}
            results = {mode: future.result() for mode, future in futures.items()}
        texts = {}
        for mode in args.modes:
            with open(templates[mode]) as file:
                texts[mode] = fill(mode, file.read(), results[mode][0])
    except (ReferenceError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reference_registers: {error}")
        return 1

    for mode in args.modes:
        pins, arrivals = results[mode]
        for clock in sorted(pins):
            corners = []
            for corner in CORNERS:
                arrival, mean = arrivals[clock, corner]
                corners.append(f"{corner} {arrival:.2f} ps, mean {mean:.2f} ({arrival - mean:+.2f})")
            print(f"reference_registers: {mode} {clock} {pins[clock]}: {', '.join(corners)}")

    os.makedirs(args.out, exist_ok=True)
    for mode in args.modes:
        with open(outputs[mode], "w") as file:
            file.write(texts[mode])
    for path in outputs.values():
        if not os.path.isfile(path):
            print(f"FAIL reference_registers: {path} was not written")
            return 1
        print(f"reference_registers: wrote {path}")
    print("PASS reference_registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
