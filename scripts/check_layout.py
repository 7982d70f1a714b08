#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py  Holds the final lto layout to its targets
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys

UTIL_LIMIT         = 0.75
INSERTION_LIMIT    = 350.0
SKEW_LIMIT         = 80.0
SCHEDULE_TOLERANCE = 15.0
OFFSET_LIMIT       = 200.0
HOLD_SHARE_LIMIT   = 0.08
SLVT_SHARE_LIMIT   = 0.25

LIMITED_CLOCKS = ["core_clk", "dsp_clk"]
FREE_CLOCKS    = ["reg_clk"]
CORNERS        = ["ss", "ff"]

# The resizer names its hold buffers hold<N>; each ECO round uses its own
# prefix (eco_hold_, eco_port_hold_, eco_clock_hold_, eco_hold_last_,
# eco2_hold_ and so on).
HOLD_NAME = re.compile(r"hold\d|eco\d*_(port_|clock_)?hold_(last_)?\d")
FILL_NAME = re.compile(r"(FILLER|DECAP|TAPCELL)")
SLVT_NAME = re.compile(r".*_ASAP7_75t_SL$")

failures = []


class Unmeasured(Exception):
    pass


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


def passed(item, message):
    print(f"PASS {item}: {message}")


def note(item, message):
    print(f"note {item}: {message}")


def number(record, key):
    value = record.get(key) if isinstance(record, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unmeasured(f"no figure '{key}'")
    return float(value)


def entry(record, key):
    value = record.get(key) if isinstance(record, dict) else None
    if value is None:
        raise Unmeasured(f"no entry '{key}'")
    return value


# ----------------------------------------------------------------------------
# Measurement of the cell areas
# ----------------------------------------------------------------------------

def tally(block, outline, check_floorplan, path):
    dbu = block.getDbUnitsPerMicron()
    square = float(dbu * dbu)
    die = check_floorplan.rect(block.getDieArea())
    expected = tuple(round(v * dbu) for v in outline["lto_die"])
    if die != expected:
        sys.exit(f"check_layout: die of {path} is {die}, the outline gives {expected}")

    counts = {"standard_cells": 0, "macros": 0, "physical_cells": 0,
              "hold_buffers": 0, "slvt_cells": 0}
    areas = {"standard": 0, "macro": 0, "hold": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType() in check_floorplan.PHYSICAL_ONLY or FILL_NAME.match(master.getName()):
            counts["physical_cells"] += 1
        elif master.isBlock():
            counts["macros"] += 1
            areas["macro"] += area
        else:
            counts["standard_cells"] += 1
            areas["standard"] += area
            if SLVT_NAME.match(master.getName()):
                counts["slvt_cells"] += 1
            if HOLD_NAME.match(inst.getName()):
                counts["hold_buffers"] += 1
                areas["hold"] += area

    status = os.stat(path)
    record = {"database": os.path.abspath(path), "database_bytes": status.st_size,
              "database_mtime": int(status.st_mtime)}
    record.update(counts)
    record["l_core_area_um2"] = check_floorplan.l_core_area(block, outline) / square
    for key, area in areas.items():
        record[f"{key}_area_um2"] = area / square
    return record


def measure(args):
    try:
        import odb  # noqa: F401
    except ImportError:
        # The database reader exists only inside OpenROAD's interpreter.
        os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python",
                               os.path.abspath(__file__)] + sys.argv[1:])
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import check_floorplan

    outline = check_floorplan.read_outline(args.outline)
    result = {"generator": "scripts/check_layout.py", "outline": os.path.abspath(args.outline)}
    for key, path in (("start", args.start), ("final", args.final)):
        if not os.path.isfile(path):
            sys.exit(f"check_layout: no database {path}")
        _, block = check_floorplan.read_block(path)
        result[key] = tally(block, outline, check_floorplan, path)
    with open(args.out, "w") as out:
        json.dump(result, out, indent=2)
        out.write("\n")
    for key in ("start", "final"):
        record = result[key]
        print(f"check_layout: {key} {record['standard_cells']} standard cells, "
              f"{record['macros']} macros, {record['physical_cells']} fill and tap cells aside")
    sys.stdout.flush()
    os._exit(0)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def load(path, label):
    if not path:
        fail("inputs", f"no {label} given")
        return None
    try:
        with open(path) as handle:
            data = json.load(handle)
    except FileNotFoundError:
        fail("inputs", f"no {label} file {path}")
        return None
    except (OSError, ValueError) as error:
        fail("inputs", f"{label} {path} is unreadable ({error})")
        return None
    if not isinstance(data, dict):
        fail("inputs", f"{label} {path} holds no record")
        return None
    return data


def read_plan(path):
    """Scheduled sinks in file order: pin, clock, offsets by corner, serves."""
    plan = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            try:
                offsets = {"ss": float(fields[2]), "ff": float(fields[3])}
            except (IndexError, ValueError):
                raise Unmeasured(f"{path} line {line_number} is not 'pin clock ss ff serves'")
            plan.append({"pin": fields[0], "clock": fields[1], "offset": offsets,
                         "serves": " ".join(fields[4:])})
    if not plan:
        raise Unmeasured(f"{path} lists no scheduled sink")
    return plan


def same_database(records):
    keys = ("database", "database_bytes", "database_mtime")
    seen = {}
    for label, record in records:
        if record is not None:
            # Tcl's normalized path resolves a linked build folder, Python's does not
            key = [record.get(k) for k in keys]
            key[0] = os.path.realpath(key[0]) if key[0] else key[0]
            seen.setdefault(tuple(key), []).append(label)
    return seen


def check_inputs(layout, timing):
    records = [(f"{mode} {corner}", data) for (mode, corner), data in timing.items()]
    for label, data in records:
        if data is not None and data.get("corner") != label.split()[1]:
            fail("inputs", f"the {label} measurement says corner {data.get('corner')}")
    for label, data in records:
        if data is not None:
            note("parasitics", f"{label}: {data.get('parasitics', 'not stated')}")
    if layout is not None:
        records.append(("layout", layout.get("final")))
    seen = same_database(records)
    if len(seen) > 1:
        groups = "; ".join(f"{', '.join(labels)} from {key[0]} ({key[1]} bytes, modified {key[2]})"
                           for key, labels in seen.items())
        fail("inputs", f"measured on different databases: {groups}")
    elif seen:
        note("inputs", f"final database {next(iter(seen))[0]}")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(layout):
    item = "utilization"
    try:
        if layout is None:
            raise Unmeasured("no layout measurement")
        final = entry(layout, "final")
        start = entry(layout, "start")
        final_util = (number(final, "standard_area_um2") + number(final, "macro_area_um2")) \
            / number(final, "l_core_area_um2")
        start_util = (number(start, "standard_area_um2") + number(start, "macro_area_um2")) \
            / number(start, "l_core_area_um2")
    except (Unmeasured, ZeroDivisionError) as error:
        fail(item, f"cannot be measured ({error})")
        return
    text = (f"final {final_util:.2%}, start {start_util:.2%} after the scan swap, over the L-shaped "
            f"core (standard cells and macros; fill, decap and tap cells left out), limit "
            f"{UTIL_LIMIT:.0%} (placement legality limit of this kit's routing)")
    if final_util > UTIL_LIMIT:
        fail(item, text)
    else:
        passed(item, text)


def check_tree(timing):
    note("insertion", "counted from the clock pin, so the trunk wire and every cell inside the block "
         "are in the figure and only the SDC's driving cell is left out")
    for corner in CORNERS:
        data = timing.get(("func", corner))
        for clock in LIMITED_CLOCKS + FREE_CLOCKS:
            try:
                if data is None:
                    raise Unmeasured(f"no {corner} measurement")
                record = entry(entry(data, "clocks"), clock)
                if number(record, "registers") < 1:
                    raise Unmeasured("no register is reached")
                pin, trunk = clock_pin(record)
                latest = number(record, "arrival_max_ps")
                earliest = number(record, "arrival_min_ps")
                count = int(number(record, "registers"))
            except Unmeasured as error:
                fail(f"insertion {clock} {corner}", f"cannot be measured ({error})")
                fail(f"skew {clock} {corner}", f"cannot be measured ({error})")
                continue
            insertion = latest - pin
            skew = latest - earliest
            where = f"{count} registers, pin at {pin:.1f} ps, trunk wire {trunk:.1f} ps"
            if clock in FREE_CLOCKS:
                note(f"tree {clock} {corner}", f"insertion {insertion:.1f} ps, skew {skew:.1f} ps "
                     f"({where}); {clock} is reported only and has no limit")
                continue
            text = (f"{insertion:.1f} ps at {record.get('arrival_max_pin')} ({where}), "
                    f"limit {INSERTION_LIMIT:.0f} ps")
            (fail if insertion > INSERTION_LIMIT else passed)(f"insertion {clock} {corner}", text)
            text = (f"{skew:.1f} ps from {record.get('arrival_min_pin')} to "
                    f"{record.get('arrival_max_pin')}, limit {SKEW_LIMIT:.0f} ps")
            (fail if skew > SKEW_LIMIT else passed)(f"skew {clock} {corner}", text)


def clock_pin(record):
    """Arrival at the clock pin after the SDC's driving cell, and the trunk
    wire delay from there to the first load"""
    pin = number(record, "pin_arrival_ps")
    trunk = number(record, "first_load_arrival_ps") - pin
    if trunk < 0:
        raise Unmeasured(f"the first load is reached {-trunk:.1f} ps before the clock pin")
    return pin, trunk


def achieved(data, pin, clock):
    """Arrival at a scheduled pin, its offset from the clock's mean register
    arrival and its latency from the clock pin, at one corner."""
    if data is None:
        raise Unmeasured("no measurement")
    record = entry(entry(data, "clocks"), clock)
    matches = [m for m in entry(data, "macro_clock_pins") if m.get("pin") == pin]
    if not matches:
        raise Unmeasured("no such SRAM clock pin")
    if clock not in matches[0].get("clocks", []):
        raise Unmeasured(f"{clock} does not reach the pin")
    arrival = number(matches[0], "arrival_ps")
    mean = number(record, "arrival_mean_ps")
    start, _ = clock_pin(record)
    return {"arrival": arrival, "offset": arrival - mean, "latency": arrival - start,
            "mean_latency": mean - start}


def check_schedule(timing, plan_path):
    try:
        plan = read_plan(plan_path)
    except (OSError, Unmeasured) as error:
        fail("schedule", f"the plan cannot be read ({error})")
        return
    for sink in plan:
        misses = []
        parts = []
        for corner in CORNERS:
            planned = sink["offset"][corner]
            try:
                offset = achieved(timing.get(("func", corner)), sink["pin"], sink["clock"])["offset"]
            except Unmeasured as error:
                parts.append(f"{corner} cannot be measured ({error})")
                misses.append(f"{corner} unmeasured")
                continue
            parts.append(f"{corner} {offset:+.1f} ps (plan {planned:+.0f})")
            if abs(offset - planned) > SCHEDULE_TOLERANCE:
                misses.append(f"{corner} off the plan by {abs(offset - planned):.1f} ps")
            if abs(offset) > OFFSET_LIMIT:
                misses.append(f"{corner} offset beyond {OFFSET_LIMIT:.0f} ps")
        text = f"{sink['clock']} " + ", ".join(parts)
        item = f"schedule {sink['pin']}"
        if misses:
            fail(item, text + "; " + ", ".join(misses)
                 + f" (tolerance {SCHEDULE_TOLERANCE:.0f} ps, offset limit {OFFSET_LIMIT:.0f} ps)")
        else:
            passed(item, text + f", within {SCHEDULE_TOLERANCE:.0f} ps of the plan")

    # Every SRAM clock pin must be planned
    planned = {sink["pin"] for sink in plan}
    pins = set()
    for data in timing.values():
        if data is not None:
            pins.update(m.get("pin") for m in data.get("macro_clock_pins", []))
    for pin in sorted(pins - planned):
        fail(f"schedule {pin}", "SRAM clock pin without an entry in the plan")


def check_hold(layout):
    item = "hold share"
    try:
        if layout is None:
            raise Unmeasured("no layout measurement")
        final = entry(layout, "final")
        share = number(final, "hold_area_um2") / number(final, "standard_area_um2")
        count = int(number(final, "hold_buffers"))
    except (Unmeasured, ZeroDivisionError) as error:
        fail(item, f"cannot be measured ({error})")
        return
    text = (f"{share:.2%} of standard-cell area in {count} hold buffers "
            f"({final['hold_area_um2']:.1f} of {final['standard_area_um2']:.1f} um2; "
            f"fill, decap and tap cells left out), limit {HOLD_SHARE_LIMIT:.0%}")
    (fail if share >= HOLD_SHARE_LIMIT else passed)(item, text)


def check_slvt(layout):
    item = "slvt share"
    try:
        if layout is None:
            raise Unmeasured("no layout measurement")
        final = entry(layout, "final")
        slvt = int(number(final, "slvt_cells"))
        cells = int(number(final, "standard_cells"))
        share = slvt / cells
    except (Unmeasured, ZeroDivisionError) as error:
        fail(item, f"cannot be measured ({error})")
        return
    text = (f"{share:.2%} of standard cells ({slvt} of {cells}; fill, decap and tap cells "
            f"left out), limit {SLVT_SHARE_LIMIT:.0%}")
    (fail if share > SLVT_SHARE_LIMIT else passed)(item, text)


def clock_path_limits(path):
    """(limit ps, clocks or None for all, command) of every set_max_transition -clock_path."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    limits = []
    for line in text.splitlines():
        command = " ".join(line.split())
        if command.startswith("#") or not re.search(r"\bset_max_transition\b", command):
            continue
        if "-clock_path" not in command:
            continue
        body = re.sub(r"^.*?\bset_max_transition\b", "", command)
        body = re.sub(r";\s*#.*$", "", body)
        objects = re.search(r"\[\s*(all_clocks|get_clocks)\s*(\{[^}]*\}|[^\]]*)\]", body)
        rest = body.replace(objects.group(0), " ") if objects else body
        values = [t for t in rest.split() if not t.startswith("-")]
        if not objects or len(values) != 1 or not re.fullmatch(r"\d+(\.\d*)?", values[0]):
            raise Unmeasured(f"cannot read '{command}' in {path}")
        clocks = None if objects.group(1) == "all_clocks" else objects.group(2).strip("{} ").split()
        limits.append((float(values[0]), clocks, command))
    return limits


def check_clock_slew(timing, sdcs):
    found = []
    for mode, path in sdcs:
        try:
            found += [(mode, path) + limit for limit in clock_path_limits(path)]
        except (OSError, Unmeasured) as error:
            fail("clock slew", f"the constraints cannot be read ({error})")
            return
    if not found:
        try:
            worst = max(number(record, "slew_max_ps")
                        for (mode, _), data in timing.items() if data is not None and mode == "func"
                        for record in entry(data, "clocks").values())
            measured = f"; the worst clock-pin slew measured is {worst:.1f} ps"
        except (Unmeasured, ValueError):
            measured = ""
        names = ", ".join(path for _, path in sdcs)
        print(f"n/a  clock slew: does not apply, because no SDC ({names}) sets "
              f"set_max_transition -clock_path{measured}")
        return
    for mode, path, limit, clocks, command in found:
        for corner in CORNERS:
            data = timing.get((mode, corner))
            if data is None:
                fail(f"clock slew {mode} {corner}",
                     f"cannot be measured (no {mode} measurement at {corner} for '{command}')")
                continue
            measured = data.get("clocks", {})
            for clock in clocks if clocks is not None else sorted(measured):
                item = f"clock slew {clock} {corner}"
                try:
                    slew = number(entry(measured, clock), "slew_max_ps")
                except Unmeasured as error:
                    fail(item, f"cannot be measured ({error})")
                    continue
                text = (f"{slew:.1f} ps at {measured[clock].get('slew_max_pin')}, limit {limit:g} ps "
                        f"('{command}' in {path})")
                (fail if slew > limit else passed)(item, text)


def check(args):
    layout = load(args.layout, "layout measurement")
    timing = {}
    for mode, corner, path in (("func", "ss", args.func_ss), ("func", "ff", args.func_ff)):
        timing[(mode, corner)] = load(path, f"{mode} {corner} measurement")
    for mode, corner, path in (("shift", "ss", args.shift_ss), ("shift", "ff", args.shift_ff)):
        if path:
            timing[(mode, corner)] = load(path, f"{mode} {corner} measurement")

    check_inputs(layout, timing)
    check_utilization(layout)
    check_tree(timing)
    check_schedule(timing, args.plan)
    check_hold(layout)
    check_slvt(layout)
    check_clock_slew(timing, [("func", args.func_sdc), ("shift", args.shift_sdc)])

    if failures:
        print(f"check_layout: FAIL ({len(failures)})")
        return 1
    print("check_layout: PASS")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    areas = commands.add_parser("measure", help="cell areas of the start and final databases")
    areas.add_argument("--start", required=True, help="database right after the scan swap")
    areas.add_argument("--final", required=True, help="final database")
    areas.add_argument("--outline", required=True)
    areas.add_argument("--out", required=True)

    judge = commands.add_parser("check", help="judge the measurements")
    judge.add_argument("--layout")
    judge.add_argument("--func-ss")
    judge.add_argument("--func-ff")
    judge.add_argument("--shift-ss")
    judge.add_argument("--shift-ff")
    judge.add_argument("--plan", default="flow/skew_plan.txt")
    judge.add_argument("--func-sdc", default="constraints/func.sdc")
    judge.add_argument("--shift-sdc", default="constraints/shift.sdc")

    args = parser.parse_args()
    if args.command == "measure":
        measure(args)
    try:
        status = check(args)
    except Exception as error:
        # A measurement of an unexpected shape is a failure, never a pass
        print(f"FAIL checker: stopped on {type(error).__name__}: {error}")
        print(f"check_layout: FAIL ({len(failures) + 1})")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
