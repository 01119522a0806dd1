#!/usr/bin/env python3
"""North and south abutment pins of the final top: DEF, LEF and the pin map agree."""

import argparse
import csv
import re
import sys

from views import Def, Lef, ViewError

# north_pwr_out[i] abuts south_pwr_in[i] of the instance to the north, and
# north_pwr_in[i] abuts south_pwr_out[i]
PAIRS = (("north_pwr_out", "south_pwr_in"), ("north_pwr_in", "south_pwr_out"))
GRID = 0.001


def edge_pins(pins, die, north, south):
    """{name: (edge, layer, x offset, width)} of the abutment pins, in the view's units."""
    x0, y0, x1, y1 = die
    found = {}
    for name, shapes in pins.items():
        if not name.startswith(("north_pwr_", "south_pwr_")):
            continue
        if len(shapes) != 1:
            raise ViewError(f"{name} has {len(shapes)} shapes, not one")
        layer, (sx0, sy0, sx1, sy1) = shapes[0]
        edge = "north" if abs(sy1 - y1) < north else "south" if abs(sy0 - y0) < south else "inside"
        found[name] = (edge, layer, (sx0 + sx1) / 2 - x0, sx1 - sx0)
    return found


def fields(pins):
    numbers = {int(match.group(1)) for name in pins if (match := re.search(r"\[(\d+)\]$", name))}
    if not numbers or numbers != set(range(len(numbers))):
        raise ViewError(f"the neighbor power fields are {sorted(numbers)}, not 0 to N-1")
    return len(numbers)


def compare(view, pins, count, scale):
    """Faults of each pair in one view; pins hold offsets in the view's units."""
    faults = []
    for field in range(count):
        for north_group, south_group in PAIRS:
            north, south = f"{north_group}[{field}]", f"{south_group}[{field}]"
            if north not in pins or south not in pins:
                faults.append(f"{view}: {north} or {south} is missing")
                continue
            n_edge, n_layer, n_x, n_width = pins[north]
            s_edge, s_layer, s_x, s_width = pins[south]
            if (n_edge, s_edge) != ("north", "south"):
                faults.append(f"{view}: {north} on the {n_edge} edge, {south} on the {s_edge} edge")
            if n_layer != s_layer or abs(n_x - s_x) * scale > GRID / 2 or abs(n_width - s_width) * scale > GRID / 2:
                faults.append(f"{view}: {north} at {n_x * scale:.3f} um on {n_layer}, "
                              f"{south} at {s_x * scale:.3f} um on {s_layer}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the top's LEF abstract")
    parser.add_argument("--map", required=True, help="the pin map handed off with the macro")
    args = parser.parse_args()

    try:
        layout = Def(args.def_file)
        def_pins = edge_pins(layout.pins(), layout.die, 1, 1)
        count = fields(def_pins)
        abstract = Lef(args.lef, "nlpt")
        lef_pins = edge_pins(abstract.pins, (0.0, 0.0, *abstract.size), GRID / 2, GRID / 2)
        if fields(lef_pins) != count:
            raise ViewError(f"{args.lef} has {fields(lef_pins)} power fields, {args.def_file} {count}")
        width = layout.um(layout.die[2] - layout.die[0]), layout.um(layout.die[3] - layout.die[1])
        if any(abs(a - b) > GRID / 2 for a, b in zip(width, abstract.size)):
            raise ViewError(f"the LEF is {abstract.size[0]} x {abstract.size[1]} um, the DEF's die {width[0]} x {width[1]} um")
        with open(args.map, newline="") as file:
            rows = list(csv.DictReader(file))
        if not rows or set(rows[0]) != {"field", "north_port", "south_port", "x_um", "layer"}:
            raise ViewError(f"{args.map} has no rows, or other columns")
    except (OSError, ViewError, ValueError) as error:
        print(f"FAIL pin_map: {error}")
        return 1

    faults = compare("DEF", def_pins, count, 1 / layout.units) + compare("LEF", lef_pins, count, 1.0)
    for name, (edge, layer, x, width) in def_pins.items():
        lef_edge, lef_layer, lef_x, lef_width = lef_pins.get(name, ("missing", "", 0, 0))
        if (edge, layer) != (lef_edge, lef_layer) or abs(layout.um(x) - lef_x) > GRID / 2:
            faults.append(f"{name}: DEF {edge} {layer} at {layout.um(x):.3f} um, LEF {lef_edge} {lef_layer} at {lef_x:.3f} um")

    listed = set()
    for row in rows:
        key = (row["north_port"], row["south_port"])
        listed.add(key)
        for name in key:
            if name not in def_pins:
                faults.append(f"the pin map names {name}, which the DEF lacks")
                continue
            edge, layer, x, width = def_pins[name]
            if layer != row["layer"] or abs(layout.um(x) - float(row["x_um"])) > GRID / 2:
                faults.append(f"the pin map gives {name} at {row['x_um']} um on {row['layer']}, the DEF at {layout.um(x):.3f} um on {layer}")
    expected = {(f"{north}[{field}]", f"{south}[{field}]") for field in range(count) for north, south in PAIRS}
    if missing := expected - listed:
        faults.append(f"the pin map lacks {len(missing)} pairs, such as {sorted(missing)[0]}")

    pairs = 2 * count
    if faults:
        for fault in faults[:10]:
            print(f"FAIL pin_map: {fault}")
        print(f"FAIL pin_map: {len(faults)} faults over {pairs} pairs")
        return 1
    print(f"pin_map: {pairs} pairs share offset, layer and width in the DEF, the LEF and the pin map")
    print("PASS pin_map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
