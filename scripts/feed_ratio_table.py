#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# feed_ratio_table.py  FF/SS table of the sink feed chains
# ----------------------------------------------------------------------------
"""Prints the specification's table of feed chain delays at SS and FF from
the two JSON files that scripts/feed_ratio.tcl writes on one database."""

import argparse
import json
import sys

STAGE_CODES = {"feed": "F", "repeater": "R", "trim": "T", "driver": "D"}


def load(path, corner):
    with open(path) as handle:
        data = json.load(handle)
    if data.get("corner", "").upper() != corner:
        raise SystemExit(f"feed_ratio_table: {path} is not an {corner} measurement")
    return data


def short_pin(pin):
    instance, _, terminal = pin.rpartition("/")
    parts = instance.split(".")
    return f"{parts[1]}/{terminal}" if len(parts) > 2 else pin


def ratio(slow, fast):
    if slow <= 0:
        raise SystemExit(f"feed_ratio_table: SS delay {slow} ps cannot be divided by")
    return fast / slow


def rows(slow, fast):
    sinks_fast = {sink["pin"]: sink for sink in fast["sinks"]}
    if {sink["pin"] for sink in slow["sinks"]} != set(sinks_fast):
        raise SystemExit("feed_ratio_table: the two corners list different sinks")
    for sink in slow["sinks"]:
        other = sinks_fast[sink["pin"]]
        kinds = [stage["kind"] for stage in sink["stages"]]
        if kinds != [stage["kind"] for stage in other["stages"]]:
            raise SystemExit(f"feed_ratio_table: {sink['pin']} has other stages at FF")
        yield [
            short_pin(sink["pin"]),
            "".join(STAGE_CODES[kind] for kind in kinds),
            f"{sink['length_um']:.1f}",
            f"{sink['chain_delay_ps']:.1f}",
            f"{other['chain_delay_ps']:.1f}",
            f"{ratio(sink['chain_delay_ps'], other['chain_delay_ps']):.2f}",
            f"{ratio(sink['cell_delay_ps'], other['cell_delay_ps']):.2f}",
            f"{ratio(sink['wire_delay_ps'], other['wire_delay_ps']):.2f}",
            f"{ratio(sink['tap_to_mean_ps'], other['tap_to_mean_ps']):.2f}",
        ]


def table(header, body):
    widths = [max(len(text) for text in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", help="feed_ratio.tcl JSON at SS")
    parser.add_argument("fast", help="feed_ratio.tcl JSON at FF")
    args = parser.parse_args()
    slow, fast = load(args.slow, "SS"), load(args.fast, "FF")
    if slow.get("database") != fast.get("database"):
        raise SystemExit("feed_ratio_table: the two files come from different databases")
    body = list(rows(slow, fast))
    header = ["Sink", "Stages", "Wire (um)", "SS (ps)", "FF (ps)", "FF/SS", "Cells", "Wire", "Tree"]
    print(table(header, body))
    total_slow = sum(sink["chain_delay_ps"] for sink in slow["sinks"])
    total_fast = sum(sink["chain_delay_ps"] for sink in fast["sinks"])
    print(f"\nall chains: {total_slow:.1f} ps at SS, {total_fast:.1f} ps at FF, "
          f"FF/SS {ratio(total_slow, total_fast):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
