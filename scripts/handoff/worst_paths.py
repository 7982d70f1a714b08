#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py  Table of one worst-paths session
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHECKS = {"max": "setup", "min": "hold"}
HEADER = re.compile(r"^# mode (\S+) corner (\S+) delay (max|min) database (\S+) parasitics (\S+)$")


def read(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        sys.exit(f"worst_paths: {path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        sys.exit(f"worst_paths: {path}:1: no session header: {lines[0]!r}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 5 or not all(fields):
                raise ValueError
            rows.append((float(fields[0]), *fields[1:]))
        except ValueError:
            sys.exit(f"worst_paths: {path}:{number}: unparsed line: {line!r}")
    if not rows:
        sys.exit(f"worst_paths: {path} holds no path")
    return header.groups(), rows


parser = argparse.ArgumentParser()
parser.add_argument("session", help="tab-separated paths written by worst_paths.tcl")
parser.add_argument("--count", type=int, required=True, help="paths the session was asked for")
parser.add_argument("--out", required=True)
args = parser.parse_args()

(mode, corner, side, database, parasitics), rows = read(args.session)
if len(rows) > args.count:
    sys.exit(f"worst_paths: {args.session} holds {len(rows)} paths, more than the {args.count} asked for")
if [row[0] for row in rows] != sorted(row[0] for row in rows):
    sys.exit(f"worst_paths: {args.session} is not in order of slack")

check = CHECKS[side]
columns = ("Rank", "Slack (ps)", "Startpoint", "Endpoint", "Launch clock", "Capture clock")
table = [(str(rank), f"{slack:+.1f}", start, end, launch, capture)
         for rank, (slack, start, end, launch, capture) in enumerate(rows, start=1)]
widths = [max(len(cell) for cell in column) for column in zip(columns, *table)]
right = {0, 1}


def line(cells):
    return "  ".join(cell.rjust(width) if index in right else cell.ljust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()


text = [
    f"Worst {check} paths of lto, {mode} mode at {corner}, one path for each endpoint",
    f"Database   {database}",
    f"Parasitics {parasitics}",
    "",
    line(columns),
    line(["-" * width for width in widths]),
    *(line(row) for row in table),
]
if len(rows) < args.count:
    text += ["", f"Only {len(rows)} {check} paths were found, of the {args.count} asked for."]

with open(args.out, "w") as stream:
    stream.write("\n".join(text) + "\n")
print("\n".join(text) + "\n")
