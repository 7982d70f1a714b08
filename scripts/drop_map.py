#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py  Picture of the static IR drop of one rail
# ----------------------------------------------------------------------------

"""Draw the IR drop that a sign-off run read at every cell supply pin.

The sign-off IR check leaves NET.voltage.csv (instance, terminal, layer, x, y,
voltage) and NET.tcl, which holds the supply it analysed. Each pixel shows the
worst drop of the pins inside it, from dark blue (none) to red (the scale's
top); pixels without a pin stay white.
"""

import argparse
import csv
import re
import struct
import sys
import zlib


def supply_volts(tcl_path):
    text = open(tcl_path).read()
    found = re.search(r'set ::so::volts "([0-9.]+)"', text)
    if not found:
        sys.exit(f"drop_map: no supply voltage in {tcl_path}")
    return float(found.group(1))


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 140, 220)), (0.6, (250, 220, 40)),
             (0.8, (245, 130, 20)), (1.0, (200, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale-mv", type=float, default=14.0, help="drop drawn in red")
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--size-um", type=float, nargs=2, default=[238.086, 148.770])
    args = parser.parse_args()

    volts = supply_volts(f"{args.ir}/{args.net}.tcl")
    width = int(args.size_um[0] / args.pixel_um) + 1
    height = int(args.size_um[1] / args.pixel_um) + 1
    worst = [[None] * width for _ in range(height)]
    drops = []
    with open(f"{args.ir}/{args.net}.voltage.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected columns {header}")
        for row in reader:
            x, y, v = float(row[3]), float(row[4]), float(row[5])
            drop = (volts - v if args.net == "VDD" else v) * 1000.0
            drops.append(drop)
            i, j = int(x / args.pixel_um), int(y / args.pixel_um)
            if 0 <= i < width and 0 <= j < height:
                if worst[j][i] is None or drop > worst[j][i]:
                    worst[j][i] = drop
    if not drops:
        sys.exit("drop_map: no pins in the voltage file")

    rows = []
    for j in reversed(range(height)):
        row = []
        for i in range(width):
            pixel = (255, 255, 255) if worst[j][i] is None else colour(worst[j][i] / args.scale_mv)
            row.extend(pixel)
        rows.append(row)
    write_png(args.out, width, height, rows)

    drops.sort()
    print(f"drop_map: {args.net} worst {drops[-1]:.1f} mV ({drops[-1] / (10 * volts):.2f}% of {volts} V), "
          f"99th percentile {drops[int(0.99 * (len(drops) - 1))]:.1f} mV, "
          f"median {drops[len(drops) // 2]:.1f} mV over {len(drops)} pins; red is {args.scale_mv} mV")


if __name__ == "__main__":
    main()
