#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_figures.py  Worst port figures of a Liberty view by interface
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INTERFACES = [
    ("capture bus", r"cap_(valid|data|ready)"),
    ("tap bus", r"tap_(ready|valid|data)"),
    ("far-end status", r"far_status"),
    ("register port", r"reg_(req|we|addr|wdata|ack|rdata|irq)"),
    ("resets", r"\w+_rst_n"),
    ("scan ports", r"scan_(en|in|out)|test_mode"),
]
CLOCKS = {"core_clk", "dsp_clk", "reg_clk", "scan_clk"}
SUPPLIES = {"VDD", "VSS"}
SHIFT_HELD = {"test_mode"}


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty groups
# ============================================================================

def groups(text, start, end):
    """Yields (kind, name, body_start, body_end) of the groups between start and end."""
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                raise LibertyError(f"group {match.group(1)}({match.group(2)}) is not closed")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), match.end(), index - 1
        position = index


def pins(text):
    """Every pin group, inside buses too, as (name, body)."""
    found = []
    for kind, _, start, end in groups(text, 0, len(text)):
        if kind != "library":
            continue
        for kind, _, cell_start, cell_end in groups(text, start, end):
            if kind != "cell":
                continue
            for kind, name, body_start, body_end in groups(text, cell_start, cell_end):
                if kind == "pin":
                    found.append((name, text[body_start:body_end]))
                elif kind == "bus":
                    for inner, bit, bit_start, bit_end in groups(text, body_start, body_end):
                        if inner == "pin":
                            found.append((bit, text[bit_start:bit_end]))
    if not found:
        raise LibertyError("no pin group found")
    return found


def numbers(values):
    return [float(value) for value in re.split(r"[,\s]+", values.strip().strip('"')) if value]


def at_load(table, load):
    index = re.search(r'index_1\s*\(\s*"([^"]+)"', table)
    values = re.search(r'values\s*\(\s*"([^"]+)"', table)
    if not index or not values:
        raise LibertyError("delay table without index_1 or values")
    loads, delays = numbers(index.group(1)), numbers(values.group(1))
    for low in range(len(loads) - 1):
        if loads[low] <= load <= loads[low + 1]:
            share = (load - loads[low]) / (loads[low + 1] - loads[low])
            return delays[low] + share * (delays[low + 1] - delays[low])
    raise LibertyError(f"load {load} fF outside the table's {loads[0]} to {loads[-1]} fF")


# ============================================================================
# Figures
# ============================================================================

def interface_of(pin, shift):
    base = pin.split("[")[0]
    if base in CLOCKS or base in SUPPLIES or (shift and base in SHIFT_HELD):
        return None
    if shift:
        return "scan_en" if base == "scan_en" else "every port"
    for name, pattern in INTERFACES:
        if re.fullmatch(pattern, base):
            return name
    raise LibertyError(f"pin {pin} belongs to no interface")


def figures(text, shift, load):
    result = {}
    for pin, body in pins(text):
        interface = interface_of(pin, shift)
        if interface is None:
            continue
        entry = result.setdefault(interface, {"setup": [], "hold": [], "output": []})
        for kind, _, start, end in groups(body, 0, len(body)):
            if kind != "timing":
                continue
            arc = body[start:end]
            timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            if not timing_type:
                raise LibertyError(f"pin {pin}: timing group without timing_type")
            kind = timing_type.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [value for match in re.findall(r'values\s*\(\s*"([^"]+)"', arc)
                          for value in numbers(match)]
                if not values:
                    raise LibertyError(f"pin {pin}: {kind} without values")
                entry["setup" if kind == "setup_rising" else "hold"].append(max(values))
            elif kind == "rising_edge":
                tables = [arc[table_start:table_end]
                          for table_kind, _, table_start, table_end in groups(arc, 0, len(arc))
                          if table_kind in ("cell_rise", "cell_fall")]
                if not tables:
                    raise LibertyError(f"pin {pin}: clock-to-output arc without a delay table")
                entry["output"].extend(at_load(table, load) for table in tables)
    if not result:
        raise LibertyError("no port with a timing arc")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="block Liberty view, e.g. lto_func_SS.lib")
    parser.add_argument("--shift", action="store_true", help="shift-mode view: scan_en in a row of its own, every other port in one row")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF (default 5)")
    args = parser.parse_args()
    try:
        with open(args.liberty) as handle:
            result = figures(handle.read(), args.shift, args.load)
    except (OSError, LibertyError) as error:
        print(f"port_figures: {args.liberty}: {error}", file=sys.stderr)
        return 1

    print(f"{'interface':16s} {'setup':>7s} {'hold':>7s}   clock to output at {args.load:g} fF (ps)")
    order = ["every port", "scan_en"] if args.shift else [name for name, _ in INTERFACES]
    for interface in order:
        entry = result.get(interface)
        if entry is None and interface == "scan ports":
            continue
        if entry is None:
            print(f"port_figures: {args.liberty}: no arc for {interface}", file=sys.stderr)
            return 1
        setup = f"{max(entry['setup']):7.0f}" if entry["setup"] else f"{'-':>7s}"
        hold = f"{max(entry['hold']):7.0f}" if entry["hold"] else f"{'-':>7s}"
        output = (f"{min(entry['output']):.0f} to {max(entry['output']):.0f}" if entry["output"] else "-")
        print(f"{interface:16s} {setup} {hold}   {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
