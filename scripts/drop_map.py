#!/usr/bin/env python3
"""Static drop map of one supply net from the voltage file of sign-off's IR check."""

import argparse
import csv
import math
import re
import sys
import tomllib

import numpy as np
import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_cell_sizes, statements

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Colour scale, low to high drop (viridis stops)
COLOUR_STOPS = [0x440154, 0x3B528B, 0x21918C, 0x5EC962, 0xFDE725]
LEVELS = 64
EMPTY = 0xD8D8D8
FEED = 0xFFFFFF
WORST = 0xFF0000
INK = 0x000000
LIGHT_INK = 0xFFFFFF

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="voltage file of one net (CSV)")
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--run", required=True, help="run named in the title")
parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
parser.add_argument("--out", required=True)
parser.add_argument("--supply", type=float, default=0.7, help="VDD in V")
parser.add_argument("--tile", type=float, default=2.0, help="tile edge in um")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="die in um, otherwise the DEF's or the data's extent")
parser.add_argument("--def", dest="def_path", help="layout for the macro outlines")
parser.add_argument("--lef", action="append", default=[], help="macro LEF, with --def")
parser.add_argument("--scale-mv", type=float, help="top of the colour scale, otherwise the worst drop")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()


def fail(message):
    print(f"drop_map: {message}", file=sys.stderr)
    sys.exit(1)


# Voltage file
names = []
points = []
try:
    with open(args.voltages, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            fail(f"{args.voltages} is empty")
        header = [column.strip() for column in header]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{args.voltages} has no column {', '.join(missing)} (header: {','.join(header)})")
        instance, terminal, _, x_column, y_column, voltage = [header.index(column) for column in COLUMNS]
        for row in reader:
            where = f"{args.voltages} line {reader.line_num}"
            if len(row) != len(header):
                fail(f"{where} has {len(row)} fields, {len(header)} expected: {','.join(row)}")
            try:
                point = (float(row[x_column]), float(row[y_column]), float(row[voltage]))
            except ValueError:
                fail(f"{where} is not read: {','.join(row)}")
            if not all(math.isfinite(value) for value in point):
                fail(f"{where} is not read: {','.join(row)}")
            if row[terminal].strip() != args.net:
                fail(f"{where} is a pin of {row[terminal].strip()}, not {args.net}")
            if not 0.0 <= point[2] <= args.supply:
                fail(f"{where} has {point[2]} V, outside 0 to {args.supply} V")
            names.append(row[instance])
            points.append(point)
except (OSError, UnicodeDecodeError, csv.Error) as error:
    fail(f"cannot read {args.voltages}: {error}")
if not points:
    fail(f"{args.voltages} has a header and no pins")
points = np.array(points)
drop = points[:, 2] if args.net == "VSS" else args.supply - points[:, 2]
drop_mv = 1000.0 * drop

# Feed points
try:
    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {args.config}: {error}")
feeds = config.get("power", {}).get("sources", {}).get(args.net)
if not feeds:
    fail(f"{args.config} has no feed points of {args.net} ([power] sources.{args.net})")
feed_layers = sorted(set(feed[0] for feed in feeds))

# Macros and die from the layout
macros = []
die = None
if args.def_path:
    if not args.lef:
        fail("--def needs the macro LEFs (--lef)")
    sizes, blocks = read_cell_sizes(args.lef)
    units = 1000.0
    lines = []
    section = False
    try:
        with open(args.def_path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
                elif words[0] == "COMPONENTS":
                    section = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    break
                elif section:
                    lines.append(line)
    except OSError as error:
        fail(f"cannot read {args.def_path}: {error}")
    if die is None or not lines:
        fail(f"{args.def_path} has no die area or no components")
    for words in statements(lines):
        if len(words) < 3 or words[0] != "-" or words[2] not in blocks:
            continue
        status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            fail(f"macro {words[1]} is not placed")
        width, height = sizes[words[2]]
        if words[status + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(words[status + 2]) / units
        y = float(words[status + 3]) / units
        plain = re.sub(r"\[(\d+)\][./](u_\w+)", r".\2_\1", words[1].replace("\\", ""))
        short = re.search(r"u_(\w+?)_ram(?:_(\d+))?\b", plain)
        label = " ".join(part for part in short.groups() if part) if short else plain
        macros.append((words[1].replace("\\", ""), label, x, y, width, height))
    if not macros:
        fail(f"no component of {args.def_path} is a macro of the LEFs given")
if args.die:
    die = tuple(args.die)
elif die is None:
    die = (float(points[:, 0].max()), float(points[:, 1].max()))
die_width, die_height = die
outside = np.flatnonzero((points[:, 0] < 0) | (points[:, 0] > die_width) | (points[:, 1] < 0) | (points[:, 1] > die_height))
if outside.size:
    first = outside[0]
    fail(f"{outside.size} of {len(points)} pins are outside the {die_width} x {die_height} um die, the first {names[first]} "
         f"at ({points[first, 0]}, {points[first, 1]})")

# Worst drop per tile
columns = math.ceil(die_width / args.tile)
rows = math.ceil(die_height / args.tile)
column_index = np.minimum((points[:, 0] / args.tile).astype(int), columns - 1)
row_index = np.minimum((points[:, 1] / args.tile).astype(int), rows - 1)
tiles = np.full((rows, columns), -np.inf)
np.maximum.at(tiles, (row_index, column_index), drop_mv)
worst = int(np.argmax(drop_mv))
worst_mv = float(drop_mv[worst])
worst_x, worst_y = points[worst, 0], points[worst, 1]

# Colour scale with a round top and five to ten ticks
top_mv = args.scale_mv if args.scale_mv else max(1.0, math.ceil(worst_mv))
tick_mv = next(step for step in (0.5, 1, 2, 5, 10, 20, 50, 100, 200) if top_mv / step <= 10)
with np.errstate(invalid="ignore"):
    level = np.clip(np.floor(tiles / top_mv * LEVELS), 0, LEVELS - 1)
level[np.isinf(tiles)] = -1


def level_colour(position):
    scaled = position * (len(COLOUR_STOPS) - 1)
    index = min(int(scaled), len(COLOUR_STOPS) - 2)
    fraction = scaled - index
    low, high = COLOUR_STOPS[index], COLOUR_STOPS[index + 1]
    channels = [round(((low >> shift) & 0xFF) * (1 - fraction) + ((high >> shift) & 0xFF) * fraction)
                for shift in (16, 8, 0)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Picture scale, with the die on whole pixels
margin_pixels = 16
pixel = die_width / (args.width - 2 * margin_pixels)
text_size = 13 * pixel
row_pitch = 22 * pixel
swatch = 12 * pixel
bar_height = 14 * pixel
char_width = 0.8 * text_size

title_y = die_height + 16 * pixel
summary_y = -16 * pixel
legend_y = summary_y - row_pitch
bar_top = legend_y - row_pitch + bar_height / 2
tick_label_y = bar_top - bar_height - 14 * pixel
top_pixels = math.ceil((title_y + 12 * pixel - die_height) / pixel)
bottom_pixels = math.ceil((10 * pixel - tick_label_y) / pixel)
height_pixels = top_pixels + math.ceil(die_height / pixel) + bottom_pixels
canvas = db.DBox(-margin_pixels * pixel, -bottom_pixels * pixel,
                 (args.width - margin_pixels) * pixel, (height_pixels - bottom_pixels) * pixel)

# Layers, drawn in this order
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop_map")
layer_order = ["empty"] + [f"level {index}" for index in range(LEVELS)] + ["macro", "feed", "worst", "outline", "ink", "light ink"]
layers = dict((name, layout.layer(index + 1, 0)) for index, name in enumerate(layer_order))
colours = dict((f"level {index}", level_colour((index + 0.5) / LEVELS)) for index in range(LEVELS))
colours.update(empty=EMPTY, macro=INK, feed=FEED, worst=WORST, outline=INK, ink=INK)
colours["light ink"] = LIGHT_INK
hollow = ("macro", "outline")


def text(string, x, y, align=db.HAlign.HAlignLeft, rotate=False, layer="ink"):
    transformation = db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y))
    label = db.DText(string, transformation, text_size, 2)
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(label)


def circle(x, y, radius):
    return [db.DPoint(x + radius * math.cos(step * math.pi / 24), y + radius * math.sin(step * math.pi / 24))
            for step in range(48)]


def ring(x, y, radius, thickness):
    polygon = db.DPolygon(circle(x, y, radius))
    polygon.insert_hole(circle(x, y, radius - thickness))
    return polygon


# Tiles
top.shapes(layers["empty"]).insert(db.DBox(0, 0, die_width, die_height))
top.shapes(layers["outline"]).insert(db.DBox(0, 0, die_width, die_height))
for index in range(LEVELS):
    region = db.Region()
    for row in range(rows):
        line = np.concatenate(([0], (level[row] == index).astype(int), [0]))
        edges = np.flatnonzero(np.diff(line))
        y = row * args.tile
        for start, end in zip(edges[0::2], edges[1::2]):
            box = db.DBox(start * args.tile, y, min(end * args.tile, die_width), min(y + args.tile, die_height))
            region.insert(box.to_itype(layout.dbu))
    region.merge()
    top.shapes(layers[f"level {index}"]).insert(region)

# Macros, each filled at the drop of its own supply pin
macro_drop = dict.fromkeys(macro[0] for macro in macros)
for index, name in enumerate(names):
    name = name.replace("\\", "")
    if name in macro_drop:
        macro_drop[name] = max(macro_drop[name] or 0.0, drop_mv[index])
for name, label, x, y, width, height in macros:
    box = db.DBox(x, y, x + width, y + height)
    ink = "ink"
    macro_mv = macro_drop[name]
    if macro_mv is not None:
        macro_level = min(int(macro_mv / top_mv * LEVELS), LEVELS - 1)
        top.shapes(layers[f"level {macro_level}"]).insert(box)
        if macro_level < 0.6 * LEVELS:
            ink = "light ink"
    else:
        print(f"drop_map: macro {name} has no supply pin in {args.voltages}")
    top.shapes(layers["macro"]).insert(box)
    text(label, x + width / 2, y + height / 2, db.HAlign.HAlignCenter, rotate=height > width, layer=ink)

# Feed points
feed_half = 5 * pixel
for _, x, y in feeds:
    top.shapes(layers["feed"]).insert(db.DBox(x - feed_half, y - feed_half, x + feed_half, y + feed_half))
    top.shapes(layers["outline"]).insert(db.DBox(x - feed_half, y - feed_half, x + feed_half, y + feed_half))

# Worst point
top.shapes(layers["worst"]).insert(ring(worst_x, worst_y, 12 * pixel, 3 * pixel))

# Title and summary
text(f"Static drop on {args.net}, {args.run}", 0, title_y)
text(f"die {die_width:.2f} x {die_height:.2f} um, {args.tile:g} um tiles, each at the worst drop of its "
     f"{len(points)} supply pins", die_width, title_y, db.HAlign.HAlignRight)
text(f"worst {worst_mv:.1f} mV ({100 * worst_mv / (1000 * args.supply):.2f}% of {args.supply:g} V) "
     f"at {names[worst]} ({worst_x:.1f}, {worst_y:.1f}) um", 0, summary_y)

# Legend
x = 0.0
legend = [("feed", f"{args.net} feed point ({', '.join(feed_layers)})"), ("empty", "no supply pin in the tile")]
if macros:
    legend.append((f"level {LEVELS // 2}", "macro, at the drop of its supply pin"))
for layer_name, label in legend:
    box = db.DBox(x, legend_y - swatch / 2, x + swatch, legend_y + swatch / 2)
    top.shapes(layers[layer_name]).insert(box)
    top.shapes(layers["outline"]).insert(box)
    text(label, x + swatch + 5 * pixel, legend_y)
    x += swatch + 5 * pixel + len(label) * char_width + 20 * pixel
top.shapes(layers["worst"]).insert(ring(x + swatch / 2, legend_y, swatch / 2 + pixel, 3 * pixel))
text(f"worst drop, {worst_mv:.1f} mV", x + swatch + 5 * pixel, legend_y)

# Colour bar
bar_left = 0.0
bar_width = die_width / 2
text("drop (mV)", bar_left, bar_top - bar_height / 2)
bar_left += 12 * char_width
bar_width -= 12 * char_width
for index in range(LEVELS):
    left = bar_left + index * bar_width / LEVELS
    top.shapes(layers[f"level {index}"]).insert(db.DBox(left, bar_top - bar_height, left + bar_width / LEVELS, bar_top))
top.shapes(layers["outline"]).insert(db.DBox(bar_left, bar_top - bar_height, bar_left + bar_width, bar_top))
for tick in range(int(top_mv / tick_mv + 1e-9) + 1):
    x = bar_left + bar_width * tick * tick_mv / top_mv
    top.shapes(layers["ink"]).insert(db.DBox(x - pixel / 2, bar_top - bar_height - 4 * pixel, x + pixel / 2, bar_top - bar_height))
    text(f"{tick * tick_mv:g}", x, tick_label_y, db.HAlign.HAlignCenter)
if worst_mv > top_mv:
    above = np.count_nonzero(tiles > top_mv)
    text(f"the scale stops at {top_mv:g} mV, {above} tile{'' if above == 1 else 's'} above it",
         bar_left + bar_width + 20 * pixel, bar_top - bar_height / 2)

# Picture
view = lay.LayoutView()
view.show_layout(layout, False)
for index, name in enumerate(layer_order):
    props = lay.LayerPropertiesNode()
    props.source = f"{index + 1}/0@1"
    props.dither_pattern = 1 if name in hollow else 0
    props.fill_color = colours[name]
    props.frame_color = colours[name] if name.startswith("level") or name in ("empty", "worst", "light ink") else INK
    props.width = 2 if name == "macro" else 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.save_image_with_options(args.out, args.width, height_pixels, 0, 3, 0, canvas, False)
print(f"drop_map: {args.net} worst {worst_mv:.1f} mV at {names[worst]} ({worst_x:.1f}, {worst_y:.1f}) um, "
      f"{len(points)} pins, wrote {args.out}")
