#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py  Scan shift simulation of a placed or final netlist
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CHAINS = 8

ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd or ROOT)
    if result.returncode:
        sys.stdout.write(open(log).read()[-3000:])
        sys.exit(f"scan_shift: FAIL ({os.path.basename(command[0])} stopped, see {log})")


def read_lengths(report):
    lengths = {}
    for line in open(report):
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan_shift: FAIL ({report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1})")
    return [lengths[k] for k in range(CHAINS)]


def cell_models(out):
    """Functional models of the standard cells, from the Liberty files."""
    models = os.path.join(out, "cells.v")
    if os.path.exists(models):
        return models
    libs = []
    for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            libs += sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))[:1]
    if len(libs) != 15:
        sys.exit(f"scan_shift: FAIL (found {len(libs)} of 15 Liberty files in {PLATFORM})")
    script = os.path.join(out, "cells.ys")
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -ignore_miss_func -ignore_redef {lib}\n")
        handle.write(f"write_verilog -noattr {models}.tmp\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "cells.log"))
    os.rename(models + ".tmp", models)
    return models


def break_link(text, mode):
    """Copy of the netlist with one chain link or one scan_out gate damaged."""
    if mode == "ungate":
        # The gate's test_mode input is tied high, so its scan_out follows the chain in func.
        for match in INSTANCE.finditer(text):
            name = match.group(2).strip()
            if name.startswith("lto_scan_out_gate_"):
                body = PIN.sub(lambda pin: ".B(1'b1)" if pin.group(1) == "B" else pin.group(0), match.group(3))
                print(f"scan_shift: ungate at {name}, B tied high")
                return text[:match.start(3)] + body + text[match.end(3):]
        sys.exit("scan_shift: FAIL (no scan_out gate found to open)")

    flops = []
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("SDF"):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            flops.append((match, pins))
    by_qn = {pins.get("QN"): (match, pins) for match, pins in flops}
    middle = flops[len(flops) // 2:] + flops[:len(flops) // 2]
    for match, pins in middle:
        source = by_qn.get(pins.get("SI"))
        if source is None:
            continue
        # tie: the SI is held low, so the chain puts out a constant.
        # bypass: the SI takes the previous flop's own SI, so the chain is one shorter.
        new_net = "1'b0" if mode == "tie" else source[1]["SI"]
        body = match.group(3)
        body = PIN.sub(lambda pin: f".SI({new_net})" if pin.group(1) == "SI" else pin.group(0), body)
        name = match.group(2).strip()
        print(f"scan_shift: {mode} at {name}, SI {pins['SI']} -> {new_net}")
        return text[:match.start(3)] + body + text[match.end(3):]
    sys.exit("scan_shift: FAIL (no direct QN to SI link found to break)")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database, written out as Verilog")
    source.add_argument("--netlist", help="Verilog netlist")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitch")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--break-link", choices=["tie", "bypass", "ungate"],
                        help="damage one chain or scan_out gate in a copy of the netlist")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    lengths = read_lengths(args.chains)

    netlist = args.netlist
    if args.odb:
        netlist = os.path.join(args.out, "netlist.v")
        script = os.path.join(args.out, "netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {args.odb}\nwrite_verilog {netlist}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(args.out, "netlist.log"))
    text = open(netlist).read()

    if args.break_link:
        text = break_link(text, args.break_link)
        netlist = os.path.join(args.out, f"netlist_{args.break_link}.v")
        open(netlist, "w").write(text)

    # Models for every cell type of the netlist
    design = json.load(open(os.path.join(ROOT, "design.json")))
    macros = [os.path.join(ROOT, name) for macro in design["macros"] for name in macro["model"]]
    models = cell_models(args.out)
    known = set(re.findall(r"^module (\S+)\(", open(models).read(), re.M))
    known |= {macro["name"] for macro in design["macros"]}
    extra = []
    for cell in sorted({match.group(1) for match in INSTANCE.finditer(text)} - known - {"module"}):
        if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell):
            extra.append(ICG_MODEL.format(name=cell))
        elif re.match(r"(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$", cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            sys.exit(f"scan_shift: FAIL (no model for cell {cell})")
    extra_file = os.path.join(args.out, "extra_cells.sv")
    open(extra_file, "w").write("\n".join(extra))

    # Verilator build. C++ at -O0 and without DFG keep the build near a
    # minute at 100,000 cells; the run itself takes under a second.
    build = os.path.join(args.out, "obj_" + (args.break_link or "netlist"))
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-fno-dfg",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
         "-Mdir", build, "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         BENCH, netlist, models, extra_file] + macros,
        os.path.join(args.out, "verilator.log"))
    built = time.time()

    log = os.path.join(args.out, "scan_shift.log")
    plusargs = [f"+length{k}={length}" for k, length in enumerate(lengths)]
    run([os.path.join(build, "Vscan_shift_tb")] + plusargs, log)

    lines = [line.rstrip() for line in open(log) if line.startswith("scan_shift:")]
    print("\n".join(lines))
    print(f"scan_shift: build {built - start:.0f} s, run {time.time() - built:.1f} s")
    if not lines or not lines[-1].startswith("scan_shift: PASS"):
        sys.exit(1)


main()
