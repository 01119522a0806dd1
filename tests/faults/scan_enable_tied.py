#!/usr/bin/env python3
"""Deliberate test bug: one scan flop of a netlist has its scan enable tied low."""

import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()
flops = list(re.finditer(r"\n\s*SDF\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit(f"{path}: no scan flop")
flop = flops[len(flops) // 2]
pins, count = re.subn(r"\.SE\(\s*[^)]*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"{path}: {flop.group(1)} has {count} SE pins")
with open(path, "w") as file:
    file.write(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"fault: {flop.group(1)} of {path} takes D in shift")
