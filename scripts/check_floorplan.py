#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Holds the placed lto block to its floorplan
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tempfile

try:
    import odb
except ImportError:
    # The database reader exists only inside OpenROAD's interpreter.
    os.execvp("openroad", ["openroad", "-no_splash", "-python", os.path.abspath(__file__)]
              + sys.argv[1:])

UTIL_TOLERANCE = 0.015
SOUTH_GROUPS = [["tap_valid", "tap_data", "tap_ready"], ["far_status"],
                ["dsp_clk", "dsp_rst_n"], ["cap_valid", "cap_data", "cap_ready"]]
WEST = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_irq",
        "reg_clk", "reg_rst_n"]
EAST = ["core_clk", "core_rst_n", "test_mode", "scan_en", "scan_clk", "scan_in", "scan_out"]
ROUTING_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SI_TIE_NET = "lto_scan_si_tie"
PHYSICAL_ONLY = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"}

failures = []


def fail(check, message):
    failures.append(f"{check}: {message}")
    print(f"FAIL {check}: {message}")


def passed(check, message):
    print(f"pass {check}: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_outline(path):
    values = {}
    for line in open(path):
        match = re.match(r"set ::(\w+)\s+\{(.*)\}", line)
        if match:
            values[match.group(1)] = [float(v) for v in match.group(2).split()]
    return values


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: no block in {path}")
    return db, chip.getBlock()


def l_core_area(block, outline):
    """Core area less its overlap with the notch, in square DBU."""
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())
    notch = tuple(round(v * dbu) for v in outline["lto_notch"])
    cut = (max(0, min(core[2], notch[2]) - max(core[0], notch[0]))
           * max(0, min(core[3], notch[3]) - max(core[1], notch[1])))
    return (core[2] - core[0]) * (core[3] - core[1]) - cut


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def wire_boxes(wire):
    """Segments of a routed wire as (layer, box), widths ignored."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    boxes = []
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and layer is not None:
                boxes.append((layer.getName(), (min(last[0], point[0]), min(last[1], point[1]),
                                                max(last[0], point[0]), max(last[1], point[1]))))
            last = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer()
    return boxes


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(block, outline, l_area_dbu):
    dbu = block.getDbUnitsPerMicron()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in PHYSICAL_ONLY:
            area += master.getWidth() * master.getHeight()
    util = area / l_area_dbu
    target = outline["lto_target_util"][0]
    text = f"{util:.2%} over the L after the swap (tap cells aside), target {target:.0%}"
    if abs(util - target) > UTIL_TOLERANCE:
        fail("utilization", text + f", off by more than {UTIL_TOLERANCE:.1%}")
    else:
        passed("utilization", text)


def check_notch(block, notch, pins):
    tech_layers = {layer.getName() for layer in block.getTech().getLayers()
                   if layer.getType() == "ROUTING"}

    hard = [rect(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    if not any(b[0] <= notch[0] and b[1] <= notch[1] and b[2] >= notch[2] and b[3] >= notch[3]
               for b in hard):
        fail("notch", "no hard placement blockage covers the notch")
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        b = rect(box)
        if b[0] <= notch[0] and b[1] <= notch[1] and b[2] >= notch[2] and b[3] >= notch[3]:
            covered.add(box.getTechLayer().getName())
    if tech_layers - covered:
        fail("notch", "no routing obstruction on " + " ".join(sorted(tech_layers - covered)))

    cells = [inst.getName() for inst in block.getInsts() if overlaps(rect(inst.getBBox()), notch)]
    if cells:
        fail("notch", f"{len(cells)} cells or macros in the notch, first {cells[0]}")

    inside = [name for name, _, box in pins if overlaps(box, notch)]
    if inside:
        fail("notch", f"{len(inside)} pins in the notch, first {inside[0]}")

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(rect(box), notch):
                    shapes += 1
        wire = net.getWire()
        if wire is not None:
            shapes += sum(1 for _, box in wire_boxes(wire) if overlaps(box, notch))
    if shapes:
        fail("notch", f"{shapes} wire shapes in the notch")
    if not (cells or inside or shapes):
        passed("notch", "no cell, macro, pin or wire inside")


def check_pins(block, die, notch, pins):
    edges = {}
    for name, layer, box in pins:
        if box[3] >= die[3]:
            edge = "north"
        elif box[2] >= die[2]:
            edge = "notch" if box[1] >= notch[1] else "east"
        elif box[0] <= die[0]:
            edge = "west"
        elif box[1] <= die[1]:
            edge = "south"
        else:
            edge = "inside"
        edges[name] = (edge, box)

    bad = 0
    expected = {}
    for group in SOUTH_GROUPS:
        for base in group:
            expected[base] = "south"
    for base in WEST:
        expected[base] = "west"
    for base in EAST:
        expected[base] = "east"
    for name, (edge, _) in sorted(edges.items()):
        want = expected.get(port_base(name))
        if edge in ("north", "notch", "inside"):
            fail("pins", f"{name} on the {edge} edge")
            bad += 1
        elif want is None:
            fail("pins", f"{name} belongs to no interface")
            bad += 1
        elif edge != want:
            fail("pins", f"{name} on the {edge} edge, expected {want}")
            bad += 1

    # South groups west to east, buses in bit order
    def centre_x(name):
        box = edges[name][1]
        return (box[0] + box[2]) / 2

    previous = None
    for group in SOUTH_GROUPS:
        names = [n for n in edges if port_base(n) in group]
        if not names:
            fail("pins", f"no pins of {group[0]}")
            bad += 1
            continue
        xs = [centre_x(n) for n in names]
        if previous is not None and min(xs) <= previous:
            fail("pins", f"{group[0]} group is not east of the group before it")
            bad += 1
        previous = max(xs)
        for base in group:
            bits = sorted((port_bit(n), centre_x(n)) for n in names if port_base(n) == base)
            if any(b[1] <= a[1] for a, b in zip(bits, bits[1:])):
                fail("pins", f"{base} is not in bit order from west to east")
                bad += 1

    east = sorted(((edges[n][1][1], n) for n in edges if port_base(n) in EAST), reverse=True)
    if east and east[0][1] != "core_clk":
        fail("pins", f"core_clk is not the east pin nearest the notch ({east[0][1]} is)")
        bad += 1
    if not bad:
        passed("pins", f"{len(pins)} pins on their edges, none north or on the notch")


def check_macros(block, core, site, row):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    bad = 0
    if len(macros) != 9:
        fail("macros", f"{len(macros)} macros, 9 expected")
        bad += 1
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = rect(inst.getBBox())
        if inst.getOrient() not in ("R0", "MY"):
            fail("macros", f"{name} is {inst.getOrient()}, only R0 or MY allowed")
            bad += 1
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "PLACED", "COVER"):
            fail("macros", f"{name} is not placed")
            bad += 1
        if (box[0] - core[0]) % site or (box[1] - core[1]) % row:
            fail("macros", f"{name} at {box[0]} {box[1]} is off the placement grid")
            bad += 1
        for other, obox in boxes:
            if overlaps(box, obox):
                fail("macros", f"{name} overlaps {other}")
                bad += 1
        boxes.append((name, box))
    if not bad:
        passed("macros", f"{len(macros)} macros in R0 or MY, on the grid, apart")


def check_layers(block, settings):
    bad = 0
    top = settings.get("MAX_ROUTING_LAYER")
    if top != ROUTING_TOP:
        fail("layers", f"MAX_ROUTING_LAYER is {top}, expected {ROUTING_TOP}")
        bad += 1
    order = [layer.getName() for layer in block.getTech().getLayers()
             if layer.getType() == "ROUTING"]
    limit = order.index(ROUTING_TOP)
    straps = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        straps.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
        else:
            wire = net.getWire()
            if wire is not None:
                for layer, _ in wire_boxes(wire):
                    if order.index(layer) > limit:
                        fail("layers", f"signal {net.getName()} routed on {layer}")
                        bad += 1
                        break
    for net in ("VDD", "VSS"):
        layers = straps.get(net, set())
        if not SUPPLY_LAYERS <= layers:
            fail("layers", f"{net} has no straps on " + " ".join(sorted(SUPPLY_LAYERS - layers)))
            bad += 1
        above = [l for l in layers if l in order and order.index(l) > order.index("M9")]
        if above:
            fail("layers", f"{net} straps above M9 on " + " ".join(above))
            bad += 1
    if not bad:
        passed("layers", f"signals up to {ROUTING_TOP}, supply straps on M8 and M9")


def clock_domains(args, path):
    """Functional clocks at each scan flip-flop, from the timer, keyed by plain name."""
    from openroad import Tech, Design
    if not args.libs:
        sys.exit("check_floorplan: chains are stitched, but no Liberty was given (--libs)")
    tech = Tech()
    for lib in args.libs:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readDb(path)
    design.evalTclString(f"read_sdc {args.sdc}")
    handle, dump = tempfile.mkstemp(suffix=".txt")
    os.close(handle)
    design.evalTclString(f"""
      set out [open {dump} w]
      foreach inst [get_cells *] {{
        if {{ [string match SDF* [get_property $inst ref_name]] }} {{
          set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
          set clocks [lmap clock [get_property $pin clocks] {{ get_name $clock }}]
          puts $out "[get_full_name $inst]\t$clocks"
        }}
      }}
      close $out
    """)
    domains = {}
    for line in open(dump):
        name, _, clocks = line.rstrip("\n").partition("\t")
        domains[name.replace("\\", "")] = frozenset(clocks.split()) - {"scan_clk"}
    os.remove(dump)
    return domains


def reaches_port(net, port, memo):
    """True when net is the port's net, or is fed from it through buffers."""
    seen = []
    while net is not None:
        name = net.getName()
        if name in memo:
            result = memo[name]
            break
        seen.append(name)
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            result = True
            break
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            result = False
            break
        inputs = [it for it in drivers[0].getInst().getITerms() if it.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    else:
        result = False
    for name in seen:
        memo[name] = result
    return result


def check_scan(block, args):
    bad = 0
    memo = {}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF", inst.getMaster().getName())]
    if plain:
        fail("scan", f"{len(plain)} flip-flops are not scan flip-flops, first {plain[0]}")
        bad += 1
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    for inst in gates + scan:
        if not reaches_port(inst.findITerm("SE").getNet(), "scan_en", memo):
            fail("scan", f"{inst.getName()} SE is not driven from scan_en")
            bad += 1
            if bad > 5:
                break
    if not bad:
        passed("scan", f"{len(scan)} scan flip-flops and {len(gates)} clock gates, "
               "every SE driven from scan_en")

    tied = [inst for inst in scan
            if inst.findITerm("SI").getNet() is not None
            and inst.findITerm("SI").getNet().getName() == SI_TIE_NET]
    if len(tied) == len(scan):
        print("note chains: chains not stitched yet: not checked")
        return
    if tied:
        fail("chains", f"{len(tied)} of {len(scan)} scan inputs still tied")

    # Each SI is fed by another flip-flop of the same domain, or by scan_in
    domains = clock_domains(args, args.placed)
    crossings = 0
    for inst in scan:
        net = inst.findITerm("SI").getNet()
        if net is None or net.getName() == SI_TIE_NET:
            continue
        drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        while drivers and not drivers[0].getMaster().getName().startswith("SDF"):
            inputs = [it.getNet() for it in drivers[0].getITerms()
                      if it.isInputSignal() and it.getNet() is not None]
            drivers = [it.getInst() for n in inputs[:1] for it in n.getITerms()
                       if it.isOutputSignal()]
        source = domains.get(drivers[0].getName().replace("\\", "")) if drivers else None
        if drivers and (not source or source != domains.get(inst.getName().replace("\\", ""))):
            crossings += 1
            if crossings <= 5:
                fail("chains", f"{drivers[0].getName()} feeds {inst.getName()} across domains")
    if not crossings:
        passed("chains", "every chain stays in one clock domain")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database right after the swap")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--move-pin", nargs=2, action="append", default=[],
                        metavar=("PIN", "EDGE"), help="move a pin to the middle of an edge")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--libs", nargs="*", default=[])
    args = parser.parse_args()

    outline = read_outline(args.outline)
    settings = read_settings(args.settings)
    _, floorplan = read_block(args.floorplan)
    _, block = read_block(args.placed)
    dbu = block.getDbUnitsPerMicron()

    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    notch = tuple(round(v * dbu) for v in outline["lto_notch"])
    rows = list(block.getRows())
    site = rows[0].getSite().getWidth()
    row = rows[0].getSite().getHeight()

    l_area = l_core_area(block, outline)

    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append([bterm.getName(), box.getTechLayer().getName(), rect(box)])
    for name, edge in args.move_pin:
        middle_x, middle_y = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2
        for pin in pins:
            if pin[0] == name:
                w, h = pin[2][2] - pin[2][0], pin[2][3] - pin[2][1]
                pin[2] = {"north": (middle_x, die[3] - h, middle_x + w, die[3]),
                          "south": (middle_x, die[1], middle_x + w, die[1] + h),
                          "west": (die[0], middle_y, die[0] + w, middle_y + h),
                          "east": (die[2] - w, middle_y, die[2], middle_y + h)}[edge]
                print(f"note injected: {name} moved to the {edge} edge")

    check_utilization(floorplan, outline, l_area)
    check_notch(block, notch, pins)
    check_pins(block, die, notch, pins)
    check_macros(block, core, site, row)
    check_layers(block, settings)
    check_scan(block, args)

    if failures:
        print(f"check_floorplan: FAIL ({len(failures)})")
        sys.stdout.flush()
        os._exit(1)
    print("check_floorplan: PASS")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
