#!/usr/bin/env python3
"""Deliberate test bug: the spare flops of one group removed from a DEF, with their connections."""

import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()
start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
end = text.find("\nEND COMPONENTS", start.end()) if start else -1
if end < 0:
    sys.exit(f"{path}: no COMPONENTS section")
body = text[start.end():end + 1]

# the group nearest to the most registers, so that some of them lose their cover
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.M)
flops = [(re.match(r"spare_(f?\d\d)_flop_[01]$", name), int(x), int(y)) for name, _, x, y in components]
flops = [(match.group(1), x, y) for match, x, y in flops if match]
if not flops:
    sys.exit(f"{path}: no spare flop")
served = {}
for name, master, x, y in components:
    if re.match(r"(SDF|DFF|DFH|DHL|DLL|ASYNC)", master) and not name.startswith("spare_"):
        group = min(flops, key=lambda flop: abs(flop[1] - int(x)) + abs(flop[2] - int(y)))[0]
        served[group] = served.get(group, 0) + 1
group = max(sorted(served), key=served.get)

body, removed = re.subn(rf"^\s*-\s+spare_{group}_flop_[01]\s[^;]*;\n", "", body, flags=re.M)
text = f"{text[:start.start()]}COMPONENTS {int(start.group(1)) - removed} ;\n{body}{text[end + 1:]}"
nets = text.index("\nNETS ")
tail, unhooked = re.subn(rf"\s*\(\s*spare_{group}_flop_[01]\s+\S+\s*\)", "", text[nets:])
with open(path, "w") as file:
    file.write(text[:nets] + tail)
print(f"fault: {removed} spare flops of group {group} removed from {path}, nearest to {served[group]} registers, {unhooked} pins unhooked")
