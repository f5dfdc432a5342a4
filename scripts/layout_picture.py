#!/usr/bin/env python3
"""Picture of the routed GDS: M3 and M4 signal wires, so macros and congestion show."""
import argparse
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# GDS layer numbers of the kit's M3 and M4
colours = {30: 0x3060FF, 40: 0x30C030}

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in colours
    if props.visible:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(args.png, args.width, int(args.width * 0.31))
print(f"layout_picture: wrote {args.png}")
