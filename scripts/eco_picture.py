#!/usr/bin/env python3
"""Draws an ECO's layout from its DEF: the die, the macros, the base cells in grey, the spare
groups (spare_*) in blue and the ECO's own cells (eco1_* and the revision tie pairs) in red,
each of these two kinds ringed so that it shows at the picture's scale. Fill is left out.
Written with KLayout's Python module: python3 scripts/eco_picture.py --def D --lef L ... --out P.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# name, layer, fill colour, dither pattern (0 solid, 1 hollow)
LAYERS = [
    ("die", 1, 0x000000, 1),
    ("macros", 2, 0xb0b0b0, 0),
    ("base cells", 3, 0xdddddd, 0),
    ("spare groups", 4, 0x1f5fd0, 0),
    ("spare group rings", 5, 0x1f5fd0, 1),
    ("ECO cells", 6, 0xe01010, 0),
    ("ECO cell rings", 7, 0xe01010, 1),
]
FILL = re.compile(r"^sg13g2_(fill|decap)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a cell or macro LEF (repeat)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--ring", type=float, default=30.0, help="the rings' half width, um")
    options = parser.parse_args()
    sizes = read_sizes(options.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("plumbago_eco")
    layers = {name: layout.layer(number, 0) for name, number, _, _ in LAYERS}
    units = None
    die = None
    counts = {"base cells": 0, "spare groups": 0, "ECO cells": 0}
    groups = {}
    in_components = False
    with open(options.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master = match.group(1).replace("\\", ""), match.group(2)
                if FILL.match(master):
                    continue
                if master not in sizes:
                    print(f"eco picture: no LEF size for {master}")
                    return 1
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                width, height = sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = db.DBox(x, y, x + width, y + height)
                if master.startswith("RM_IHPSG13"):
                    kind = "macros"
                elif name.startswith("spare_"):
                    kind = "spare groups"
                elif name.startswith("eco1_") or name.startswith("u_regs.g_metal_revision"):
                    kind = "ECO cells"
                else:
                    kind = "base cells"
                counts[kind] = counts.get(kind, 0) + 1
                top.shapes(layers[kind]).insert(box)
                if kind == "spare groups":
                    group = name.split("_")[1]
                    groups[group] = groups.get(group, db.DBox()) + box
                elif kind == "ECO cells":
                    groups["eco"] = groups.get("eco", db.DBox()) + box
    # A ring round each spare group and one round the ECO's cells.
    for group, box in groups.items():
        ring_layer = layers["ECO cell rings" if group == "eco" else "spare group rings"]
        outer = box.enlarged(options.ring, options.ring)
        inner = outer.enlarged(-options.ring / 3, -options.ring / 3)
        ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
        top.shapes(ring_layer).insert(ring)
    if units is None or die is None:
        print(f"eco picture: {options.def_file} gives no units or die")
        return 1
    x0, y0, x1, y1 = (value / units for value in die)
    outline = db.Region(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)) - \
        db.Region(db.DBox(x0 + 2, y0 + 2, x1 - 2, y1 - 2).to_itype(layout.dbu))
    top.shapes(layers["die"]).insert(outline)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, number, colour, pattern in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    height = int(options.width * (y1 - y0) / (x1 - x0))
    view.save_image_with_options(options.out, options.width, height, 0, 0, 0, db.DBox(x0, y0, x1, y1), False)
    print(f"eco picture: wrote {options.out}: {counts['base cells']} base cells, {counts['macros']} macros, "
          f"{counts['spare groups']} spare cells, {counts['ECO cells']} ECO cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
