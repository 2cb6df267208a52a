#!/usr/bin/env python3
"""Writes the TopMetal2 test layouts for tests/topmetal2/run.sh (generated at run time, never committed).

Each layout holds two TopMetal2 lines (layer 134/0) side by side, as the core supply rings and straps stand. TM2.bR
asks 5.0 um beside a line wider than 5.0 um over a parallel run of more than 50 um:

- ring_4um.gds: two 10 um lines 4.0 um apart over 200 um, which the rule forbids;
- strap_4um.gds: a 10 um line and a 4 um line 4.0 um apart over 200 um, which it forbids;
- ring_5um.gds: two 10 um lines 5.0 um apart over 200 um, which it allows;
- short_4um.gds: two 10 um lines 4.0 um apart over 40 um, a run below 50 um, which it allows;
- narrow_2um.gds: two 5 um lines 2.0 um apart over 200 um, neither wider than 5.0 um, which it allows.

    make_cases.py OUT_DIR
"""

import os
import sys

import klayout.db as db

# name: (width of the first line, width of the second, space, run), in um
CASES = {
    "ring_4um": (10.0, 10.0, 4.0, 200.0),
    "strap_4um": (10.0, 4.0, 4.0, 200.0),
    "ring_5um": (10.0, 10.0, 5.0, 200.0),
    "short_4um": (10.0, 10.0, 4.0, 40.0),
    "narrow_2um": (5.0, 5.0, 2.0, 200.0),
}


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, (first, second, space, run) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("lipari_tm2_case")
        layer = layout.layer(134, 0)
        top.shapes(layer).insert(db.DBox(0.0, 0.0, run, first))
        top.shapes(layer).insert(db.DBox(0.0, first + space, run, first + space + second))
        layout.write(os.path.join(out, f"{name}.gds"))
        print(f"{name}.gds: TopMetal2 lines of {first} and {second} um, {space} um apart over {run} um")


if __name__ == "__main__":
    main()
