#!/usr/bin/env python3
"""Hold buffers and setup repair buffers of the final layouts, and the macro's placed cells."""

import argparse
import re
import sys

from views import Def, ViewError

# targets of release 1.1 (README, targets)
TILE_HOLD = 1900
TOP_HOLD_AND_REBUFFER = 13300
MACRO_CELLS = 360000

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("nlpt_tile", "fakeregfile_64x64")


def count(path):
    """Placed cells, hold buffers and setup repair buffers of a DEF, and its tiles."""
    figures = {"placed": 0, "hold": 0, "rebuffer": 0, "tiles": 0}
    for name, master, status in Def(path).components():
        if master in MACROS:
            figures["tiles"] += master == "nlpt_tile"
            continue
        if PHYSICAL.match(master):
            continue
        if status == "UNPLACED":
            raise ViewError(f"{path}: {name} is not placed")
        name = name.lstrip("\\")
        figures["placed"] += 1
        figures["hold"] += name.startswith("hold")
        figures["rebuffer"] += name.startswith("rebuffer")
    if not figures["placed"]:
        raise ViewError(f"{path} has no placed cells")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    args = parser.parse_args()

    try:
        tile = count(args.tile)
        top = count(args.top)
    except (OSError, ViewError) as error:
        print(f"FAIL buffers: {error}")
        return 1
    if top["tiles"] != 16:
        print(f"FAIL buffers: {args.top} places {top['tiles']} tiles, not 16")
        return 1

    macro = top["placed"] + top["tiles"] * tile["placed"]
    results = [
        ("nlpt_tile hold buffers", tile["hold"], TILE_HOLD, args.tile),
        ("nlpt hold and rebuffer cells", top["hold"] + top["rebuffer"], TOP_HOLD_AND_REBUFFER,
         f"{args.top}, {top['hold']} hold and {top['rebuffer']} rebuffer"),
        ("macro placed cells", macro, MACRO_CELLS,
         f"{top['placed']} of the top and 16 x {tile['placed']} of the tile"),
    ]
    missed = 0
    for label, value, limit, source in results:
        line = f"buffers: {label} {value} (at most {limit}), from {source}"
        if value > limit:
            print(f"FAIL {line}")
            missed += 1
        else:
            print(line)
    if missed:
        print(f"FAIL buffers: {missed} of {len(results)} counts over their targets")
        return 1
    print("PASS buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
