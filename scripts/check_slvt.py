#!/usr/bin/env python3
"""SLVT share of the placed cells of the tile, the top and the whole macro."""

import argparse
import re
import sys

from views import Def, ViewError

LIMIT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count(path, macros):
    """{flavour: cells} over the logic cells of a DEF, and {macro: instances}."""
    cells = {"SL": 0, "L": 0, "R": 0}
    blocks = dict.fromkeys(macros, 0)
    for name, master, status in Def(path).components():
        if master in blocks:
            blocks[master] += 1
            continue
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise ViewError(f"{path}: {name} is a {master}, of no known flavour")
        if status == "UNPLACED":
            raise ViewError(f"{path}: {name} is not placed")
        cells[flavour.group(1)] += 1
    return cells, blocks


def share(cells):
    total = sum(cells.values())
    if not total:
        raise ViewError("no logic cells")
    return 100.0 * cells["SL"] / total, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's DEF")
    parser.add_argument("--top", required=True, help="the top's DEF")
    args = parser.parse_args()

    try:
        tile, _ = count(args.tile, [])
        top, blocks = count(args.top, ["nlpt_tile", "fakeregfile_64x64"])
        copies = blocks["nlpt_tile"]
        if copies != 16:
            raise ViewError(f"{args.top} places {copies} tiles, not 16")
        whole = {flavour: top[flavour] + copies * tile[flavour] for flavour in top}
        figures = [("nlpt_tile", tile, args.tile), ("nlpt", top, args.top), ("macro", whole, f"{copies} tiles and the top")]
        missed = 0
        for level, cells, source in figures:
            percent, total = share(cells)
            line = f"slvt {level}: {percent:.1f}% SLVT, {cells['SL']} of {total} cells, from {source} (at most {LIMIT:.0f}%)"
            if percent > LIMIT:
                print(f"FAIL {line}")
                missed += 1
            else:
                print(line)
    except (OSError, ViewError) as error:
        print(f"FAIL slvt: {error}")
        return 1
    if missed:
        print(f"FAIL slvt: {missed} of 3 shares over {LIMIT:.0f}%")
        return 1
    print("PASS slvt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
