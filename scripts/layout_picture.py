#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py  PNG of a database, cells coloured by unit
# ----------------------------------------------------------------------------
import argparse
import os
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--title", default="")
parser.add_argument("--clock", action="store_true", help="draw the clock tree above the flip-flops, driver to load")
args = parser.parse_args()

# Unit of an instance by its hierarchical name, first match wins. Synthesis
# keeps hierarchical names on flip-flops only, so gates stay grey.
UNITS = [
    ("lane 0", "u_solver.u_lane[0]", "#e6194b"),
    ("lane 1", "u_solver.u_lane[1]", "#f58231"),
    ("lane 2", "u_solver.u_lane[2]", "#ffe119"),
    ("lane 3", "u_solver.u_lane[3]", "#bfef45"),
    ("solver", "u_solver", "#3cb44b"),
    ("sequencer", "u_sequencer", "#42d4f4"),
    ("correlator", "u_correlator", "#4363d8"),
    ("noise", "u_noise", "#911eb4"),
    ("capture", "u_capture", "#f032e6"),
    ("tap update", "u_tap_update", "#a9a9a9"),
    ("register bridge", "u_reg_bridge", "#9a6324"),
]
OTHER = ("other", "", "#d0d0d0")
MACRO_COLOUR = "#404040"

# Dump instance boxes with OpenROAD
dump_tcl = """
read_db {odb}
set block [ord::get_db_block]
set out [open {txt} w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach blockage [$block getBlockages] {{
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach inst [$block getInsts] {{
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind cell
  if {{[$master isBlock]}} {{ set kind macro }}
  if {{[$master getType] ne "CORE" && ![$master isBlock]}} {{ set kind phys }}
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}}
if {{{clock}}} {{
  foreach net [$block getNets] {{
    if {{[$net getSigType] ne "CLOCK"}} {{ continue }}
    set driver [$net getFirstOutput]
    if {{$driver eq "NULL"}} {{ continue }}
    lassign [$driver getAvgXY] ok x0 y0
    if {{!$ok}} {{ continue }}
    foreach iterm [$net getITerms] {{
      if {{[$iterm isOutputSignal]}} {{ continue }}
      if {{[string match *DF* [[[$iterm getInst] getMaster] getName]]}} {{ continue }}
      lassign [$iterm getAvgXY] ok x1 y1
      if {{$ok}} {{ puts $out "clock $x0 $y0 $x1 $y1" }}
    }}
  }}
}}
close $out
"""
work = tempfile.mkdtemp(prefix="lto_picture_")
txt = os.path.join(work, "boxes.txt")
tcl = os.path.join(work, "dump.tcl")
with open(tcl, "w") as handle:
    handle.write(dump_tcl.format(odb=os.path.abspath(args.odb), txt=txt, clock=int(args.clock)))
subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", tcl], check=True, stdout=subprocess.DEVNULL)

# Draw one layer per unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lto")
layers = {}
for index, (name, _prefix, _colour) in enumerate(UNITS + [OTHER]):
    layers[name] = layout.layer(index + 1, 0)
macro_layer = layout.layer(50, 0)
outline_layer = layout.layer(51, 0)
notch_layer = layout.layer(52, 0)
clock_layer = layout.layer(53, 0)

scale = 1.0
with open(txt) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            scale = 1000.0 / float(fields[5])
            box = db.Box(*[int(int(v) * scale) for v in fields[1:5]])
            top.shapes(outline_layer).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.right, box.bottom), db.Point(box.right, box.top), db.Point(box.left, box.top), db.Point(box.left, box.bottom)], 600))
            continue
        if kind == "clock":
            x0, y0, x1, y1 = [int(int(v) * scale) for v in fields[1:5]]
            top.shapes(clock_layer).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], 150))
            continue
        box = db.Box(*[int(int(v) * scale) for v in fields[1:5]])
        if kind == "blockage":
            top.shapes(notch_layer).insert(box)
        elif kind == "macro":
            top.shapes(macro_layer).insert(box)
        elif kind == "cell":
            name = fields[5].replace("\\", "")
            unit = OTHER[0]
            for unit_name, prefix, _colour in UNITS:
                if name.startswith(prefix):
                    unit = unit_name
                    break
            top.shapes(layers[unit]).insert(box)

gds = os.path.join(work, "picture.gds")
layout.write(gds)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.clear_layers()
for index, (name, _prefix, colour) in enumerate(UNITS + [OTHER]):
    props = lay.LayerPropertiesNode()
    props.source = f"{index + 1}/0"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
for source, colour, pattern in (("50/0", MACRO_COLOUR, 0), ("52/0", "#808080", 5), ("51/0", "#000000", 0),
                                ("53/0", "#000000", 0)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, args.width, int(args.width * 0.64))

legend = ", ".join(f"{name} {colour}" for name, _prefix, colour in UNITS)
print(f"wrote {args.out} ({legend}; macros {MACRO_COLOUR}; notch hatched)")
