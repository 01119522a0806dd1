#!/usr/bin/env python3
"""The tile's timing model that the top reads, against the routed tile's extracted timing at one corner."""

import argparse
import sys

import liberty

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
FLOOR_PS = 5.0
SHARE = 0.03


def allowed(value):
    return max(FLOOR_PS, SHARE * abs(value))


def arcs(path):
    """{(pin, related pin, timing type, condition): {table: Table}} of the model's one cell."""
    top = liberty.read(path)
    if top.attributes.get("time_unit") != "1ps":
        raise liberty.LibertyError(f"{path} counts time in {top.attributes.get('time_unit')}, not 1ps")
    templates = {group.args[0]: group for group in top.find("lu_table_template")}
    cells = top.find("cell")
    if len(cells) != 1:
        raise liberty.LibertyError(f"{path} holds {len(cells)} cells, not one")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    found = {}
    for pin in pins:
        for timing in pin.find("timing"):
            key = (pin.args[0], timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("sdf_cond", timing.attributes.get("when", "")))
            if key in found:
                raise liberty.LibertyError(f"{path}: two arcs {key}")
            found[key] = {table.kind: liberty.Table(table, templates) for table in timing.groups if table.kind in TABLES}
    if not found:
        raise liberty.LibertyError(f"{path} has no arcs")
    return found


def name(key):
    pin, related, kind, condition = key
    return f"{related or '-'} to {pin} {kind}{' early' if condition else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="the model that the top reads")
    parser.add_argument("--extracted", required=True, help="the model written from the extracted tile")
    parser.add_argument("--latency", required=True, help="each register's early and late clock arrival")
    args = parser.parse_args()
    label = f"tile_models {args.corner}"

    try:
        model = arcs(args.model)
        extracted = arcs(args.extracted)
        with open(args.latency) as file:
            rows = [line.split() for line in file if line.strip()]
        if not rows or any(len(row) != 3 for row in rows):
            raise liberty.LibertyError(f"{args.latency} has no rows, or rows of other than three fields")
        early = min(float(row[1]) for row in rows)
        late = max(float(row[2]) for row in rows)
    except (OSError, ValueError, liberty.LibertyError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    faults = []
    for key in sorted(set(model) ^ set(extracted)):
        faults.append((float("inf"), f"{name(key)} is only in the {'model' if key in model else 'extracted timing'}"))
    worst = (-1.0, "")
    compared = 0
    for key in sorted(set(model) & set(extracted)):
        tables, others = model[key], extracted[key]
        if set(tables) != set(others):
            faults.append((float("inf"), f"{name(key)}: tables {sorted(tables)} against {sorted(others)}"))
            continue
        for kind, table in tables.items():
            for (x, y), value in table.points():
                truth = others[kind].at(x, y)
                compared += 1
                off = abs(value - truth)
                if off / allowed(truth) > worst[0]:
                    worst = (off / allowed(truth), f"{name(key)} {kind}: {value:.1f} ps in the model, {truth:.1f} ps extracted")
                if off > allowed(truth):
                    faults.append((off, f"{name(key)} {kind}: {value:.1f} ps in the model, {truth:.1f} ps extracted"))
                    break

    # the clock tree paths against the registers' own arrivals, with an ideal clock edge at the pin
    paths = {kind: model[key]["cell_rise"].at(0.0, None) for key in model if (kind := key[2]) in ("min_clock_tree_path", "max_clock_tree_path")}
    for kind, measured in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
        if kind not in paths:
            faults.append((float("inf"), f"the model has no {kind}"))
            continue
        off = abs(paths[kind] - measured)
        line = f"{kind} {paths[kind]:.1f} ps, the registers {measured:.1f} ps"
        if off > allowed(measured):
            faults.append((off, line))
        else:
            print(f"{label}: {line}")

    print(f"{label}: {len(model)} arcs, {compared} table points, within {FLOOR_PS:.0f} ps or {100 * SHARE:.0f}%"
          + (f"; largest difference {100 * worst[0]:.0f}% of the bar, at {worst[1]}" if worst[1] else ""))
    if faults:
        for off, text in sorted(faults, key=lambda fault: -fault[0])[:10]:
            print(f"FAIL {label}: {text}")
        print(f"FAIL {label}: {len(faults)} arcs off")
        return 1
    print(f"PASS {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
