#!/usr/bin/env python3
"""Two copies of the macro abutted north to south: DRC across the shared edge, its straps and its pins."""

import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

METALS = {50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
PIN_LAYERS = {(50, 0): "M5", (40, 0): "M4"}
STRAP_WIDTH = 0.1
STRAP_REACH = 2.0
# the chip joins the instances' supplies on these layers, so their straps must touch
JOINED_LAYERS = {"M9"}


class AbutmentError(Exception):
    pass


def macro_size(path, name):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)
    if not match:
        raise AbutmentError(f"{path} gives no SIZE of {name}")
    return float(match.group(1)), float(match.group(2))


def lef_pins(path, name):
    """{(edge, layer, x0, x1): pin} of the pin shapes on the north and south edges, in um."""
    with open(path) as file:
        text = file.read()
    height = macro_size(path, name)[1]
    found = {}
    for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", text, re.M | re.S):
        layer = None
        for statement in pin.group(2).split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and len(words) == 5:
                x0, y0, x1, y1 = (float(value) for value in words[1:])
                side = "south" if abs(min(y0, y1)) < 1e-4 else "north" if abs(max(y0, y1) - height) < 1e-4 else None
                if side:
                    found[side, layer, round(min(x0, x1), 3), round(max(x0, x1), 3)] = pin.group(1)
    return found


def write_band(source, placements, band, path):
    """The placed copies clipped to the band, with their hierarchy, as one top cell."""
    layout = source.dup()
    macro = layout.top_cell()
    pair = layout.create_cell("placed")
    for transform in placements:
        pair.insert(db.CellInstArray(macro.cell_index(), transform))
    clipped = layout.clip(pair.cell_index(), band)
    layout.cell(clipped).name = "band"
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(path, options)


def run_deck(deck, gds, report, log, cpus):
    # the deck counts a relative report path from the GDS's folder
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    # the deck asks for 8 threads, so the run is held to the cores it may use
    if cpus:
        command = ["taskset", "-c", ",".join(str(cpu) for cpu in cpus)] + command
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        raise AbutmentError(f"the deck ended with {status} on {gds}, see {log}")
    # Deep mode reports a marker inside a cell at one of its instances, and
    # which cell takes it can change with the context, so markers are
    # compared by rule. Markers between the two copies fall in the top cell,
    # where they are compared by place.
    database = rdb.ReportDatabase("")
    database.load(report)
    markers = collections.Counter()
    in_top = collections.Counter()
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        markers[category] += 1
        if database.cell_by_id(item.cell_id()).name() == "band":
            for value in item.each_value():
                in_top[category, value.to_s()] += 1
    return markers, in_top


def edge_shapes(top, layout, layers, box, clip):
    """{layer name: [box]} of the merged shapes on the layers that reach into
    the box, whole or clipped to it."""
    found = {}
    for (number, datatype), name in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, box)).merged()
        if clip:
            region &= db.Region(box)
        found[name] = [polygon.bbox() for polygon in region.each() if polygon.bbox().overlaps(box)]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the macro's merged GDS")
    parser.add_argument("--lef", required=True, help="the macro's LEF abstract, for its size and pins")
    parser.add_argument("--macro", default="nlpt")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    # The deck's widest spacing rule is 1 um (M8 and M9), so a band of 2 um
    # each side holds every marker that the abutment can add, and the run
    # takes minutes where 10 um took hours.
    parser.add_argument("--band", type=float, default=2.0, help="um each side of the shared edge")
    parser.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="um by which the north copy is moved off its abutted place")
    parser.add_argument("--cpus", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    verdicts = {}

    try:
        for path in (args.gds, args.lef, args.deck):
            if not os.path.isfile(path):
                raise AbutmentError(f"{path} does not exist")
        width, height = macro_size(args.lef, args.macro)
        source = db.Layout()
        source.read(args.gds)
        tops = source.top_cells()
        if len(tops) != 1 or tops[0].name != args.macro:
            raise AbutmentError(f"{args.gds} has the top cells {[cell.name for cell in tops]}")
        top = tops[0]
        unit = source.dbu
        outline = top.bbox()
        die = db.Box(0, 0, round(width / unit), round(height / unit))
        if not die.contains(outline.p1) or not die.contains(outline.p2):
            raise AbutmentError(f"the GDS reaches {outline.to_dtype(unit)}, beyond the LEF's {width} x {height} um")
        edge = die.top
        reach = round(args.band / unit)
        band = db.Box(0, edge - reach, die.right, edge + reach)
        south = db.Trans(0, 0)
        north = db.Trans(0, edge)
        shifted = db.Trans(round(args.shift[0] / unit), edge + round(args.shift[1] / unit))
        print(f"abutment: {args.macro} {width} x {height} um, band {args.band} um each side of the edge, "
              f"north copy moved by {args.shift[0]} {args.shift[1]} um")

        # deck on the band of the pair and on the same band of each copy alone
        cpus = sorted(os.sched_getaffinity(0))[:args.cpus]
        markers, in_top = {}, {}
        for name, placements in (("pair", [south, shifted]), ("south_alone", [south]), ("north_alone", [north])):
            gds = os.path.join(args.out, f"{name}.gds")
            write_band(source, placements, band, gds)
            markers[name], in_top[name] = run_deck(args.deck, gds, os.path.join(args.out, f"{name}.lyrdb"),
                                                   os.path.join(args.out, f"{name}_drc.log"), cpus)
            print(f"abutment drc: {name}: {sum(markers[name].values())} markers in {len(markers[name])} rules, "
                  f"{sum(in_top[name].values())} of them between instances")
        alone = markers["south_alone"] + markers["north_alone"]
        extra = markers["pair"] - alone
        for rule in sorted(set(markers["pair"]) | set(alone)):
            if markers["pair"][rule] != alone[rule]:
                print(f"abutment drc: {rule}: {markers['pair'][rule]} markers in the pair, {alone[rule]} in the copies alone")
        extra_top = in_top["pair"] - in_top["south_alone"] - in_top["north_alone"]
        for (rule, value), count in sorted(extra_top.items())[:10]:
            print(f"abutment drc: {rule} between the copies at {value}")
        faults = []
        if extra:
            faults.append(f"{sum(extra.values())} markers in {len(extra)} rules beyond one copy alone")
        if extra_top:
            faults.append(f"{sum(extra_top.values())} markers between the copies")
        verdicts["drc"] = "; ".join(faults)

        # wide metal of the south copy's north edge and the north copy's south edge
        reach_edge = round(STRAP_REACH / unit)
        lower = edge_shapes(top, source, {(number, 0): name for number, name in METALS.items()},
                            db.Box(0, edge - reach_edge, die.right, edge), False)
        upper = edge_shapes(top, source, {(number, 0): name for number, name in METALS.items()},
                            db.Box(0, 0, die.right, reach_edge), False)
        faults = []
        seen = set()
        for layer in METALS.values():
            wide_lower = [box for box in lower.get(layer, []) if min(box.width(), box.height()) * unit >= STRAP_WIDTH]
            wide_upper = [box for box in upper.get(layer, []) if min(box.width(), box.height()) * unit >= STRAP_WIDTH]
            runs_lower = {(box.left, box.right): edge - box.top for box in wide_lower if box.height() >= box.width()}
            runs_upper = {(box.left + shifted.disp.x, box.right + shifted.disp.x): box.bottom + shifted.disp.y - edge
                          for box in wide_upper if box.height() >= box.width()}
            along_lower = [edge - box.top for box in wide_lower if box.height() < box.width()]
            along_upper = [box.bottom for box in wide_upper if box.height() < box.width()]
            if not (runs_lower or runs_upper or along_lower or along_upper):
                continue
            seen.add(layer)
            met = set(runs_lower) & set(runs_upper)
            gaps = sorted({(runs_lower[key] + runs_upper[key]) * unit for key in met})
            line = f"abutment straps: {layer}: {len(runs_lower)} from the south copy and {len(runs_upper)} from the north copy run into the edge, {len(met)} line up in x"
            if gaps:
                line += f", their ends {gaps[0]:.3f} to {gaps[-1]:.3f} um apart"
            for copy, along in (("south", along_lower), ("north", along_upper)):
                if along:
                    line += f"; the {copy} copy's nearest strap along the edge lies {min(along) * unit:.3f} um from it"
            print(line)
            if len(met) != len(runs_lower) or len(met) != len(runs_upper):
                faults.append(f"{layer}: {len(runs_lower) + len(runs_upper) - 2 * len(met)} straps meet none of the other copy")
            if layer in JOINED_LAYERS and (not met or gaps[-1] > 0):
                faults.append(f"{layer}: the straps of the two copies do not touch across the edge")
        for layer in sorted(JOINED_LAYERS - seen):
            faults.append(f"{layer}: no strap runs into the edge")
        verdicts["straps"] = "; ".join(faults)

        # pins that touch the shared edge, named from the abstract
        names = lef_pins(args.lef, args.macro)
        tops_edge = edge_shapes(top, source, PIN_LAYERS, db.Box(0, edge - 4, die.right, edge), True)
        bottoms_edge = edge_shapes(top, source, PIN_LAYERS, db.Box(0, 0, die.right, 4), True)
        def keyed(boxes, layer, dx):
            return {(layer, round((box.left + dx) * unit, 3), round((box.right + dx) * unit, 3)): box
                    for box in boxes if box.top == edge or box.bottom == 0}
        north_pins, south_pins = {}, {}
        for layer in PIN_LAYERS.values():
            north_pins.update(keyed([box for box in tops_edge.get(layer, []) if box.top == edge], layer, 0))
            south_pins.update(keyed([box for box in bottoms_edge.get(layer, []) if box.bottom == 0], layer, shifted.disp.x))
        touching = shifted.disp.y == edge
        met = set(north_pins) & set(south_pins) if touching else set()
        alone_north = sorted(set(north_pins) - met, key=lambda key: key[1])
        alone_south = sorted(set(south_pins) - met, key=lambda key: key[1])
        print(f"abutment pins: {len(met)} pins of the south copy's north edge meet a pin of the north copy's south edge")
        def label(side, key, dx):
            layer, x0, x1 = key
            return names.get((side, layer, round(x0 - dx * unit, 3), round(x1 - dx * unit, 3)), f"{layer} at {x0:.3f} um")
        for side, keys, dx in (("north", alone_north, 0), ("south", alone_south, shifted.disp.x)):
            if keys:
                listed = ", ".join(label(side, key, dx) for key in keys[:30])
                print(f"abutment pins: {len(keys)} pins on the {side} edge meet nothing across it: {listed}")
        unmet = len(alone_north) + len(alone_south)
        verdicts["pins"] = f"{unmet} pins on the shared edge meet nothing across it" if unmet else ""
    except (AbutmentError, OSError, RuntimeError) as error:
        print(f"FAIL abutment: {error}")
        return 1

    for item, fault in verdicts.items():
        print(f"FAIL abutment {item}: {fault}" if fault else f"PASS abutment {item}")
    failed = [item for item, fault in verdicts.items() if fault]
    if failed:
        print(f"FAIL abutment: {', '.join(failed)}")
        return 1
    print("PASS abutment")
    return 0


if __name__ == "__main__":
    sys.exit(main())
