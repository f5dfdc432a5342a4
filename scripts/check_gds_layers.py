"""Fails when a GDS holds any shape on a layer that the seven-layer stack removed."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REMOVED_LAYERS = ("M8", "M9", "V7", "V8")


def removed_layer_numbers(lyt_path):
    """GDS layer numbers that the platform's layer map gives the removed layers, with any purpose."""
    root = ElementTree.parse(lyt_path).getroot()
    numbers = {}
    for text in (element.text or "" for element in root.iter("layer-map")):
        for name, number in re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", text):
            base = name.split(".")[0]
            if base in REMOVED_LAYERS:
                numbers.setdefault(base, set()).add(int(number))
    missing = [name for name in REMOVED_LAYERS if name not in numbers]
    if missing:
        sys.exit(f"check_gds_layers: the layer map of {lyt_path} does not name {', '.join(missing)}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lyt", required=True, help="platform KLayout technology (.lyt)")
    args = parser.parse_args()

    numbers = removed_layer_numbers(args.lyt)
    layout = db.Layout()
    layout.read(args.gds)

    # Shapes are counted through the whole hierarchy, cells from the kit included
    found = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for name, layer_numbers in numbers.items():
            if info.layer not in layer_numbers:
                continue
            for top in layout.top_cells():
                count = sum(1 for _ in top.begin_shapes_rec(layer_index))
                key = f"{name} ({info.layer}/{info.datatype})"
                if count:
                    found[key] = found.get(key, 0) + count

    if found:
        for layer, count in sorted(found.items()):
            print(f"check_gds_layers: {count} shapes on {layer}")
        sys.exit(f"check_gds_layers: {args.gds} has shapes on removed layers")
    print(f"check_gds_layers: {args.gds} has no shape on {', '.join(REMOVED_LAYERS)}")


if __name__ == "__main__":
    main()
