#!/usr/bin/env python3
"""Deliberate test bug: one gate group removed from a DEF, with its connections."""

import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
end = text.find("\nEND COMPONENTS", start.end()) if start else -1
if not units or end < 0:
    sys.exit(f"{path}: no UNITS or no COMPONENTS section")
body = text[start.end():end + 1]
scale = int(units.group(1))

# gate cells by group, gNN before the mixed groups of an older layout
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.M)
gates = {}
for kind in ("g", ""):
    for name, _, x, y in components:
        match = re.match(rf"spare_({kind}\d\d)_(inv|buf|nand|nor|aoi|oai|xor|mux)_[01]$", name)
        if match:
            gates.setdefault(match.group(1), []).append((int(x) / scale, int(y) / scale))
    if gates:
        break
if len(gates) < 2:
    sys.exit(f"{path}: {len(gates)} gate groups, too few to take one away")

# nearest and next nearest group of every register
served = {}
for name, master, x, y in components:
    if not re.match(r"(SDF|DFF|DFH|DHL|DLL|ASYNC)", master) or name.startswith("spare_"):
        continue
    x, y = int(x) / scale, int(y) / scale
    distances = sorted((min(abs(x - gx) + abs(y - gy) for gx, gy in cells), group) for group, cells in gates.items())
    served.setdefault(distances[0][1], []).append(distances[1][0])

# the group nearest to the most registers, if that leaves one of them past
# 60 um, else the group whose loss leaves the longest distance
group = max(sorted(served), key=lambda group: len(served[group]))
if max(served[group]) <= 60:
    group = max(sorted(served), key=lambda group: max(served[group]))
worst = max(served[group])

body, removed = re.subn(rf"^\s*-\s+spare_{group}_[a-z]+_[01]\s[^;]*;\n", "", body, flags=re.M)
text = f"{text[:start.start()]}COMPONENTS {int(start.group(1)) - removed} ;\n{body}{text[end + 1:]}"
nets = text.index("\nNETS ")
tail, unhooked = re.subn(rf"\s*\(\s*spare_{group}_[a-z]+_[01]\s+\S+\s*\)", "", text[nets:])
with open(path, "w") as file:
    file.write(text[:nets] + tail)
print(f"fault: {removed} cells of gate group {group} removed from {path}, nearest group of {len(served[group])} registers, "
      f"{unhooked} pins unhooked, next group up to {worst:.1f} um away")
