"""Draws the final GDS as a PNG with KLayout, in the kit's layer colours."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--width", type=int, default=1200, help="pixels across")
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.max_hier()
view.zoom_fit()

# The supply straps on M8 and M9 would hide everything below them.
layout = view.cellview(0).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    if info is not None and info.layer in (80, 85, 90):
        layer.visible = False

box = view.box()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png, arguments.width, height)
print(f"wrote {arguments.png}, {arguments.width} x {height} pixels")
