#!/usr/bin/env python3
# GDS stream, seal ring and fill

import argparse
import math
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

FLOW_DIR = Path(__file__).resolve().parent
PLATFORM = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = Path(os.environ["PDK_ROOT"], "ihp-sg13g2")
SRAM_KIT = KIT / "libs.ref" / "sg13g2_sram"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

LEFS = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef",
        PLATFORM / "lef" / "sg13g2_io.lef", PLATFORM / "lef" / "bondpad_70x70.lef",
        *(SRAM_KIT / "lef" / f"{name}.lef" for name in MACROS)]
STDCELL_GDS = PLATFORM / "gds" / "sg13g2_stdcell.gds"
BOND_PAD_GDS = PLATFORM / "gds" / "bondpad_70x70.gds"
BLOCK_GDS = [PLATFORM / "gds" / "sg13g2_io.gds", BOND_PAD_GDS,
             *(SRAM_KIT / "gds" / f"{name}.gds" for name in MACROS)]

# GDS layers
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_NAMES = {1: "Activ", 5: "GatPoly", **{number: metal for metal, number in METALS.items()}}
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
CUTS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
DRAWING, PIN, FILLER, NO_FILL = 0, 2, 22, 23

# Fill patterns, in um from the lower left of each pitch
# The GatPoly strips cross the Activ square with 0.25 um to spare at each end, as in the kit's own fill.
FRONT_END = {"name": "fill_activ_gatpoly", "pitch": (4.6, 4.8),
             "shapes": {(1, FILLER): [(0.7, 0.5, 3.9, 4.3)],
                        (5, FILLER): [(0.45, 0.9, 4.15, 1.95), (0.45, 2.85, 4.15, 3.9)]}}


def metal_patterns(name, number):
    # The later patterns shift their origin to reach into the gaps between routed wires, bars along the routing direction first.
    # Metal2 takes a larger square, because its routing leaves the 800 um windows that overlap the empty keep-out near the
    # kit's 25% minimum.
    bar, pitch = ((0, 0, 4.0, 1.0), (4.45, 1.45)) if name in HORIZONTAL else ((0, 0, 1.0, 4.0), (1.45, 4.45))
    square = (0.3, 0.3, 3.9, 3.9) if name == "Metal2" else (0.6, 0.6, 3.6, 3.6)
    return [{"name": f"fill_{name.lower()}", "pitch": (4.2, 4.2), "shapes": {(number, FILLER): [square]}},
            {"name": f"fill_{name.lower()}_bar", "pitch": pitch, "shapes": {(number, FILLER): [bar]}, "shifted": True},
            {"name": f"fill_{name.lower()}_small", "pitch": (1.45, 1.45), "shapes": {(number, FILLER): [(0, 0, 1.0, 1.0)]},
             "shifted": True}]


def top_metal_patterns(name, number):
    return [{"name": f"fill_{name.lower()}", "pitch": (9.2, 9.2), "shapes": {(number, FILLER): [(0, 0, 6.0, 6.0)]}}]


# Fill groups: what each keeps clear of, in um
# Front-end fill stays clear of every cell, so that no cell gets a device layer from the top.
GROUPS = [{"name": "Activ and GatPoly", "patterns": [FRONT_END], "cells": "all", "drawn": [(1, 0), (5, 0), (6, 0), (31, 0)],
           "clearance": 1.5, "trans": 1.1, "inset": 5.0, "nofill": [(1, NO_FILL), (5, NO_FILL)], "density": ["Activ", "GatPoly"]}]
for metal, number in METALS.items():
    top_metal = metal.startswith("Top")
    GROUPS.append({"name": metal, "patterns": (top_metal_patterns if top_metal else metal_patterns)(metal, number),
                   "cells": "drawn", "drawn": [(number, DRAWING), (number, PIN)],
                   "clearance": 3.2 if top_metal else 0.45, "trans": 4.9 if top_metal else 1.0, "inset": 4.0 if top_metal else 3.0,
                   "nofill": [(number, NO_FILL), NO_METAL_FILL], "density": [metal]})

# The kit's density limits: global minimum and maximum, then over any 800 um window
DENSITY = {"Activ": ([(1, DRAWING), (1, FILLER)], 0.35, 0.55, 0.25, 0.65),
           "GatPoly": ([(5, DRAWING), (5, FILLER)], 0.15, None, None, None)}
for metal, number in METALS.items():
    if metal.startswith("Top"):
        DENSITY[metal] = ([(number, DRAWING), (number, FILLER)], 0.25, 0.70, None, None)
    else:
        DENSITY[metal] = ([(number, DRAWING), (number, FILLER)], 0.35, 0.60, 0.25, 0.75)
WINDOW_UM, WINDOW_STEP_UM = 800.0, 400.0

START = time.time()


def say(message):
    print(f"GDS [{time.time() - START:6.1f} s] {message}", flush=True)


def stop(message):
    print(f"GDS ERROR: {message}", flush=True)
    sys.exit(1)


def read_settings():
    text = (FLOW_DIR / "settings.tcl").read_text()
    return {name: value for name, value in re.findall(r"^set (\w+) (\S+)$", text, re.M)}


# Memory subcells that the platform lets stay empty
def allowed_empty():
    found = re.search(r"^export GDS_ALLOW_EMPTY\s*\??=\s*(\S+)", (PLATFORM / "config.mk").read_text(), re.M)
    return re.compile(found[1]) if found else None


# Stream

def stream(def_file, top_name):
    for path in [def_file, *LEFS, STDCELL_GDS, *BLOCK_GDS]:
        if not path.is_file():
            stop(f"missing input {path}")

    # Read the DEF with every LEF named by its full path, and leave each cell empty for its GDS
    # LEF paths in the .lyt count from the DEF's folder, and a LEF that is not found only costs the vias a warning.
    tech = db.Technology()
    tech.load(str(PLATFORM / "sg13g2.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = str(PLATFORM / "sg13g2.map")
    lefdef.lef_files = [str(path) for path in LEFS]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(str(def_file), options)
    if not layout.has_cell(top_name):
        stop(f"{def_file} has no design {top_name}")
    top = layout.cell(top_name)
    masters = {layout.cell(index).name for index in top.each_child_cell()
               if not layout.cell(index).name.startswith("VIA_")}
    say(f"read {def_file.name}: {top.child_instances()} instances of {len(masters)} masters")

    # Merge the cells' layouts
    # The two memories share their subcells, so a cell that is already there is kept.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    blocks, bond_pads = set(), set()
    for path in [STDCELL_GDS, *BLOCK_GDS]:
        waiting = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
        layout.read(str(path), merge)
        filled = {name for name in waiting if not layout.cell(name).is_ghost_cell()}
        if path != STDCELL_GDS:
            blocks |= filled & masters
        if path == BOND_PAD_GDS:
            bond_pads = filled & masters
        say(f"merged {path.name}: {len(filled & masters)} masters")

    # Drop the libraries' unused cells
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Stop on cells without layout
    allowed = allowed_empty()
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and not (allowed and allowed.match(layout.cell(index).name))]
    if empty:
        stop(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
    say(f"all {len(masters)} masters have layout, {len(blocks)} of them pads and memories")
    check_vias(def_file, layout, top)
    return layout, top, blocks, bond_pads


# Stop unless the top cell places every via of the DEF's routing
def check_vias(def_file, layout, top):
    text = def_file.read_text()
    wanted = {}
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not body:
            continue
        for name, columns, rows in re.findall(r"\)\s+([^\s();+*-][^\s();]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", body[1]):
            if name not in ("NEW", "MASK", "RECT", "VIRTUAL"):
                wanted[name] = wanted.get(name, 0) + (int(columns) * int(rows) if columns else 1)
    placed = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            name = instance.cell.name[4:]
            placed[name] = placed.get(name, 0) + instance.size()
    missing = [f"{name} ({placed.get(name, 0)} of {count})" for name, count in wanted.items() if placed.get(name, 0) != count]
    if not wanted or missing:
        stop(f"vias are lost in the stream: {', '.join(missing[:10]) or 'the DEF routes with no via'}")
    for name in wanted:
        cell = layout.cell(f"VIA_{name}")
        cuts = [layout.find_layer(number, DRAWING) for number in CUTS.values()]
        if not any(index is not None and not cell.bbox(index).empty() for index in cuts):
            stop(f"via {name} has no cut")
    say(f"vias: {sum(wanted.values())} placed, {len(wanted)} kinds, as in the DEF")


# Seal ring

def add_seal_ring(layout, top, blocks, scratch, seal_offset):
    die = top.dbbox()
    ring_file = scratch / "sealring.gds"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT / "libs.tech" / "klayout"))

    # Give the sides swapped, because the kit's script hands its width to the PCell's Y axis
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(KIT / "libs.tech" / "klayout" / "tech" / "scripts" / "sealring.py"),
               "-rd", f"width={die.height():.3f}", "-rd", f"height={die.width():.3f}", "-rd", f"output={ring_file}"]
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    if run.returncode or not ring_file.is_file():
        stop(f"sealring.py failed: {(run.stdout + run.stderr).strip()[-600:]}")
    ring = db.Layout()
    ring.read(str(ring_file))
    if not ring.has_cell("sealring") or layout.has_cell("sealring"):
        stop("sealring.py gave no cell sealring, or the design has one")
    source = ring.cell("sealring")
    if source.dbbox() != db.DBox(0, 0, die.width(), die.height()):
        stop(f"the seal ring spans {source.dbbox()}, not the die {die}")

    # Place the ring in the top cell
    cell = layout.create_cell("sealring")
    cell.copy_tree(source)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(top.bbox().p1)))

    # Check that it lies in the seal margin and clear of the pads
    seal = db.Region(cell.begin_shapes_rec(layout.layer(*EDGE_SEAL))).moved(top.bbox().p1).merged()
    inner = seal.holes()
    if inner.count() != 1:
        stop("the seal ring has no single inner edge")
    margin = db.Region(top.bbox()) - db.Region(top.bbox().enlarged(-um(layout, seal_offset), -um(layout, seal_offset)))
    drawn = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != 4:
            drawn.insert(cell.begin_shapes_rec(index))
    drawn.move(top.bbox().p1)
    outlines = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name in blocks])
    if not (drawn - margin).is_empty() or not (drawn & outlines).is_empty():
        stop(f"the seal ring reaches past the {seal_offset} um margin or into a pad")
    reach = max(inner.bbox().left - top.bbox().left, top.bbox().right - inner.bbox().right,
                inner.bbox().bottom - top.bbox().bottom, top.bbox().top - inner.bbox().top)
    say(f"seal ring: added, its inner edge {reach * layout.dbu:.1f} um and all of it within {seal_offset} um of the die edge")
    return inner


def um(layout, value):
    return int(round(value / layout.dbu))


# Keep-out: the squares blocked on every routing layer
def keepout_boxes(def_file, layout):
    text = def_file.read_text()
    body = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    layers = {}
    for layer, *corners in re.findall(r"- LAYER (\w+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body[1] if body else ""):
        layers.setdefault(tuple(corners), set()).add(layer)
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1]) * layout.dbu
    boxes = [db.Box(*(round(int(value) / scale) for value in corners)) for corners, names in layers.items()
             if {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"} <= names]
    if not boxes:
        stop("the DEF has no keep-out blocked on Metal1 to Metal5")
    return db.Region(boxes)


# Fill

# Shared with the worker processes, which see it through fork
class Job:
    layout = None
    top = None
    blocks = set()
    bond_pads = set()
    fill_cells = {}
    keep_clear = {}
    origin = None
    tasks = []


def pattern_cell(layout, pattern):
    cell = layout.create_cell(pattern["name"])
    for (number, purpose), boxes in pattern["shapes"].items():
        for box in boxes:
            cell.shapes(layout.layer(number, purpose)).insert(db.DBox(*box))
    return cell


# Shapes near a box, of the top cell alone or of all cells but those left out
def flat_shapes(layers, box, leave_out=None):
    layout, top = Job.layout, Job.top
    region = db.Region()
    for number, purpose in layers:
        index = layout.find_layer(number, purpose)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        if leave_out is None:
            shapes.max_depth = 0
        else:
            shapes.unselect_cells(leave_out)
        region.insert(shapes)
    return region


# Area each master keeps clear of a group's fill, in the master's coordinates
def keep_clear(group):
    layout = Job.layout
    clearance = um(layout, group["clearance"])
    drawn = [index for index in (layout.find_layer(*layer) for layer in group["drawn"]) if index is not None]
    clear = {}
    for index in Job.top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in Job.fill_cells or cell.name == "sealring":
            continue
        if group["cells"] == "all" and not cell.name.startswith("VIA_"):
            clear[index] = db.Region(cell.bbox().enlarged(clearance, clearance))
        elif cell.name in Job.blocks:
            # Bond pads keep every layer clear below them, other blocks only the layers they draw
            if cell.name in Job.bond_pads or any(not cell.bbox(layer).empty() for layer in drawn):
                clear[index] = db.Region(cell.bbox().enlarged(clearance, clearance))
        else:
            shapes = db.Region()
            for layer in drawn:
                shapes.insert(cell.begin_shapes_rec(layer))
            if not shapes.is_empty():
                clear[index] = shapes.sized(clearance)
    return clear


# Fill one band of one group, and return the instances as plain numbers
def fill_band(task):
    group, band, frame, keepout = Job.tasks[task]
    layout, top = Job.layout, Job.top
    clearance = um(layout, group["clearance"])
    reach = band.enlarged(clearance + um(layout, 10), clearance + um(layout, 10))

    # Keep clear of the cells, the top cell's wires and the keep-out
    blocked = flat_shapes(group["drawn"], reach)
    blocked.merged_semantics = False
    blocked = blocked.sized(clearance)
    clear = Job.keep_clear[group["name"]]
    for instance in top.each_overlapping_inst(reach):
        shapes = clear.get(instance.cell_index)
        if shapes is not None:
            for place in instance.cell_inst.each_cplx_trans():
                blocked.insert(shapes.transformed(place))
    for layer in group["nofill"]:
        blocked += flat_shapes([layer], reach, [])
    blocked += flat_shapes([TRANS], reach, []).sized(um(layout, group["trans"]))
    blocked += keepout

    # Fill each pattern in turn, each into what the fill before it left, one fill space apart
    # A shifted pattern runs once for each of four origins a half pitch apart. The band loses a quarter micron at top and
    # bottom, so that fill of two bands never meets.
    scratch = layout.create_cell("fill_scratch")
    edge, spacing = um(layout, 0.25), um(layout, 0.45)
    area = (frame & db.Region(band.enlarged(0, -edge))) - blocked
    for pattern in group["patterns"]:
        cell = Job.fill_cells[pattern["name"]]
        pitch_x, pitch_y = (um(layout, value) for value in pattern["pitch"])
        shifts = [(0, 0), (1, 0), (0, 1), (1, 1)] if pattern.get("shifted") else [(0, 0)]
        for shift_x, shift_y in shifts:
            step = layout.create_cell("fill_step")
            origin = Job.origin + db.Vector(shift_x * pitch_x // 2, shift_y * pitch_y // 2)
            step.fill_region(area, cell.cell_index(), cell.bbox(), db.Vector(pitch_x, 0), db.Vector(0, pitch_y), origin,
                             None, db.Vector(0, 0), None)
            placed = db.Region()
            for number, purpose in pattern["shapes"]:
                placed.insert(step.begin_shapes_rec(layout.layer(number, purpose)))
            area -= placed.sized(spacing)
            for instance in step.each_inst():
                scratch.insert(instance.cell_inst)
            layout.delete_cell(step.cell_index())
    arrays = []
    for instance in scratch.each_inst():
        array = instance.cell_inst
        arrays.append((array.cell_index, array.trans.disp.x, array.trans.disp.y,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    layout.delete_cell(scratch.cell_index())
    return arrays


# Bands across the frame with edges on the fill pitch
def bands(frame, unit, count):
    box, base = frame.bbox(), Job.top.bbox().bottom
    step = max(1, math.ceil((box.top - base) / count / unit)) * unit
    edges = list(range(base, box.top + step, step))
    return [db.Box(box.left, bottom, box.right, top) for bottom, top in zip(edges, edges[1:]) if top > box.bottom]


def lcm_dbu(layout, values):
    result = 1
    for value in values:
        result = math.lcm(result, um(layout, value))
    return result


# Fill the groups band by band in the workers, then place the result in the top cell
def fill(groups, frame_of, keepout_of, threads):
    layout, top = Job.layout, Job.top
    Job.tasks = []
    for group in groups:
        frame = frame_of(group)
        unit = lcm_dbu(layout, [pattern["pitch"][1] for pattern in group["patterns"] if not pattern.get("shifted")])
        Job.tasks += [(group, band, frame, keepout_of(group)) for band in bands(frame, unit, 2 * threads)]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = pool.map(fill_band, range(len(Job.tasks)), chunksize=1)
    counts = {}
    for placed in results:
        for index, x, y, ax, ay, bx, by, columns, rows in placed:
            trans = db.Trans(db.Vector(x, y))
            if columns * rows > 1:
                top.insert(db.CellInstArray(index, trans, db.Vector(ax, ay), db.Vector(bx, by), columns, rows))
            else:
                top.insert(db.CellInstArray(index, trans))
            counts[index] = counts.get(index, 0) + columns * rows
    return counts


# Fill shapes per layer
def fill_shapes(counts):
    layout = Job.layout
    shapes = {}
    for index, count in counts.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            number = cell.shapes(layer).size()
            if number:
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = shapes.get((info.layer, info.datatype), 0) + number * count
    return shapes


def describe(shapes):
    return ", ".join(f"{FILL_NAMES[number]}:filler {count}" for (number, _), count in sorted(shapes.items()))


# Density

# Window starts along one axis, stepped from the low edge plus one that ends on the high edge, and the grid between
def density_cuts(low, high, dbu):
    size, step = round(WINDOW_UM / dbu), round(WINDOW_STEP_UM / dbu)
    count = max(1, 1 + (high - low - size) // step)
    starts = [low + step * index for index in range(count)]
    if high > starts[-1] + size:
        starts.append(max(low, high - size))
    edges = sorted({low, high, *starts, *(min(high, start + size) for start in starts)})
    return starts, edges


# Covered area of one layer in each grid cell of one band
def density_band(task):
    name, y0, y1, xs = task
    layout = Job.layout
    leave_out = [layout.cell(block).cell_index() for block in Job.blocks]
    areas = []
    for x0, x1 in zip(xs, xs[1:]):
        box = db.Box(x0, y0, x1, y1)
        region = flat_shapes(DENSITY[name][0], box, leave_out) & db.Region(box)
        areas.append(region.area())
    return name, y0, areas


# Global share and 800 um windows of each layer
# Pads and memories are counted by their own merged area, spread evenly over their outlines.
def densities(threads):
    layout, top = Job.layout, Job.top
    die = top.bbox()
    x_starts, xs = density_cuts(die.left, die.right, layout.dbu)
    y_starts, ys = density_cuts(die.bottom, die.top, layout.dbu)
    tasks = [(name, y0, y1, xs) for name in DENSITY for y0, y1 in zip(ys, ys[1:])]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = pool.map(density_band, tasks, chunksize=1)
    grid = {(name, y0, x0): area for name, y0, areas in results for x0, area in zip(xs, areas)}

    # Add the pads and memories by their own merged area
    store = db.DeepShapeStore()
    own = {}
    for instance in top.each_inst():
        if instance.cell.name not in Job.blocks:
            continue
        outline = instance.bbox()
        for name, (layers, *_) in DENSITY.items():
            key = (instance.cell.name, name)
            if key not in own:
                shapes = db.Region()
                for layer in layers:
                    index = layout.find_layer(*layer)
                    if index is not None:
                        shapes += db.Region(instance.cell.begin_shapes_rec(index), store)
                own[key] = shapes.area() / instance.cell.bbox().area()
            for y0, y1 in zip(ys, ys[1:]):
                for x0, x1 in zip(xs, xs[1:]):
                    overlap = outline & db.Box(x0, y0, x1, y1)
                    if not overlap.empty():
                        grid[(name, y0, x0)] += own[key] * overlap.area()

    # Sum the grid into windows
    size = round(WINDOW_UM / layout.dbu)
    figures = {}
    for name in DENSITY:
        total = sum(grid[(name, y0, x0)] for y0 in ys[:-1] for x0 in xs[:-1])
        windows = []
        for wx in x_starts:
            for wy in y_starts:
                window = db.Box(wx, wy, min(die.right, wx + size), min(die.top, wy + size))
                covered = sum(grid[(name, y0, x0)] for y0 in ys[:-1] for x0 in xs[:-1]
                              if window.contains(db.Point(x0, y0)) and y0 < window.top and x0 < window.right)
                windows.append((covered / window.area(), window))
        figures[name] = (total / die.area(), windows)
    return figures


def report_densities(figures, title):
    say(f"density {title} (global, then the lowest and highest 800 um window; the kit's limits in brackets)")
    dbu = Job.layout.dbu
    for name, (share, windows) in figures.items():
        _, low, high, window_low, window_high = DENSITY[name]
        limits = f"[{100 * low:.0f}..{100 * high:.0f}%]" if high else f"[{100 * low:.0f}%..]"
        line = f"  {name:10s} {100 * share:5.1f}% {limits:10s}"
        outside = []
        if window_low is not None:
            line += (f" windows {100 * min(value for value, _ in windows):5.1f} to {100 * max(value for value, _ in windows):5.1f}%"
                     f" [{100 * window_low:.0f}..{100 * window_high:.0f}%]")
            outside = sorted((value, window) for value, window in windows if not window_low <= value <= window_high)
        if share < low or (high and share > high):
            line += "  global share outside the limits"
        print(line, flush=True)
        for value, window in outside[:3]:
            print(f"    window {window.to_dtype(dbu)} at {100 * value:.1f}%", flush=True)
        if len(outside) > 3:
            print(f"    and {len(outside) - 3} more windows outside the limits", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Stream the routed design to GDS with its cells, seal ring and fill.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--out", type=Path, required=True, help="GDS to write")
    parser.add_argument("--top", default="lipari_demod")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_CORES", 4)))
    arguments = parser.parse_args()
    settings = read_settings()

    layout, top, blocks, Job.bond_pads = stream(arguments.def_file, arguments.top)
    Job.layout, Job.top, Job.blocks = layout, top, blocks
    # Start the fill pitch half a micron inside the die, so that no fill box starts on a band edge
    Job.origin = top.bbox().p1 + db.Vector(um(layout, 0.5), um(layout, 0.5))

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=arguments.out.parent) as scratch:
        inner = add_seal_ring(layout, top, blocks, Path(scratch), float(settings["seal_offset"]))

    # Make the fill cells
    for group in GROUPS:
        for pattern in group["patterns"]:
            Job.fill_cells[pattern["name"]] = pattern_cell(layout, pattern)

    # Fill all but the keep-out
    for group in GROUPS:
        Job.keep_clear[group["name"]] = keep_clear(group)
    keepout = keepout_boxes(arguments.def_file, layout)
    for box in keepout.each():
        say(f"keep-out: {box.bbox().to_dtype(layout.dbu)} left unfilled")
    frames = {group["name"]: inner.sized(-um(layout, group["inset"])) for group in GROUPS}
    counts = fill(GROUPS, lambda group: frames[group["name"]], lambda group: keepout, arguments.threads)
    shapes = fill_shapes(counts)
    say("fill: " + describe(shapes))
    for group in GROUPS:
        for (number, purpose) in {layer for pattern in group["patterns"] for layer in pattern["shapes"]}:
            if not shapes.get((number, purpose)):
                stop(f"no {FILL_NAMES[number]}:filler placed")
    figures = densities(arguments.threads)
    report_densities(figures, "with the keep-out empty")

    # Write the layout, under its own name only once complete
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    partial = arguments.out.with_name(arguments.out.name + ".part")
    layout.write(str(partial), options)
    partial.replace(arguments.out)
    say(f"wrote {arguments.out} ({arguments.out.stat().st_size / 1e6:.0f} MB)")


if __name__ == "__main__":
    main()
