#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x_sim.py  Four-state reset simulation of the RTL or a netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tests", "scan", "reset_x_tb.sv")
ICG_MODEL = os.path.join(ROOT, "tb", "models", "icg_cell_model.sv")
ICG_NAME = "ICGx1_ASAP7_75t_L"
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

# A zero-delay clock tree reaches the flops in different delta cycles, so a
# flop behind a longer tree could take its neighbour's new value. Every flop
# and latch output of the kit models is delayed by 10 ps to prevent that.
CLOCK_TO_Q = "0.01"


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit(f"reset_x: FAIL ({command[0]} stopped, see {log})")


def elaborate_rtl(design, out, models):
    # Empty modules of the macros and the ICG
    stubs = os.path.join(out, "stubs.v")
    script = os.path.join(out, "stubs.ys")
    tops = " ".join(f"--top {macro['name']}" for macro in design["macros"])
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(models)} {tops} --top {ICG_NAME}\n")
        handle.write("blackbox *\n")
        handle.write(f"write_verilog -blackboxes -noattr {stubs}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "stubs.log"))

    # Slang treats a module as a blackbox only when it declares nothing but its ports.
    lines = [line for line in open(stubs) if not line.startswith("  wire ")]
    open(stubs, "w").writelines(lines)

    # Icarus 13 rejects a variable index into a packed multidimensional
    # array, which the RTL uses, so the RTL is elaborated by slang and written
    # back as plain Verilog. Only proc runs: no optimization that could fill
    # in an unknown value.
    rtl = [os.path.join(ROOT, name) for name in design["files"]]
    netlist = os.path.join(out, "lto_rtl.v")
    script = os.path.join(out, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(rtl)} {stubs} --top {design['top']} --empty-blackboxes\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write("proc\n")
        handle.write("bwmuxmap\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "elaborate.log"))
    return netlist


def cell_models(netlist, design, out):
    """Models of every cell type that the netlist instantiates."""
    kit_files = sorted(os.path.join(KIT, name) for name in os.listdir(KIT) if name.startswith("asap7sc7p5t_"))
    if len(kit_files) != 5:
        sys.exit(f"reset_x: FAIL (found {len(kit_files)} of 5 cell model files in {KIT})")
    kit = "".join(open(name).read() for name in kit_files)
    primitives = {}
    for match in re.finditer(r"^primitive (\w+).*?^endprimitive\n", kit, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module (\w+) .*?^endmodule\n", kit, re.M | re.S)}
    icg = open(ICG_MODEL).read()

    # The kit models cover the R flavor only. L and SL cells have the same
    # functions, so their models are renamed copies.
    macros = {macro["name"] for macro in design["macros"]}
    cells = sorted(set(CELL.findall(open(netlist).read())) - macros - {"module"})
    text = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    physical = []
    for cell in cells:
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        kit_name = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if match and match.group(1).startswith("ICG"):
            text.append(re.sub(rf"\b{ICG_NAME}\b", cell, icg))
        elif PHYSICAL.match(cell):
            # Fill, tap and decap cells have no logic
            physical.append(cell)
            text.append(f"module {cell};\nendmodule\n")
        elif kit_name in modules:
            model = modules[kit_name].replace(kit_name, cell)
            model, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                     rf"\1buf #({CLOCK_TO_Q}) (\2, \3);", model, flags=re.M)
            if "altos_" in model and not delayed:
                sys.exit(f"reset_x: FAIL (no output to delay in the model of {cell})")
            text.append(model)
        else:
            sys.exit(f"reset_x: FAIL (no model for cell {cell})")
    if physical:
        print(f"reset_x: physical cells as empty modules: {' '.join(physical)}")

    models = os.path.join(out, "cells.v")
    open(models, "w").write("\n".join(text))
    return models


def bench_for_id(identity, out):
    """A copy of the bench that expects another ID register value."""
    text, count = re.subn(r"(localparam logic \[31:0\] ID_VALUE = )32'h[0-9A-Fa-f_]+;",
                          rf"\g<1>32'h{identity};", open(BENCH).read())
    if count != 1:
        sys.exit(f"reset_x: FAIL (found {count} ID_VALUE lines in {BENCH}, expected 1)")
    bench = os.path.join(out, "reset_x_tb.sv")
    open(bench, "w").write(text)
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--design", default="design.json", help="design JSON, relative to the repository root")
    parser.add_argument("--id", help="expected ID register value in hex, when it differs from the bench's")
    parser.add_argument("--netlist", help="gate netlist to simulate in place of the RTL")
    parser.add_argument("--skip-reset", choices=["core", "dsp", "reg"],
                        help="leave one reset released from the start")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    design_path = os.path.join(ROOT, args.design)
    if not os.path.isfile(design_path):
        sys.exit(f"reset_x: FAIL (no design JSON at {design_path})")
    design = json.load(open(design_path))
    missing = [name for name in design["files"] if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        sys.exit(f"reset_x: FAIL ({len(missing)} files of {args.design} are missing, first {missing[0]})")
    bench = BENCH
    if args.id is not None:
        if not re.fullmatch(r"[0-9A-Fa-f]{8}", args.id):
            sys.exit(f"reset_x: FAIL (--id {args.id} is not 8 hex digits)")
        bench = bench_for_id(args.id, args.out)
        print(f"reset_x: design {args.design}, ID {args.id.upper()}")
    models = [os.path.join(ROOT, name) for macro in design["macros"] for name in macro["model"]]
    if args.netlist is not None:
        if not os.path.isfile(args.netlist):
            sys.exit(f"reset_x: FAIL (no netlist at {args.netlist})")
        netlist = os.path.abspath(args.netlist)
        models.append(cell_models(netlist, design, args.out))
        print(f"reset_x: netlist {netlist}")
    else:
        models.append(ICG_MODEL)
        netlist = elaborate_rtl(design, args.out, models)

    image = os.path.join(args.out, "reset_x.vvp")
    run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", image, bench, netlist] + models,
        os.path.join(args.out, "iverilog.log"))

    log = os.path.join(args.out, "reset_x.log")
    plusargs = [f"+skip_reset={args.skip_reset}"] if args.skip_reset else []
    run(["vvp", "-n", image] + plusargs, log)

    lines = [line.rstrip() for line in open(log) if line.startswith("reset_x:")]
    print("\n".join(lines))
    print(f"reset_x: {time.time() - start:.1f} s")
    if not lines or not lines[-1].startswith("reset_x: PASS"):
        sys.exit(1)


main()
