#!/usr/bin/env python3
"""TopMetal2 of a power grid stage, streamed to GDS for scripts/topmetal2_wide_space.py.

Reads the DEF that scripts/write_def.tcl writes from a stage's database, with the cells' LEF abstracts, and writes a
GDS that holds the TopMetal2 shapes (layer 134/0) of the top and of each cell's abstract: the rings, straps, pad
fingers and vias' TopMetal2, and the pins and obstructions that the LEFs give the pads and macros. The pads' own
TopMetal2 is only what their abstracts show, so this reading judges the grid early; the final GDS is judged whole
by make topmetal2. The script fails when the DEF is missing or when no TopMetal2 layer or shape is read.

    grid_gds.py DEF OUT_GDS LEF...
"""

import os
import sys

import klayout.db as db


def fail(message):
    print(f"grid_gds: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail("usage: grid_gds.py DEF OUT_GDS LEF...")
    def_file, out_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    for path in [def_file] + lef_files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_via_geometry = True
    layout = db.Layout()
    layout.read(def_file, options)

    target = layout.layer(134, 0)
    sources = [index for index in layout.layer_indexes()
               if layout.get_info(index).name == "TopMetal2" and index != target]
    if not sources:
        fail(f"no TopMetal2 layer in {def_file}")
    for index in sources:
        for cell in layout.each_cell():
            cell.shapes(target).insert(cell.shapes(index))
    shapes = sum(cell.shapes(target).size() for cell in layout.each_cell())
    if shapes == 0:
        fail(f"no TopMetal2 shape in {def_file}")
    save = db.SaveLayoutOptions()
    save.add_layer(target, db.LayerInfo(134, 0))
    layout.write(out_file, save)
    print(f"grid_gds: {shapes} TopMetal2 shapes written to {out_file}")


if __name__ == "__main__":
    main()
