#!/usr/bin/env python3
"""Deliberate test bug: one small gate shape added to the top cell of a merged GDS."""

import sys

import klayout.db as db

LAYER = (7, 0)
SIZE = (0.02, 0.2)


def points(center, pitch, rings):
    """Grid points in square rings around a centre, nearest first."""
    for ring in range(rings):
        for column in range(-ring, ring + 1):
            for row in range(-ring, ring + 1):
                if max(abs(column), abs(row)) == ring:
                    yield db.Point(center.x + column * pitch, center.y + row * pitch)


path = sys.argv[1]
layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{path}: {len(tops)} top cells")
top = tops[0]
index = layout.layer(*LAYER)
width, height = (round(size / layout.dbu) for size in SIZE)

# free spot nearest the die centre, clear of every gate shape so that it shows in an xor
die = top.bbox()
pitch = round(0.25 / layout.dbu)
spot = None
for point in points(die.center(), pitch, 200):
    box = db.Box(point.x, point.y, point.x + width, point.y + height)
    if die.contains(box.p1) and die.contains(box.p2):
        if db.RecursiveShapeIterator(layout, top, index, box.enlarged(pitch // 4), False).at_end():
            spot = box
            break
if spot is None:
    sys.exit(f"{path}: no free spot on {LAYER[0]}/{LAYER[1]} near the die centre")

top.shapes(index).insert(spot)
layout.write(path)
place = spot.to_dtype(layout.dbu)
print(f"fault: {SIZE[0]} x {SIZE[1]} um box on {LAYER[0]}/{LAYER[1]} at ({place.left:.3f}, {place.bottom:.3f}) um in {top.name} of {path}")
