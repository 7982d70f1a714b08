#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py  L-shaped outline sized from the synthesized netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

TARGET_UTIL   = 0.54
ASPECT        = 1.6          # bounding box width over height
NOTCH_W       = 0.40         # of the box width, northeast corner
NOTCH_H       = 0.45         # of the box height
SCAN_FLOP_UM2 = 0.3645       # SDFHx1, every flip-flop after the swap

DBU          = 1000
SITE_W       = 54            # dbu
ROW_H        = 270           # dbu
MARGIN_X     = 20 * SITE_W   # die edge to core
MARGIN_Y     = 4 * ROW_H
SOUTH_STRIP  = 40 * ROW_H    # core bottom to the matrix macro
MACRO_HALO   = 2160          # dbu, placement halo around every macro

M4_PITCH     = 48            # dbu, west and east pins
M5_PITCH     = 48            # dbu, south pins
MIN_PIN_GAP  = 4             # tracks between neighbouring pins, at least
GROUP_GAP    = 20            # tracks between pin groups on one edge

MATRIX_H     = 84000         # dbu, fakeram_256x128

FLOP = re.compile(r"^(DFF|SDF)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def read_netlist(path):
    masters = {}
    ports = {}
    cell = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
    port = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;")
    in_top = False
    for line in open(path):
        if line.startswith("module "):
            in_top = line.split()[1].split("(")[0] == "lto"
            continue
        if not in_top:
            continue
        match = port.match(line)
        if match:
            msb, lsb = match.group(2), match.group(3)
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[match.group(4)] = width
            continue
        match = cell.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters, ports


def l_area(core_w, core_h, notch_w, notch_h):
    return core_w * core_h - notch_w * notch_h


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--box", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="bounding box fixed at RTL freeze (um); the area no longer sizes it")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(args.platform, "lef", "fake*.lef"))
    sizes = read_lef_sizes(lefs)
    masters, ports = read_netlist(args.netlist)
    if not masters:
        sys.exit(f"floorplan: no cells read from {args.netlist}")

    # ------------------------------------------------------------------------
    # Area
    # ------------------------------------------------------------------------

    # The floorplan step removes the synthesis buffers (REMOVE_ABC_BUFFERS),
    # so the outline is sized without them.
    cell_area = macro_area = buffer_area = 0.0
    flops = cells = macros = buffers = 0
    for master, count in masters.items():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        if master.startswith("BUF"):
            buffer_area += count * sizes[master]
            buffers += count
        elif master.startswith("fake"):
            macro_area += count * sizes[master]
            macros += count
        elif FLOP.match(master):
            cell_area += count * SCAN_FLOP_UM2
            flops += count
            cells += count
        else:
            cell_area += count * sizes[master]
            cells += count
    if macros != 9:
        sys.exit(f"floorplan: {macros} macros in the netlist, 9 expected")
    need = (cell_area + macro_area) / TARGET_UTIL

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    # Solve the L area for the box height, then snap to sites and rows.
    mx, my = MARGIN_X / DBU, MARGIN_Y / DBU
    low, high = 10.0, 1000.0
    for _ in range(100):
        height = (low + high) / 2
        width = ASPECT * height
        area = l_area(width - 2 * mx, height - 2 * my,
                      NOTCH_W * width - mx, NOTCH_H * height - my)
        low, high = (height, high) if area < need else (low, height)
    height = high
    width = ASPECT * height
    if args.box:
        width, height = args.box

    sites = round((width * DBU - 2 * MARGIN_X) / SITE_W)
    rows = round((height * DBU - 2 * MARGIN_Y) / ROW_H)
    die_w = sites * SITE_W + 2 * MARGIN_X
    die_h = rows * ROW_H + 2 * MARGIN_Y
    notch_x = MARGIN_X + round((die_w * (1 - NOTCH_W) - MARGIN_X) / SITE_W) * SITE_W
    notch_y = MARGIN_Y + round((die_h * (1 - NOTCH_H) - MARGIN_Y) / ROW_H) * ROW_H
    core = (MARGIN_X, MARGIN_Y, die_w - MARGIN_X, die_h - MARGIN_Y)
    core_l = l_area((core[2] - core[0]) / DBU, (core[3] - core[1]) / DBU,
                    (core[2] - notch_x) / DBU, (core[3] - notch_y) / DBU)
    util = (cell_area + macro_area) / core_l

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    def bits(*names):
        total = 0
        for name in names:
            if name not in ports:
                sys.exit(f"floorplan: port {name} not in the netlist")
            total += ports[name]
        return total

    south_groups = [bits("tap_valid", "tap_data", "tap_ready"), bits("far_status"),
                    bits("dsp_clk", "dsp_rst_n"), bits("cap_valid", "cap_data", "cap_ready")]
    west_pins = bits("reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
                     "reg_irq", "reg_clk", "reg_rst_n")
    east_pins = bits("core_clk", "core_rst_n", "test_mode", "scan_en", "scan_clk",
                     "scan_in", "scan_out")
    south_pins = sum(south_groups)

    south_tracks = (core[2] - core[0]) // M5_PITCH - GROUP_GAP * (len(south_groups) - 1)
    south_pitch = min(south_tracks // south_pins, 16)
    matrix_top = core[1] + SOUTH_STRIP + MATRIX_H + MACRO_HALO
    west_tracks = (core[3] - matrix_top) // M4_PITCH
    west_pitch = west_tracks // west_pins
    east_tracks = (notch_y - core[1]) // M4_PITCH
    east_pitch = min(east_tracks // east_pins, 40)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    um = lambda value: value / DBU
    print("Outline derivation")
    print(f"  cells kept          {cells:9d}    flip-flops {flops} counted as SDFHx1")
    print(f"  cell area           {cell_area:9.1f} um2")
    print(f"  buffers left out    {buffers:9d}    {buffer_area:.1f} um2, removed at the floorplan")
    print(f"  macro area          {macro_area:9.1f} um2  ({macros} macros)")
    print(f"  L core needed       {need:9.1f} um2  at {TARGET_UTIL:.0%}")
    print(f"  box                 {um(die_w):7.3f} x {um(die_h):7.3f} um  "
          f"(W/H {die_w / die_h:.3f}, solved {width:.2f} x {height:.2f})")
    print(f"  notch               {um(die_w - notch_x):7.3f} x {um(die_h - notch_y):7.3f} um  "
          f"from ({um(notch_x):.3f}, {um(notch_y):.3f})")
    print(f"  core                {um(core[0]):.3f} {um(core[1]):.3f} {um(core[2]):.3f} "
          f"{um(core[3]):.3f}  ({sites} sites x {rows} rows)")
    print(f"  L core area         {core_l:9.1f} um2")
    print(f"  utilization         {util:9.2%}  after the scan swap, estimated")
    print(f"  south pins          {south_pins:9d}    {south_tracks} M5 tracks, pitch "
          f"{south_pitch} tracks ({um(south_pitch * M5_PITCH):.3f} um)")
    print(f"  west pins           {west_pins:9d}    {west_tracks} M4 tracks above the matrix, "
          f"pitch {west_pitch} tracks ({um(west_pitch * M4_PITCH):.3f} um)")
    print(f"  east pins           {east_pins:9d}    {east_tracks} M4 tracks below the notch, "
          f"pitch {east_pitch} tracks ({um(east_pitch * M4_PITCH):.3f} um)")
    for edge, pitch in (("south", south_pitch), ("west", west_pitch), ("east", east_pitch)):
        if pitch < MIN_PIN_GAP:
            sys.exit(f"floorplan: {edge} pins do not fit at {MIN_PIN_GAP} tracks")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline.tcl"), "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py, values in microns\n")
        rows_out = [
            ("lto_die", f"0 0 {um(die_w)} {um(die_h)}"),
            ("lto_core", " ".join(f"{um(v)}" for v in core)),
            ("lto_notch", f"{um(notch_x)} {um(notch_y)} {um(die_w)} {um(die_h)}"),
            ("lto_target_util", f"{TARGET_UTIL}"),
            ("lto_south_strip", f"{um(SOUTH_STRIP)}"),
            ("lto_macro_halo", f"{um(MACRO_HALO)}"),
            ("lto_pitch_south", f"{um(south_pitch * M5_PITCH)}"),
            ("lto_pitch_west", f"{um(west_pitch * M4_PITCH)}"),
            ("lto_pitch_east", f"{um(east_pitch * M4_PITCH)}"),
            ("lto_group_gap", f"{um(GROUP_GAP * M5_PITCH)}"),
        ]
        for name, value in rows_out:
            tcl.write(f"set ::{name:<16} {{{value}}}\n")
    with open(os.path.join(args.out, "outline.mk"), "w") as make:
        make.write("# Generated by flow/floorplan.py\n")
        make.write(f"export DIE_AREA  = 0 0 {um(die_w)} {um(die_h)}\n")
        make.write(f"export CORE_AREA = {' '.join(f'{um(v)}' for v in core)}\n")


if __name__ == "__main__":
    main()
