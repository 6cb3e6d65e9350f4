#!/usr/bin/env python3
"""Global-route overflow of a layout, from the global router's congestion report.

Each entry of the report is one gcell whose edge carries more wires than its derated capacity;
its "congestion" is the number of tracks over. The report prints the count of such gcell edges
and the tracks over, split by direction and by 100 um tile, with the worst gcells, and the same
count for each --compare report beside it. No overflow is the aim and no gate: the script exits 0
whatever the figure, and 1 only if a report is missing or holds an entry it cannot read.
"""
import argparse
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (?P<direction>Horizontal|Vertical) congestion\s*\n"
    r"\s*srcs:(?P<sources>[^\n]*)\n"
    r"\s*comment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) congestion:(?P<over>\d+)\s*\n"
    r"\s*bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\)")


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"overflow: FAIL cannot read {path}: {error}")
    entries = [match.groupdict() for match in ENTRY.finditer(text)]
    if text.count("violation type:") != len(entries):
        sys.exit(f"overflow: FAIL {path} has {text.count('violation type:')} entries, {len(entries)} read")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="the layout's congestion report")
    parser.add_argument("--name", required=True, help="the layout's name")
    parser.add_argument("--compare", action="append", default=[], metavar="NAME=REPORT",
                        help="another layout's congestion report, counted beside (repeat for more)")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size for the split, um")
    parser.add_argument("--worst", type=int, default=10, help="worst gcells listed")
    options = parser.parse_args()

    entries = read_report(options.report)
    tracks = sum(int(entry["over"]) for entry in entries)
    print(f"overflow: {options.name}: {len(entries)} gcell edges over the derated capacity, {tracks} tracks over")
    for direction in ("Horizontal", "Vertical"):
        chosen = [entry for entry in entries if entry["direction"] == direction]
        print(f"overflow:   {direction.lower()} {len(chosen)} edges, {sum(int(e['over']) for e in chosen)} tracks")

    tiles = collections.Counter()
    for entry in entries:
        x = float(entry["x0"]) // options.tile * options.tile
        y = float(entry["y0"]) // options.tile * options.tile
        tiles[(x, y)] += int(entry["over"])
    if tiles:
        print(f"overflow: tracks over by {options.tile:g} um tile (lower left x, y)")
        for (x, y), over in sorted(tiles.items(), key=lambda item: (-item[1], item[0])):
            print(f"overflow:   {x:7.0f} {y:7.0f}  {over:4d}")
        print(f"overflow: worst {min(options.worst, len(entries))} gcells")
        for entry in sorted(entries, key=lambda e: (-int(e["over"]), float(e["x0"]), float(e["y0"])))[:options.worst]:
            print(f"overflow:   ({float(entry['x0']):.1f}, {float(entry['y0']):.1f}) {entry['direction'].lower():10s} "
                  f"capacity {entry['capacity']:>3s} usage {entry['usage']:>3s} over {entry['over']}")

    for compared in options.compare:
        name, _, path = compared.partition("=")
        if not name or not path:
            sys.exit(f"overflow: FAIL '{compared}' is not NAME=REPORT")
        others = read_report(path)
        print(f"overflow: {name}: {len(others)} gcell edges, {sum(int(e['over']) for e in others)} tracks over")
    print(f"overflow: {'none' if not entries else 'not none'} in {options.name}; no overflow is the aim, not a gate")


if __name__ == "__main__":
    main()
