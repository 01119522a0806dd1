#!/usr/bin/env python3
"""Deliberate test bug: every logic cell of a DEF swapped to its SLVT twin."""

import re
import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()
head, rest = text.split("\nCOMPONENTS ", 1)
body, tail = rest.split("\nEND COMPONENTS", 1)
body, count = re.subn(r"(_ASAP7_75t)_(?:L|R)(?=\s)", r"\1_SL", body)
if not count:
    sys.exit(f"{path}: no cell to swap")
with open(path, "w") as file:
    file.write(f"{head}\nCOMPONENTS {body}\nEND COMPONENTS{tail}")
print(f"fault: {count} cells of {path} made SLVT")
