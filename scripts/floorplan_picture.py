#!/usr/bin/env python3
"""Floorplan picture of the top from its placed or routed DEF.

Colours: tiles light blue with a dark outline, register files orange, rows
of the west and east strips pale green, the south block and the north strip
pale yellow, the channels between tiles white, standard cells grey dots, and
the clock trunk, spine, taps and row branches red. With --spares, flop
groups are blue squares and gate groups magenta ones.
"""

import argparse
import re
import sys

from power_map import write_png

TILE = (170, 200, 235)
OUTLINE = (30, 50, 90)
REGFILE = (240, 150, 40)
STRIP = (215, 235, 200)
SOUTH = (245, 240, 190)
CELL = (150, 150, 150)
CLOCK = (210, 20, 20)
FLOP_GROUP = (30, 80, 220)
GATE_GROUP = (200, 20, 170)
SIZES = {"nlpt_tile": (132.0, 33.75), "fakeregfile_64x64": (8.36, 28.0)}
CLOCK_NET = re.compile(r"clock_(trunk|spine|tap|tile|row|sram)")
SPARE = re.compile(r"spare_([fg]?)(\d+)_")


def read(def_path):
    units = None
    die = None
    macros = []
    cells = []
    spares = {}
    wires = []
    section = None
    net = None
    with open(def_path) as file:
        for line in file:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    point = (int(x) / units, int(y) / units)
                    if master in SIZES:
                        macros.append((master, point))
                    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
                        cells.append(point)
                    spare = SPARE.match(name)
                    if spare:
                        spares.setdefault(spare.groups(), []).append(point)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                if net and CLOCK_NET.match(net):
                    for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)", line):
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        wires.append(tuple(int(v) / units for v in (x0, y0, x1, y1)))
    if units is None or die is None or not macros:
        sys.exit(f"floorplan_picture: {def_path} has no units, die or macros")
    return [v / units for v in die], macros, cells, spares, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    parser.add_argument("--spares", action="store_true", help="mark the spare groups")
    args = parser.parse_args()

    die, macros, cells, spares, wires = read(args.def_file)
    scale = args.um_per_pixel
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            start = (height - 1 - row) * width
            for column in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                pixels[(start + column) * 3:(start + column) * 3 + 3] = bytes(colour)

    tiles = [(x, y, x + SIZES[m][0], y + SIZES[m][1]) for m, (x, y) in macros if m == "nlpt_tile"]
    left = min(t[0] for t in tiles)
    right = max(t[2] for t in tiles)
    bottom = min(t[1] for t in tiles)
    top = max(t[3] for t in tiles)
    paint(0, bottom, left, top, STRIP)
    paint(right, bottom, die[2], top, STRIP)
    paint(0, 0, die[2], bottom, SOUTH)
    paint(0, top, die[2], die[3], SOUTH)
    for x0, y0, x1, y1 in tiles:
        paint(x0, y0, x1, y1, OUTLINE)
        paint(x0 + 1, y0 + 1, x1 - 1, y1 - 1, TILE)
    for master, (x, y) in macros:
        if master == "fakeregfile_64x64":
            paint(x, y, x + SIZES[master][0], y + SIZES[master][1], REGFILE)
    for x, y in cells:
        paint(x, y, x, y, CELL)
    for x0, y0, x1, y1 in wires:
        paint(min(x0, x1) - 0.4, min(y0, y1) - 0.4, max(x0, x1) + 0.4, max(y0, y1) + 0.4, CLOCK)
    # each group at the centre of its cells, gate groups larger
    kinds = {"f": 0, "g": 0, "": 0}
    if args.spares:
        if not spares:
            sys.exit(f"floorplan_picture: {args.def_file} holds no spare cell")
        for (kind, _), points in sorted(spares.items()):
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            size = 3.0 if kind == "g" else 2.0
            paint(x - size, y - size, x + size, y + size, GATE_GROUP if kind == "g" else FLOP_GROUP)
            kinds[kind] += 1
    write_png(args.out, pixels, width, height)
    print(f"floorplan_picture: {len(tiles)} tiles, {len(macros) - len(tiles)} register files, "
          f"{len(cells)} cells, {len(wires)} clock wire segments, {kinds['f']} flop groups, "
          f"{kinds['g']} gate groups and {kinds['']} mixed groups in {args.out}")


if __name__ == "__main__":
    main()
