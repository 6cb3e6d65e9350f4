#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn and fill layers shown, with their colours
LAYERS = [
    ("Metal2", 10, 0, 0x1f78b4, 5),
    ("Metal2 fill", 10, 22, 0xa6cee3, 9),
    ("Metal3", 30, 0, 0xe31a1c, 5),
    ("Metal3 fill", 30, 22, 0xfb9a99, 9),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the region shown, in um")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, False)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for name, number, datatype, colour, pattern in LAYERS:
        if layout.find_layer(number, datatype) is None:
            print(f"fill picture: {arguments.gds} has no {name} ({number}/{datatype})")
            return 1
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    x0, y0, x1, y1 = arguments.box
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, db.DBox(x0, y0, x1, y1), False)
    print(f"fill picture: wrote {arguments.out}, {x1 - x0:g} x {y1 - y0:g} um at ({x0:g}, {y0:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
