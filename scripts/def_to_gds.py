"""Stream a routed DEF to GDS with the kit's cell layouts placed as instances."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(lyt_path):
    """Entries such as 'M1 : 19/0' of the LEF/DEF layer map in the platform's KLayout technology."""
    root = ElementTree.parse(lyt_path).getroot()
    for lefdef in root.iter("lefdef"):
        text = lefdef.findtext("layer-map")
        if text:
            return re.findall(r"'([^']+)'", text)
    sys.exit(f"def_to_gds: {lyt_path} holds no LEF/DEF layer map")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="platform KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF/DEF reader set-up
    # The reader takes LEF paths from the DEF's folder, and a LEF that it misses only costs the vias
    # with a warning, so every path is made absolute.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = db.LayerMap.from_string("\n".join(lefdef_layer_map(args.lyt)))
    config.create_other_layers = False
    config.read_all_layers = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_net_names = False
    config.produce_inst_names = False

    # Cells are taken from the kit's layouts and stay cells; any that none of them holds is left empty
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"def_to_gds: expected one top cell, found {len(top)}")
    top = top[0]

    # Every placed cell needs a layout, but for the memories, which are black boxes
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell_index in top.called_cells():
        cell = layout.cell(cell_index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allow_empty and allow_empty.fullmatch(cell.name):
                continue
            missing.append(cell.name)
    if missing:
        sys.exit(f"def_to_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"def_to_gds: wrote {args.out}, top cell {top.name}, {len(list(top.called_cells()))} cells below it")


if __name__ == "__main__":
    main()
