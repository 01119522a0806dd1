#!/usr/bin/env python3
"""Deliberate test bug: one spare flop of the top swapped to RVT in a DEF, as a repair would."""

import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()
text, count = re.subn(r"^(\s*-\s+spare_f\d+_flop_0\s+)SDFHx1_ASAP7_75t_L\b", r"\1SDFHx1_ASAP7_75t_R", text, count=1, flags=re.M)
if not count:
    sys.exit(f"{path}: no LVT spare flop of a flop group")
with open(path, "w") as file:
    file.write(text)
print(f"fault: one spare flop swapped to SDFHx1_ASAP7_75t_R in {path}")
