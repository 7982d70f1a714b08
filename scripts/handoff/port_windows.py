#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_windows.py  Input window parts of two runs side by side
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

INTERFACES = [
    ("capture bus", r"cap_(valid|data)"),
    ("tap bus", r"tap_ready"),
    ("far-end status", r"far_status"),
    ("register port", r"reg_(req|we|addr|wdata)"),
]


def interface_of(port):
    base = port.split("[")[0]
    for name, pattern in INTERFACES:
        if re.fullmatch(pattern, base):
            return name
    return None


def read(path):
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            interface = interface_of(row["port"])
            if interface is None:
                continue
            for key in ("slack", "data", "latency", "margin", "window", "register_arrival", "mean", "reference_arrival"):
                row[key] = float(row[key])
            for key in ("cells", "buffers", "hold_buffers"):
                row[key] = int(row[key])
            rows.setdefault(interface, []).append(row)
    if not rows:
        raise ValueError(f"{path}: no func input port found")
    return rows


def worst(rows, side):
    return max((row for row in rows if row["side"] == side), key=lambda row: row["window"])


def median(rows, side, key):
    return statistics.median(row[key] for row in rows if row["side"] == side)


# ============================================================================
# Tables
# ============================================================================

def func_table(runs, corner):
    print(f"Worst window of each interface, func at {corner} (ps):\n")
    print("| Interface | Check | Run | Port | Register | Register arrival | Mean | Offset | Pin to D | Cells (buffers) | Clock latency | Setup/hold time | Window |")
    print("|---|---|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|")
    for interface, _ in INTERFACES:
        for side, check in (("max", "setup"), ("min", "hold")):
            for tag, rows in runs:
                row = worst(rows[interface], side)
                offset = row["register_arrival"] - row["mean"]
                print(f"| {interface} | {check} | {tag} | {row['port']} {row['edge']} | {row['register']} "
                      f"| {row['register_arrival']:.1f} | {row['mean']:.1f} | {offset:+.1f} | {row['data']:.1f} "
                      f"| {row['cells']} ({row['buffers']}) | {row['latency']:.1f} | {row['margin']:.1f} | {row['window']:.1f} |")
    print()


def median_table(runs, corner, mode):
    (first, old), (second, new) = runs
    print(f"Medians over the ports of each interface, {mode} at {corner}, {first} to {second} (ps):\n")
    print("| Interface | Ports | Offset from mean | Pin to D, late | Pin to D, early | Buffers | Clock latency, early | Worst hold slack |")
    print("|---|---:|---|---|---|---|---|---|")
    for interface, _ in INTERFACES:
        ports = len({row["port"] for row in new[interface]})

        def pair(key, side, form="{:.1f}"):
            return f"{form.format(median(old[interface], side, key))} to {form.format(median(new[interface], side, key))}"

        offsets = [f"{statistics.median(row['register_arrival'] - row['mean'] for row in rows[interface] if row['side'] == 'max'):+.1f}"
                   for rows in (old, new)]
        slacks = [f"{min(row['slack'] for row in rows[interface] if row['side'] == 'min'):.1f}" for rows in (old, new)]
        print(f"| {interface} | {ports} | {offsets[0]} to {offsets[1]} | {pair('data', 'max')} | {pair('data', 'min')} "
              f"| {pair('buffers', 'min', '{:.0f}')} | {pair('latency', 'max')} | {slacks[0]} to {slacks[1]} |")
    print()


def summary_table(func, shift, corner):
    print(f"Window parts of each interface at {corner}, medians over its ports unless marked worst (ps):\n")
    print("| Interface | Run | Register arrival | Mean (reference) | Offset | scan_clk offset | Pin to D late/early | Buffers | Clock latency early/late | Setup/hold time, worst | Setup/hold, worst |")
    print("|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|")
    for interface, _ in INTERFACES:
        for (tag, rows), (_, shifted) in zip(func, shift):
            rows = rows[interface]
            late = [row for row in rows if row["side"] == "max"]
            arrival = statistics.median(row["register_arrival"] for row in late)
            offset = statistics.median(row["register_arrival"] - row["mean"] for row in late)
            scan = statistics.median(row["register_arrival"] - row["mean"] for row in shifted[interface] if row["side"] == "max")
            setup, hold = worst(rows, "max"), worst(rows, "min")
            print(f"| {interface} | {tag} | {arrival:.1f} | {late[0]['mean']:.1f} ({late[0]['reference_arrival']:.1f}) "
                  f"| {offset:+.1f} | {scan:+.1f} | {median(rows, 'max', 'data'):.1f} / {median(rows, 'min', 'data'):.1f} "
                  f"| {median(rows, 'min', 'buffers'):.0f} | {median(rows, 'max', 'latency'):.1f} / {median(rows, 'min', 'latency'):.1f} "
                  f"| {setup['margin']:.1f} / {hold['margin']:.1f} | {setup['window']:.0f} / {hold['window']:.0f} |")
    print()


def reference_table(runs, corner, mode):
    print(f"Mean register arrival and reference register, {mode} at {corner} (ps):\n")
    print("| Run | Clock | Mean | Reference register | Reference arrival |")
    print("|---|---|---:|---|---:|")
    for tag, rows in runs:
        seen = {}
        for interface, _ in INTERFACES:
            for row in rows[interface]:
                seen[row["clock"]] = row
        for clock, row in sorted(seen.items()):
            print(f"| {tag} | {clock} | {row['mean']:.1f} | {row['reference']} | {row['reference_arrival']:.1f} |")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of TAG_MODE_CORNER.tsv tables")
    parser.add_argument("--runs", nargs=2, required=True, metavar="TAG", help="earlier and later run")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    try:
        for corner in args.corners:
            runs = [(tag, read(args.dir / f"{tag}_func_{corner}.tsv")) for tag in args.runs]
            shift = [(tag, read(args.dir / f"{tag}_shift_{corner}.tsv")) for tag in args.runs]
            summary_table(runs, shift, corner)
            reference_table(runs, corner, "func")
            func_table(runs, corner)
            median_table(runs, corner, "func")
            reference_table(shift, corner, "shift")
            median_table(shift, corner, "shift")
    except (OSError, ValueError, KeyError) as error:
        print(f"port_windows: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
