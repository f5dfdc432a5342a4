#!/usr/bin/env python3
"""Lists, layer by layer, whether two releases' GDS differ, with the shape count of each."""

import argparse
import gc
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


class Failure(Exception):
    pass


def read_layer_map(path):
    """Layer names by (layer, datatype) from the kit's KLayout layer properties (.lyp)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"no layer map at {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        # Names read "19   / 0     M1 drawing" in the kit's file
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[(int(source.group(1)), int(source.group(2)))] = name or f"{source.group(1)}/{source.group(2)}"
    if not names:
        raise Failure(f"the layer map {path} names no GDS layer")
    return names


def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    return shape.to_s()


def placement_text(instance):
    array = instance.cell_inst
    text = str(array.cplx_trans)
    if array.is_regular_array():
        text += f" array {array.a} {array.b} {array.na} {array.nb}"
    return text


def summarize(path):
    """Per layer: the flat shape count, the top cell's own shapes, and a digest of the flattened
    layer built from each cell's own shapes and the placements of the cells below it."""
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, one expected")
    top = tops[0]

    # Placements of each child in each parent, and how often each cell stands in the flat layout
    placements = {}
    multiplicity = Counter({top.cell_index(): 1})
    for parent_index in layout.each_cell_top_down():
        parent = layout.cell(parent_index)
        by_child = {}
        for instance in parent.each_inst():
            by_child.setdefault(instance.cell_index, []).append(placement_text(instance))
            multiplicity[instance.cell_index] += multiplicity[parent_index] * instance.cell_inst.size()
        placements[parent_index] = {child: hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest()
                                    for child, texts in by_child.items()}

    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        flat = sum(multiplicity[cell] * layout.cell(cell).shapes(layer_index).size() for cell in multiplicity)
        if not flat:
            continue
        memo = {}

        def digest(cell_index):
            if cell_index in memo:
                return memo[cell_index]
            cell = layout.cell(cell_index)
            own = sorted(shape_text(shape) for shape in cell.shapes(layer_index).each())
            below = sorted(f"{digest(child)} {placed}" for child, placed in placements[cell_index].items()
                           if digest(child) is not None)
            memo[cell_index] = None
            if own or below:
                memo[cell_index] = hashlib.sha256("\n".join(own + ["cells"] + below).encode()).hexdigest()
            return memo[cell_index]

        children = {layout.cell(child).name: (digest(child), placed)
                    for child, placed in placements[top.cell_index()].items() if digest(child) is not None}
        layers[(info.layer, info.datatype)] = {
            "flat": flat,
            "digest": digest(top.cell_index()),
            "top shapes": Counter(shape_text(shape) for shape in top.shapes(layer_index).each()),
            "cells": children,
        }
    summary = {"top": top.name, "layers": layers}
    del layout
    gc.collect()
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--names", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
    arguments = parser.parse_args()

    first, second = arguments.names
    try:
        names = read_layer_map(arguments.layer_map)
        before = summarize(arguments.before)
        after = summarize(arguments.after)
    except Failure as error:
        print(f"compare_masks: FAIL {error}")
        return 1

    failures = []
    if before["top"] != after["top"]:
        failures.append(f"the top cells differ: {before['top']} in {first}, {after['top']} in {second}")

    print(f"compare_masks: {first} {arguments.before}")
    print(f"compare_masks: {second} {arguments.after}")
    print("Each layer is compared on the flattened top cell: the top cell's own shapes, and every cell below it")
    print("with its own shapes and its placements. Properties (net names) are not compared.")
    print()
    width = max([len(name) for name in names.values()] + [5])
    print(f"{'layer':<{width}}  {'gds':<7} {first + ' shapes':>14} {second + ' shapes':>14}  result")
    changed = []
    for key in sorted(set(before["layers"]) | set(after["layers"])):
        old = before["layers"].get(key)
        new = after["layers"].get(key)
        name = names.get(key)
        if name is None:
            failures.append(f"layer {key[0]}/{key[1]} is not in the layer map")
            name = "(not in the map)"
        same = old is not None and new is not None and old["digest"] == new["digest"]
        result = "same" if same else "differs"
        print(f"{name:<{width}}  {f'{key[0]}/{key[1]}':<7} {old['flat'] if old else 0:>14,} "
              f"{new['flat'] if new else 0:>14,}  {result}")
        if same:
            continue
        changed.append(name)

        # Where the difference lies: the top cell's own shapes and the cells placed in it
        old_shapes = old["top shapes"] if old else Counter()
        new_shapes = new["top shapes"] if new else Counter()
        only_old = sum((old_shapes - new_shapes).values())
        only_new = sum((new_shapes - old_shapes).values())
        old_cells = old["cells"] if old else {}
        new_cells = new["cells"] if new else {}
        moved = sorted(cell for cell in set(old_cells) | set(new_cells) if old_cells.get(cell) != new_cells.get(cell))
        detail = (f"{'':<{width}}  top cell: {only_old:,} shape{'s' if only_old != 1 else ''} only in {first}, "
                  f"{only_new:,} only in {second}")
        if moved:
            detail += (f"; {len(moved)} cell{'s' if len(moved) != 1 else ''} with other contents or placements "
                       f"({', '.join(moved[:3])}")
            detail += ", ...)" if len(moved) > 3 else ")"
        print(detail)

    print()
    for failure in failures:
        print(f"compare_masks: FAIL {failure}")
    if failures:
        return 1
    if changed:
        print(f"compare_masks: {first} and {second} differ on {len(changed)} of "
              f"{len(set(before['layers']) | set(after['layers']))} layers: {', '.join(changed)}")
    else:
        print(f"compare_masks: {first} and {second} are the same on all {len(before['layers'])} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
