#!/usr/bin/env python3
"""Copies a gate-level netlist without its spare cells (instances named
spare_*), for an equivalence check that pairs every register: the spare flops
have no partner in the synthesized netlist. A spare flop's place in the scan
chain is closed, so the next flop's SI reads the net that fed the spare's."""
import re
import sys

INSTANCE = re.compile(r"^[ \t]*[A-Za-z_][\w$]*[ \t]+\\?(spare_\S*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^\s()]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: remove_spares.py NETLIST OUTPUT")
    source, output = sys.argv[1:]
    text = open(source).read()

    # scan output of each spare flop to the net on its scan input
    bypass = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(2)))
        if "QN" in pins:
            if "SI" not in pins:
                sys.exit(f"remove_spares.py: spare flop {match.group(1)} has no SI net")
            bypass[pins["QN"].strip()] = pins["SI"]
    text, count = INSTANCE.subn("", text)
    if count == 0:
        sys.exit(f"remove_spares.py: {source} holds no spare cell")
    left = re.findall(r"^\s*\S+\s+\\?(spare_\S*)\s*\(", text, re.M)
    if left:
        sys.exit(f"remove_spares.py: {len(left)} spare cells could not be removed, such as {left[0]}")

    def source_of(net):
        seen = set()
        while net.strip() in bypass:
            if net.strip() in seen:
                sys.exit(f"remove_spares.py: the spare flops' chain loops at {net.strip()}")
            seen.add(net.strip())
            net = bypass[net.strip()]
        return net

    for net in bypass:
        if not re.fullmatch(r"[A-Za-z_][\w$]*", net):
            sys.exit(f"remove_spares.py: spare scan net {net} is not a plain name")
        text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;[ \t]*\n", "", text, flags=re.M)
        replacement = source_of(net)
        text = re.sub(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", lambda _: replacement, text)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"remove_spares.py: {count} spare cells removed from {source}, {len(bypass)} chain places closed")


if __name__ == "__main__":
    main()
