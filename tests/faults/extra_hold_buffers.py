#!/usr/bin/env python3
"""Deliberate test bug: a thousand hold buffers added to the components of a DEF."""

import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()
match = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
if not match:
    sys.exit(f"{path}: no COMPONENTS section")
added = "".join(f"    - hold_planted_{index} HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n" for index in range(1000))
text = text.replace(match.group(0), f"COMPONENTS {int(match.group(1)) + 1000} ;\n{added.rstrip()}", 1)
with open(path, "w") as file:
    file.write(text)
print(f"fault: 1000 hold buffers added to {path}")
