#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: cells by unit, macros and pins."""

import argparse
import math
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_cell_sizes, statements

# Cell groups by the top-level instance, which is the first level of a cell's name
UNITS = [
    ("u_fwd_path", ["u_fwd_path"], 0xE6194B),
    ("u_tap_tables", ["u_tap_tables"], 0xF58231),
    ("u_ref_capture", ["u_ref_capture"], 0xFFE119),
    ("u_align", ["u_align"], 0x4363D8),
    ("u_gain", ["u_gain"], 0x42D4F4),
    ("u_residual", ["u_residual"], 0x3CB44B),
    ("u_update", ["u_update"], 0x911EB4),
    ("u_adapt_ctrl", ["u_adapt_ctrl"], 0xF032E6),
    ("u_apb_regs, u_cfg_sync", ["u_apb_regs", "u_cfg_sync"], 0x9A6324),
    ("u_obs_front, u_obs_fifo, u_obs_capture", ["u_obs_front", "u_obs_fifo", "u_obs_capture"], 0xF781BF),
    ("clock gates, reset synchronizers", ["u_align_cg", "u_gain_cg", "u_residual_cg", "u_update_cg",
                                          "u_core_reset_sync", "u_obs_reset_sync", "u_apb_reset_sync"], 0xFFFFFF),
]
NO_UNIT = ("clock tree, repair and scan buffers, top-level logic", 0x9A9A9A)
PHYSICAL = ("taps, fillers or empty", 0x303030)
PHYSICAL_MASTERS = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE = ("spare cells", 0x7FFF00)
SPARE_GROUP = re.compile(r"spare_x\d+_y\d+[b-h]?(?=_)")
USED = ("spare cells used by an ECO", 0xFF0000)
MACRO_FILL = 0xDCDCDC
INK = 0x000000

# Macro groups with their counts
MACROS = [
    ("ref", "u_ref_ram", 8),
    ("obs", "u_obs_ram", 2),
    ("tap", "u_tap_ram", 3),
    ("acc", "u_acc_ram", 3),
    ("secant", "u_secant_ram", 1),
]

# Pin groups with their label and cell group
PINS = [
    ("APB, irq", r"apb_\w+|irq", "u_apb_regs, u_cfg_sync"),
    ("core_clk, core_rst_n", r"core_clk|core_rst_n", None),
    ("tx_in, frame_strobe", r"tx_in_\w+|frame_strobe", "u_fwd_path"),
    ("tx_out", r"tx_out_\w+", "u_fwd_path"),
    ("obs", r"obs_\w+", "u_obs_front, u_obs_fifo, u_obs_capture"),
    ("scan", r"scan_\w+", NO_UNIT[0]),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--used", help="an ECO's map report (gate, type, spare, ...): its spares are marked")
args = parser.parse_args()


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


# Spares that an ECO took, from the third column of its map report
used_spares = set()
if args.used:
    try:
        with open(args.used) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0] == "#" or words[0] == "net":
                    continue
                if len(words) < 4 or not words[2].startswith("spare_"):
                    fail(f"{args.used}:{number}: no spare in the third column: {line.strip()}")
                used_spares.add(words[2])
    except OSError as error:
        fail(f"cannot read {args.used}: {error}")
    if not used_spares:
        fail(f"{args.used} names no spare")

# Design
sizes, blocks = read_cell_sizes(args.lef)
units = 1000.0
die = None
sections = {"COMPONENTS": [], "PINS": []}
section = None
with open(args.def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                       max(numbers[0::2]) / units, max(numbers[1::2]) / units)
            elif words[0] in sections:
                section = words[0]
        elif words[0] == "END" and words[1] == section:
            section = None
            if all(sections.values()):
                break
        else:
            sections[section].append(line)
if die is None or not sections["COMPONENTS"]:
    fail(f"{args.def_path} has no die area or no components")
die_width = die[2] - die[0]
die_height = die[3] - die[1]

cells = []
macros = []
spare_boxes = {}
used_boxes = []
for words in statements(sections["COMPONENTS"]):
    if not words or words[0] != "-":
        continue
    name = words[1].replace("\\", "")
    master = words[2]
    if master not in sizes:
        fail(f"no LEF size for {master}")
    status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
    if status is None:
        fail(f"{name} is not placed")
    x = float(words[status + 2]) / units
    y = float(words[status + 3]) / units
    width, height = sizes[master]
    if words[status + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master in blocks:
        macros.append((name, x, y, width, height))
    elif name.startswith("spare_"):
        group = SPARE_GROUP.match(name)
        if not group:
            fail(f"spare cell {name} is not named by its group (spare_xN_yN_)")
        spare_boxes.setdefault(group.group(0), []).append((x, y, x + width, y + height))
        if name in used_spares:
            used_boxes.append((name, x, y, x + width, y + height))
    else:
        cells.append((name, master, x + width / 2, y + height / 2, width * height))

# Macros by group
# A generate loop puts the index before the instance name (g_accumulate[1].u_acc_ram),
# so the index is moved behind the name before matching.
macro_boxes = {}
for name, x, y, width, height in macros:
    plain = re.sub(r"\[(\d+)\][./](u_\w+)", r".\2_\1", name)
    for short, instance, count in MACROS:
        match = re.search(rf"(?:^|[./]){instance}(?:_(\d+))?(?:[./]|$)", plain)
        if match:
            if count > 1 and match.group(1) is None:
                fail(f"macro {name} has no index")
            label = short if count == 1 else f"{short} {match.group(1)}"
            macro_boxes.setdefault(short, []).append((label, x, y, width, height))
            break
    else:
        fail(f"macro {name} belongs to no macro group")
for short, instance, count in MACROS:
    found = len(macro_boxes.get(short, []))
    if found != count:
        fail(f"{found} macros match {instance}, {count} expected")

found_used = set(name for name, *_ in used_boxes)
if found_used != used_spares:
    fail(f"used spares not in {args.def_path}: {' '.join(sorted(used_spares - found_used))}")

# Cells by unit
group_names = [name for name, _, _ in UNITS] + [NO_UNIT[0], PHYSICAL[0]]
group_colours = dict((name, colour) for name, _, colour in UNITS)
group_colours[NO_UNIT[0]] = NO_UNIT[1]
group_colours[PHYSICAL[0]] = PHYSICAL[1]
unit_group = dict((instance, label) for label, instances, _ in UNITS for instance in instances)
cell_group = []
unit_count = dict.fromkeys(unit_group, 0)
for name, master, _, _, _ in cells:
    unit = re.match(r"u_\w+", name)
    if unit:
        if unit.group(0) not in unit_group:
            fail(f"unit {unit.group(0)} ({name}) has no colour")
        group = unit_group[unit.group(0)]
        unit_count[unit.group(0)] += 1
    elif PHYSICAL_MASTERS.match(master):
        group = PHYSICAL[0]
    else:
        group = NO_UNIT[0]
    cell_group.append(group_names.index(group))
for instance, count in unit_count.items():
    if count == 0:
        fail(f"no cell of {instance} in {args.def_path}")

# Signal pins by edge
pins = []
for words in statements(sections["PINS"]):
    if not words or words[0] != "-" or "SPECIAL" in words:
        continue
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        continue
    name = words[1].replace("\\", "")
    status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
    if status is None:
        fail(f"pin {name} is not placed")
    x = float(words[status + 2]) / units
    y = float(words[status + 3]) / units
    group = next((label for label, pattern, _ in PINS if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
    pins.append((name, group, x, y))
if not pins:
    fail(f"{args.def_path} has no signal pins")

# Picture scale, with the die on whole pixels
margin_pixels = 12
pixel = die_width / (args.width - 2 * margin_pixels)
text_size = 5.5
# Average advance of the view's sans font, for the legend layout
char_width = 0.9 * text_size
tick = 4.5
row_pitch = 9.0

# Legend rows
legend = [(name, name) for name in group_names]
legend.append((NO_UNIT[0], "scan pins, north edge"))
legend.append(("macro", "macro: ref u_ref_ram, obs u_obs_ram, tap u_tap_ram, acc u_acc_ram, secant u_secant_ram"))
spare_count = sum(len(boxes) for boxes in spare_boxes.values())
if spare_boxes:
    legend.insert(len(group_names), (SPARE[0], f"spare cells ({len(spare_boxes)} groups, {spare_count} cells)"))
if used_boxes:
    legend.insert(len(group_names) + 1, (USED[0], f"spare cells used by the ECO ({len(used_boxes)})"))
swatch = 4.5
entries = []
x = die[0]
row = 0
for layer_name, label in legend:
    width = swatch + 2.0 + len(label) * char_width
    if x > die[0] and x + width > die[2]:
        x = die[0]
        row += 1
    entries.append((layer_name, label, x, row))
    x += width + 9.0
# The font's underscore hangs 0.85 of the size below the centre line
label_y = {"north": die[3] + tick + 1.0 + 0.9 * text_size, "south": die[1] - tick - 1.0 - 0.6 * text_size}
legend_top = label_y["south"] - 0.9 * text_size - 4.0
scale_y = legend_top - (row + 1) * row_pitch

top_pixels = math.ceil((label_y["north"] - die[3] + 0.75 * text_size + 1.0) / pixel)
bottom_pixels = math.ceil((die[1] - scale_y + 5.0) / pixel)
height_pixels = top_pixels + math.ceil(die_height / pixel) + bottom_pixels
canvas = db.DBox(die[0] - margin_pixels * pixel, die[1] - bottom_pixels * pixel,
                 die[0] + (args.width - margin_pixels) * pixel, die[1] + (height_pixels - bottom_pixels) * pixel)

# Dominant group per pixel
# Each pixel takes the group with the most cell area in it and around it. Taps and fillers
# show only where no logic cell is near, so the filler at 50% utilization does not wash out
# the colours.
columns = math.ceil(die_width / pixel)
rows = math.ceil(die_height / pixel)
logic_groups = len(group_names) - 1
area = np.zeros((logic_groups + 1, rows, columns))
centres = np.array([(cell[2], cell[3], cell[4]) for cell in cells])
column_index = np.clip(((centres[:, 0] - die[0]) / pixel).astype(int), 0, columns - 1)
row_index = np.clip(((centres[:, 1] - die[1]) / pixel).astype(int), 0, rows - 1)
np.add.at(area, (np.array(cell_group), row_index, column_index), centres[:, 2])
logic = area[:logic_groups]
padded = np.pad(logic, ((0, 0), (1, 1), (1, 1)))
nearby = sum(padded[:, 1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
dominant = np.argmax(nearby + 8 * logic, axis=0)
dominant[logic.sum(axis=0) == 0] = logic_groups

# Layers, drawn in this order
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_order = [PHYSICAL[0]] + group_names[:logic_groups] + [SPARE[0], USED[0], "macro", "outline", "ink"]
layers = dict((name, layout.layer(index + 1, 0)) for index, name in enumerate(layer_order))
colours = dict(group_colours)
colours[SPARE[0]] = SPARE[1]
colours[USED[0]] = USED[1]
colours["macro"] = MACRO_FILL
colours["outline"] = INK
colours["ink"] = INK


def text(string, x, y, align=db.HAlign.HAlignLeft, rotate=False):
    transformation = db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y))
    label = db.DText(string, transformation, text_size, 2)
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["ink"]).insert(label)


# Cells
top.shapes(layers[PHYSICAL[0]]).insert(db.DBox(*die))
top.shapes(layers["outline"]).insert(db.DBox(*die))
for group in range(logic_groups):
    region = db.Region()
    for row in range(rows):
        line = np.concatenate(([0], (dominant[row] == group).astype(int), [0]))
        edges = np.flatnonzero(np.diff(line))
        y = die[1] + row * pixel
        for start, end in zip(edges[0::2], edges[1::2]):
            region.insert(db.DBox(die[0] + start * pixel, y, die[0] + end * pixel, y + pixel).to_itype(layout.dbu))
    region.merge()
    top.shapes(layers[group_names[group]]).insert(region)

# Spare groups
# A group is a few microns wide, so its cells are drawn as one box grown by two pixels on
# every side, to stay visible at the README's width.
for boxes in spare_boxes.values():
    group_box = db.DBox(min(box[0] for box in boxes), min(box[1] for box in boxes),
                        max(box[2] for box in boxes), max(box[3] for box in boxes)).enlarged(2 * pixel, 2 * pixel)
    top.shapes(layers[SPARE[0]]).insert(group_box)

# Used spares
# Each is drawn as a box of eight pixels around its cell, above its group.
for name, x0, y0, x1, y1 in used_boxes:
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    top.shapes(layers[USED[0]]).insert(db.DBox(centre_x - 4 * pixel, centre_y - 4 * pixel,
                                               centre_x + 4 * pixel, centre_y + 4 * pixel))

# Macros
for boxes in macro_boxes.values():
    for label, x, y, width, height in boxes:
        top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))
        text(label, x + width / 2, y + height / 2, db.HAlign.HAlignCenter, rotate=True)

# Pins as ticks outside the edge, each group labelled at its median
positions = {}
half = pixel / 2
for name, group, x, y in pins:
    unit = next((unit for label, _, unit in PINS if label == group), None)
    layer = layers[unit] if unit else layers["ink"]
    if y >= die[3] - 0.5:
        edge = "north"
        box = db.DBox(x - half, die[3], x + half, die[3] + tick)
    elif y <= die[1] + 0.5:
        edge = "south"
        box = db.DBox(x - half, die[1] - tick, x + half, die[1])
    elif x <= die[0] + 0.5:
        edge = "west"
        box = db.DBox(die[0] - tick, y - half, die[0], y + half)
    else:
        edge = "east"
        box = db.DBox(die[2], y - half, die[2] + tick, y + half)
    top.shapes(layer).insert(box)
    if group and group != "scan":
        positions.setdefault((group, edge), []).append(x)
for (group, edge), xs in positions.items():
    if edge in label_y:
        text(group, float(np.median(xs)), label_y[edge], db.HAlign.HAlignCenter)
for edge, y in label_y.items():
    text(edge, die[0], y)

# Legend
for layer_name, label, x, row in entries:
    y = legend_top - row * row_pitch
    box = db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2)
    top.shapes(layers[layer_name]).insert(box)
    top.shapes(layers["outline"]).insert(box)
    text(label, x + swatch + 2.0, y)

# Scale bar
bar = 50.0
top.shapes(layers["ink"]).insert(db.DBox(die[2] - bar, scale_y - 0.6, die[2], scale_y + 0.6))
for x in (die[2] - bar, die[2]):
    top.shapes(layers["ink"]).insert(db.DBox(x - 0.3, scale_y - 2.0, x + 0.3, scale_y + 2.0))
text(f"{bar:.0f} um", die[2] - bar - 3.0, scale_y, db.HAlign.HAlignRight)
text(f"die {die_width:.2f} x {die_height:.2f} um", die[0], scale_y)

# Picture
view = lay.LayoutView()
view.show_layout(layout, False)
for index, name in enumerate(layer_order):
    props = lay.LayerPropertiesNode()
    props.source = f"{index + 1}/0@1"
    props.dither_pattern = 1 if name == "outline" else 0
    props.fill_color = colours[name]
    props.frame_color = INK if name in ("macro", "outline", SPARE[0], USED[0]) else colours[name]
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.save_image_with_options(args.out, args.width, height_pixels, 0, 3, 0, canvas, False)
spare_note = f", {spare_count} spare cells in {len(spare_boxes)} groups" if spare_boxes else ""
if used_boxes:
    spare_note += f", {len(used_boxes)} of them used"
print(f"layout_picture: {len(cells)} cells{spare_note}, {len(macros)} macros, {len(pins)} pins, wrote {args.out}")
