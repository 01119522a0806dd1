#!/usr/bin/env python3
"""Deliberate test bug: every capacitance of a SPEF made twenty times larger."""

import re
import sys

path = sys.argv[1]
section = None
out = []
scaled = 0
with open(path) as file:
    for line in file:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * 20:g}\n"
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * 20:g}"
            line = " ".join(words) + "\n"
            scaled += 1
        out.append(line)
if not scaled:
    sys.exit(f"{path}: no capacitance")
with open(path, "w") as file:
    file.writelines(out)
print(f"fault: {scaled} capacitances of {path} twenty times larger")
