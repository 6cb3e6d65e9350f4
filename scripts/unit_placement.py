#!/usr/bin/env python3
"""Where each unit's cells stand in a placed DEF: the middle 80% of their x and y."""
import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if parts[0] in ("u_frontend", "u_backend") and len(parts) > 2:
        return parts[0] + "." + re.sub(r"\[\d+\]", "[n]", parts[1])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--min-cells", type=int, default=50)
    args = parser.parse_args()

    units = defaultdict(list)
    units_per_micron = None
    inside = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    units[unit_of(match.group(1))].append((int(match.group(2)), int(match.group(3))))
    if not units or units_per_micron is None:
        sys.exit(f"unit_placement: no placed components or units in {args.def_file}")

    print(f"Placed units of {args.def_file}, middle 80% of each unit's cells in um")
    print(f"{'Unit':32s} {'Cells':>6s} {'x from':>8s} {'x to':>8s} {'y from':>8s} {'y to':>8s}")
    for unit in sorted(units):
        points = units[unit]
        if len(points) < args.min_cells:
            continue
        count = len(points)
        xs = sorted(x / units_per_micron for x, _ in points)
        ys = sorted(y / units_per_micron for _, y in points)
        low, high = count // 10, (9 * count) // 10
        print(f"{unit:32s} {count:6d} {xs[low]:8.0f} {xs[high]:8.0f} {ys[low]:8.0f} {ys[high]:8.0f}")


if __name__ == "__main__":
    main()
