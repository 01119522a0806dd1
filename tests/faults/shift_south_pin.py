#!/usr/bin/env python3
"""Deliberate test bug: south_pwr_in[3] moved two tracks east of north_pwr_out[3] in a DEF."""

import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()
start = text.index("- south_pwr_in[3] + NET")
end = text.index(";", start)
moved, count = re.subn(r"(\+ (?:FIXED|PLACED) \( )(-?\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 96}", text[start:end])
if count != 1:
    sys.exit(f"{path}: south_pwr_in[3] has {count} placements")
with open(path, "w") as file:
    file.write(text[:start] + moved + text[end:])
print(f"fault: south_pwr_in[3] of {path} moved by 0.096 um")
