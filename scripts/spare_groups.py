#!/usr/bin/env python3
"""Holds a layout's spare groups to the places that the placement stage gave them.

The placement stage writes each group's region and target (2_place_spare_groups.txt). In the
final DEF every group must still have all its cells, each within --reach um of the group's
target, the same cell masters in every group, at least --channels groups in bank channels, and a
group beside the register file and one at the front end. Exits 1 on any fault, also on a missing
or unreadable input.
"""
import argparse
import collections
import math
import re
import sys

LINE = re.compile(r"^(spare_g\d+)\s+(.+?)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--groups", required=True, help="the placement stage's spare group report")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--reach", type=float, default=40.0, help="the farthest a cell may stand from its target, um")
    parser.add_argument("--channels", type=int, required=True, help="the number of bank channels")
    options = parser.parse_args()
    faults = []

    def fault(message):
        faults.append(message)
        print(f"spare groups: FAIL {message}")

    groups = {}
    try:
        for line in open(options.groups):
            if line.startswith("#") or not line.strip():
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"spare groups: FAIL cannot read '{line.strip()}' in {options.groups}")
            groups[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    except OSError as error:
        sys.exit(f"spare groups: FAIL {error}")
    if not groups:
        sys.exit(f"spare groups: FAIL no group in {options.groups}")

    units = None
    cells = collections.defaultdict(list)
    try:
        with open(options.def_file) as handle:
            in_components = False
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    in_components = False
                elif in_components and line.lstrip().startswith("- spare_"):
                    match = COMPONENT.match(line)
                    if not match:
                        sys.exit(f"spare groups: FAIL cannot read '{line.strip()}' in {options.def_file}")
                    group = re.match(r"(spare_g\d+)_", match.group(1))
                    if group is None:
                        fault(f"{match.group(1)} belongs to no group")
                        continue
                    cells[group.group(1)].append((match.group(2), int(match.group(3)), int(match.group(4))))
    except OSError as error:
        sys.exit(f"spare groups: FAIL {error}")
    if units is None:
        sys.exit(f"spare groups: FAIL {options.def_file} gives no units")

    masters = None
    farthest = 0.0
    farthest_cell = ""
    for name, (region, target_x, target_y) in sorted(groups.items()):
        placed = cells.get(name, [])
        kinds = sorted(master for master, _, _ in placed)
        if masters is None:
            masters = kinds
        if not placed:
            fault(f"{name} ({region}) has no cell in the final layout")
            continue
        if kinds != masters:
            fault(f"{name} has the cells {kinds}, other groups {masters}")
        for master, x, y in placed:
            # the cell's origin, within a few um of its middle for cells this small
            distance = math.hypot(x / units - target_x, y / units - target_y)
            if distance > farthest:
                farthest = distance
                farthest_cell = f"a {master} of {name}"
            if distance > options.reach:
                fault(f"{name} ({region}): a {master} stands {distance:.1f} um from the target, more than {options.reach:g}")
    for name in sorted(set(cells) - set(groups)):
        fault(f"{name} is in the layout but not in the placement's groups")

    regions = collections.Counter(region.split()[0] for region, _, _ in groups.values())
    channel_regions = {region for region, _, _ in groups.values() if region.startswith("channel")}
    channel_names = {" ".join(region.split()[:3]) for region in channel_regions}
    if len(channel_names) < options.channels:
        fault(f"groups in {len(channel_names)} bank channels, {options.channels} expected")
    for label in ("register file", "front end"):
        if not any(region == label for region, _, _ in groups.values()):
            fault(f"no group beside the {label}")
    if faults:
        print(f"spare groups: FAIL, {len(faults)} faults")
        sys.exit(1)
    ends = f", {regions['end']} at the ends of the macro columns" if regions['end'] else ""
    print(f"spare groups: PASS, {len(groups)} groups of {len(masters)} cells, {regions['channel']} in "
          f"{len(channel_names)} bank channels, {regions['gap']} in gaps, {regions.get('span0', 0)} in the centre{ends}, "
          f"one beside the register file and one at the front end; farthest cell {farthest:.1f} um from its target "
          f"({farthest_cell})")


if __name__ == "__main__":
    main()
