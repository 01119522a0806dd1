#!/usr/bin/env python3
"""Layers that differ between two merged GDS files, checked against the metal-only ECO masks."""

import argparse
import glob
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ECO_LAYERS = {f"M{index}" for index in range(1, 8)} | {f"V{index}" for index in range(1, 7)}
TEXT_PROPERTY = "text"


class CompareError(Exception):
    pass


def layer_names(platform):
    """Names of the kit's layers by (layer, datatype), from its KLayout layer properties and technology."""
    names = {}
    properties = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp")))
    technologies = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt")))
    if not properties and not technologies:
        raise CompareError(f"no .lyp or .lyt file under {platform}/KLayout")

    # layer properties
    for path in properties:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"{path}: {error}")
        for entry in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
            if source and words:
                key = (int(source.group(1)), int(source.group(2)))
                names.setdefault(key, (words[0], " ".join(words[1:]).lower() or "drawing"))

    # layer maps of the technology
    for path in technologies:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"{path}: {error}")
        for entry in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
                base, _, purpose = name.partition(".")
                names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))

    if not names:
        raise CompareError(f"no layer named by the files under {platform}/KLayout")
    return names


def read_layout(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(str(error).splitlines()[0].removesuffix(" in Layout.read"))
    cell = layout.cell(top)
    if cell is None:
        raise CompareError(f"{path}: no cell {top}")
    return layout, cell


def layer_index(layout, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return index if index is not None and index >= 0 else None


def drawn_layers(layout, cell_index, cache):
    """Layers that a cell draws anywhere in its own hierarchy."""
    if cell_index not in cache:
        cell = layout.cell(cell_index)
        cache[cell_index] = {
            (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()
            if not cell.bbox(index).empty()
        }
    return cache[cell_index]


def suspect_layers(before, before_top, after, after_top):
    """Layers on which some cell of the two hierarchies differs, from a cell-by-cell comparison."""
    suspects = set()
    current = []
    caches = ({}, {})

    def begin_layer(info, index_before, index_after):
        current[:] = [(info.layer, info.datatype)]

    def shape(*_):
        suspects.update(current)

    def one_side(info):
        suspects.add((info.layer, info.datatype))

    def instance_in_before(array, _):
        suspects.update(drawn_layers(before, array.cell_index, caches[0]))

    def instance_in_after(array, _):
        suspects.update(drawn_layers(after, array.cell_index, caches[1]))

    diff = db.LayoutDiff()
    diff.on_begin_layer(begin_layer)
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only")(shape)
        getattr(diff, f"on_{kind}_in_b_only")(shape)
    diff.on_layer_in_a_only(one_side)
    diff.on_layer_in_b_only(one_side)
    diff.on_instance_in_a_only(instance_in_before)
    diff.on_instance_in_b_only(instance_in_after)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
    same = diff.compare(before_top, after_top, flags)
    return same, suspects


def shape_region(layout, top, key, store):
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    return db.Region(layout.begin_shapes(top, index), store)


def text_region(layout, top, key, store):
    """Texts as small boxes that carry their string, so that a renamed label differs."""
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    shapes = layout.begin_shapes(top, index)
    shapes.shape_flags = db.Shapes.STexts
    texts = db.Texts(shapes, store)
    texts.remove_properties()
    return texts.polygons(1, TEXT_PROPERTY)


def compare_layer(before, before_top, after, after_top, key, store):
    difference = shape_region(before, before_top, key, store) ^ shape_region(after, after_top, key, store)
    before_texts = text_region(before, before_top, key, store)
    after_texts = text_region(after, after_top, key, store)
    same_strings = db.Region.SamePropertiesConstraint
    removed = before_texts.not_(after_texts, same_strings)
    added = after_texts.not_(before_texts, same_strings)
    extent = difference.bbox() + removed.bbox() + added.bbox()
    return {
        "polygons": difference.count(),
        "area": difference.area() * before.dbu * before.dbu,
        "texts": removed.count() + added.count(),
        "extent": extent.to_dtype(before.dbu) if not extent.empty() else None,
    }


def label(key, names):
    base, purpose = names.get(key, ("unnamed", ""))
    return f"{base} {purpose}".strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="merged GDS of the released layout")
    parser.add_argument("--after", required=True, help="merged GDS of the ECO layout")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--out", required=True, help="folder for changed_layers.txt")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--threads", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--every-layer", action="store_true", help="XOR every layer, also those whose cells compare equal")
    args = parser.parse_args()
    start = time.time()

    try:
        for path in (args.before, args.after):
            if not os.path.isfile(path):
                raise CompareError(f"{path}: no such file")
        names = layer_names(args.platform)
        before, before_top = read_layout(args.before, args.top)
        after, after_top = read_layout(args.after, args.top)
        if abs(before.dbu - after.dbu) > 1e-12:
            raise CompareError(f"database units differ: {before.dbu} um in {args.before}, {after.dbu} um in {args.after}")
        read_time = time.time() - start

        # layers of either file
        keys = set()
        for layout in (before, after):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        keys = sorted(keys)

        # cell by cell, then xor where a cell differs
        same, suspects = suspect_layers(before, before_top, after, after_top)
        diff_time = time.time() - start - read_time
        store = db.DeepShapeStore()
        store.threads = max(1, args.threads)
        results = {}
        for key in keys:
            if args.every_layer or key in suspects:
                results[key] = compare_layer(before, before_top, after, after_top, key, store)
                results[key]["method"] = "xor"
            else:
                results[key] = {"polygons": 0, "area": 0.0, "texts": 0, "extent": None, "method": "cells equal"}
        xor_time = time.time() - start - read_time - diff_time
    except CompareError as error:
        print(f"error: {error}", file=sys.stderr)
        print(f"FAIL masks: cannot compare ({error})")
        return 2
    except RuntimeError as error:
        print(f"error: {error}", file=sys.stderr)
        print(f"FAIL masks: cannot compare ({str(error).splitlines()[0]})")
        return 2

    changed = [key for key in keys if results[key]["polygons"] or results[key]["texts"]]
    unnamed = [key for key in keys if key not in names]
    outside = [key for key in changed if names.get(key, ("unnamed",))[0] not in ECO_LAYERS]
    elapsed = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024

    # table
    os.makedirs(args.out, exist_ok=True)
    rows = [("layer", "gds", "state", "xor polygons", "xor area um2", "texts differing", "compared", "extent um")]
    for key in keys:
        result = results[key]
        extent = result["extent"]
        rows.append((
            label(key, names),
            f"{key[0]}/{key[1]}",
            "changed" if key in changed else "same",
            str(result["polygons"]),
            f"{result['area']:.6f}",
            str(result["texts"]),
            result["method"],
            f"({extent.left:.3f},{extent.bottom:.3f};{extent.right:.3f},{extent.top:.3f})" if extent else "-",
        ))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(os.path.join(args.out, "changed_layers.txt"), "w") as file:
        file.write(f"before {os.path.abspath(args.before)}\n")
        file.write(f"after  {os.path.abspath(args.after)}\n")
        file.write(f"top    {args.top}\n")
        file.write(f"time   {elapsed:.1f} s (read {read_time:.1f}, cells {diff_time:.1f}, xor {xor_time:.1f}), peak memory {memory:.2f} GB\n\n")
        for row in rows:
            file.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")

    # summary
    compared = sum(1 for key in keys if results[key]["method"] == "xor")
    print(f"{args.top}: {len(keys)} layers, {len(changed)} changed, {compared} compared by xor, "
          f"cells {'equal' if same else 'differ'}, {elapsed:.1f} s, peak memory {memory:.2f} GB")
    for key in changed:
        result = results[key]
        extent = result["extent"]
        print(f"changed {label(key, names)} {key[0]}/{key[1]}: {result['polygons']} xor polygons, "
              f"{result['area']:.6f} um2, {result['texts']} texts, within {extent}")

    problems = [f"{label(key, names)} {key[0]}/{key[1]}" for key in outside]
    problems += [f"{key[0]}/{key[1]} not named by the layer map" for key in unnamed if key not in outside]
    if problems:
        print(f"FAIL masks: {', '.join(problems)}")
        return 1
    touched = sorted({names[key][0] for key in changed}, key=lambda name: (name[0], int(name[1:])))
    print(f"PASS masks: {'only ' + ', '.join(touched) if touched else 'no layer'} changed, all within M1-M7 and V1-V6")
    return 0


if __name__ == "__main__":
    sys.exit(main())
