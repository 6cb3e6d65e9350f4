#!/usr/bin/env python3
"""Wire lengths of the crossbar's outputs in a placed or routed DEF.

Each net that a crossbar register drives (its Q pin) is measured by the half perimeter of the
box around its pins' cells, and the report gives their count, total, mean and longest, and the
distance from the crossbar's registers to each bank queue's registers, centre to centre. Used to
judge floorplans against each other. Exits 1 on a missing file or when no such net is found.
"""
import argparse
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="a placed or routed DEF")
    parser.add_argument("--prefix", default="u_backend.u_crossbar.", help="the crossbar's register names")
    parser.add_argument("--banks", type=int, default=8, help="the design's bank count")
    options = parser.parse_args()

    units = None
    places = {}
    nets = []
    section = None
    current = None
    try:
        handle = open(options.def_file)
    except OSError as error:
        sys.exit(f"crossbar wires: FAIL {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    current = []
                    nets.append(current)
                if current is not None and "+" not in line.split("(")[0][2:]:
                    current.extend((inst.replace("\\", ""), pin) for inst, pin in PIN.findall(line.split("+")[0]))
    if units is None:
        sys.exit(f"crossbar wires: FAIL {options.def_file} gives no units")

    lengths = []
    for pins in nets:
        if not any(inst.startswith(options.prefix) and pin == "Q" for inst, pin in pins):
            continue
        points = [places[inst] for inst, _ in pins if inst in places]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        lengths.append((max(xs) - min(xs) + max(ys) - min(ys)) / units)
    if not lengths:
        sys.exit(f"crossbar wires: FAIL no net driven by a {options.prefix}* register in {options.def_file}")
    print(f"crossbar wires: {len(lengths)} nets, total {sum(lengths):.0f} um, mean {sum(lengths) / len(lengths):.0f} um, "
          f"longest {max(lengths):.0f} um")

    def centre(prefix):
        points = [place for name, place in places.items() if name.startswith(prefix)]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points) / units, sum(p[1] for p in points) / len(points) / units)

    crossbar = centre(options.prefix)
    print(f"crossbar wires: crossbar registers centred at ({crossbar[0]:.0f}, {crossbar[1]:.0f}) um")
    for bank in range(options.banks):
        queue = centre(f"u_backend.g_queue[{bank}].")
        if queue is None:
            sys.exit(f"crossbar wires: FAIL no register of queue {bank}")
        print(f"crossbar wires: queue {bank} registers centred at ({queue[0]:.0f}, {queue[1]:.0f}) um, "
              f"{math.hypot(queue[0] - crossbar[0], queue[1] - crossbar[1]):.0f} um from the crossbar's")


if __name__ == "__main__":
    main()
