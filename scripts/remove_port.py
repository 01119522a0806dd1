#!/usr/bin/env python3
"""Copies a gate-level netlist with one output port of its top module turned
into a plain wire, for an equivalence check that leaves that port out."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_port.py NETLIST TOP PORT OUTPUT")
    source, top, port, output = sys.argv[1:]
    text = open(source).read()
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()([^;]*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_port.py: no module {top} in {source}")
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"remove_port.py: {top} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:match.start()] + match.group(1) + kept + ");" + text[match.end():]
    declaration = re.compile(r"^(\s*)output\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port.py: no declaration of output {port}")
    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
