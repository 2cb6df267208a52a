#!/usr/bin/env python3
# Keep-out check on the final GDS

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Layers allowed inside the keep-out: the grid's straps and the vias between them
TOP_METALS = {(126, 0): "TopMetal1", (134, 0): "TopMetal2", (133, 0): "TopVia2"}
BOUNDARY = 4


def keepout_box(def_file, dbu):
    text = def_file.read_text()
    body = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not body:
        sys.exit("FAIL the DEF has no blockages")
    layers = {}
    for layer, *corners in re.findall(r"- LAYER (\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body[1]):
        layers.setdefault(tuple(corners), set()).add(layer)
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1]) * dbu
    boxes = [db.Box(*(round(int(value) / scale) for value in corners)) for corners, names in layers.items()
             if {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"} <= names]
    if len(boxes) != 1:
        sys.exit(f"FAIL expected one keep-out blocked on Metal1 to Metal5 in the DEF, found {len(boxes)}")
    return boxes[0]


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape inside the keep-out but the top-metal straps.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, for the keep-out")
    parser.add_argument("--top", default="lipari_demod")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(str(arguments.gds))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL no cell {arguments.top} in {arguments.gds}")
    box = keepout_box(arguments.def_file, layout.dbu)
    print(f"check_keepout_gds: keep-out {box.to_dtype(layout.dbu)}", flush=True)

    # Count the shapes of every layer that reach inside the keep-out
    inside = db.Region(box)
    straps = 0
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, box)) & inside
        if shapes.is_empty():
            continue
        area = shapes.area() * layout.dbu ** 2
        if info.datatype == BOUNDARY and shapes.area() == inside.area() and top.bbox_per_layer(index) == top.bbox():
            print(f"  layer {info.layer}/{info.datatype:<4d} boundary of the whole die (a marker, not a mask)")
            continue
        if (info.layer, info.datatype) in TOP_METALS:
            straps += 1
            print(f"  {TOP_METALS[(info.layer, info.datatype)]:10s} {area:12.1f} um2 (allowed)")
        else:
            found.append((info.layer, info.datatype, shapes.count(), area))
            print(f"  layer {info.layer}/{info.datatype:<4d} {shapes.count():8d} shapes {area:12.1f} um2 inside")
    if found:
        print(f"FAIL {len(found)} layers other than the top-metal straps inside the keep-out")
        return 1
    if straps == 0:
        print("FAIL no top-metal strap inside the keep-out, so the keep-out read is suspect")
        return 1
    print("PASS only the top-metal straps inside the keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
