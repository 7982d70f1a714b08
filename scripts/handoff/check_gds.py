#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py  Reads the hand-off GDS back in KLayout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True, help="hand-off abstract, for the outline")
parser.add_argument("--top", default="lto")
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[],
                    help="macros that the kit ships without layout")
args = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print(f"check_gds: {text}")


# Outline from the abstract
with open(args.lef) as stream:
    lef = stream.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
obstruction = re.search(r"^\s*OBS\s*\n\s*LAYER\s+\S+\s*;\s*\n\s*RECT\s+(.*?);\s*\n\s*RECT\s+(.*?);", lef, re.M)
if not size or not obstruction:
    sys.exit(f"check_gds: no SIZE or obstruction in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))
notch_y = float(obstruction.group(1).split()[3])
notch_x = float(obstruction.group(2).split()[2])

layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"check_gds: top cells {tops}, expected {args.top}")
top = layout.top_cell()

box = top.dbbox()
if (box.left, box.bottom) != (0, 0) or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fault(f"extent {box}, die 0 0 {width} {height}")

# Nothing may lie inside the notch. The streamer's die boundary and its
# marker of the notch's placement blockage are the two boxes allowed there.
die = kdb.DBox(0, 0, width, height).to_itype(layout.dbu)
notch_box = kdb.DBox(notch_x, notch_y, width, height).to_itype(layout.dbu)
probe = kdb.DBox(notch_x + 0.005, notch_y + 0.005, width, height).to_itype(layout.dbu)
inside = 0
markers = []
for layer in layout.layer_indexes():
    shapes = top.begin_shapes_rec_overlapping(layer, probe)
    while not shapes.at_end():
        extent = shapes.shape().bbox().transformed(shapes.trans())
        if shapes.shape().is_box() and extent in (die, notch_box):
            markers.append(f"{layout.get_info(layer)} ({'die' if extent == die else 'notch'})")
        else:
            inside += 1
        shapes.next()
if inside:
    fault(f"{inside} shapes inside the notch from ({notch_x}, {notch_y})")

# Kit macros: placed, and with layout where the kit has it
instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + 1
macros = []
for name in args.macros:
    index = layout.cell_by_name(name)
    if index is None or name not in instances:
        fault(f"macro {name} is not placed")
        continue
    cell = layout.cell(index)
    empty = cell.bbox().empty()
    if empty and name not in args.empty:
        fault(f"macro {name} has no layout")
    if not empty and name in args.empty:
        fault(f"macro {name} has layout, though the kit ships none")
    macros.append(f"{name} x{instances[name]} {'empty' if empty else 'drawn'}")

# Every other cell must hold layout
blank = [cell.name for cell in layout.each_cell()
         if cell.bbox().empty() and cell.name not in args.macros]
if blank:
    fault(f"{len(blank)} cells without layout: {' '.join(sorted(blank)[:10])}")

layers = sorted({f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}"
                 for layer in layout.layer_indexes() if not top.bbox_per_layer(layer).empty()},
                key=lambda text: tuple(int(part) for part in text.split("/")))
print(f"check_gds: {os.path.basename(args.gds)} read by KLayout {kdb.__version__}, top {args.top} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells,"
      f" {sum(instances.values())} instances, {len(layers)} layers, notch empty but for {' '.join(markers)};"
      f" {', '.join(macros)}")
if faults:
    sys.exit(f"check_gds: {len(faults)} faults in {args.gds}")
