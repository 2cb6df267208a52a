#!/usr/bin/env python3
"""Layout render: draws a GDS as it is, with cells, macros, pads and routing, to a PNG.

Usage: layout_render.py GDS PNG [width]

The kit's layer properties give the colours; every layer is drawn, and the hierarchy is opened
down to the standard cells' shapes. Run with the Python that carries the klayout module.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_render.py GDS PNG [width]")
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        sys.exit(f"layout_render: {gds} is missing or empty")
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(properties):
        sys.exit(f"layout_render: the kit's layer properties {properties} are missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#202028")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, 0)
    view.load_layer_props(properties)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        sys.exit(f"layout_render: {gds} has no drawn top cell")
    # Fill patterns are hidden by the kit's properties for some layers: show every layer that holds shapes
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = True
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        sys.exit(f"layout_render: no picture written to {png}")
    print(f"layout_render: written {png} ({width} x {height}) from {gds}, top cell {top.name}")


if __name__ == "__main__":
    main()
