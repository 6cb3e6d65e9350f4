#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

SAMPLE_BITS = 12
STRIP_LANES = [0, 4, 1, 5, 2, 6, 3, 7]
SIDES = ("south", "north", "west", "east")


def fail(message):
    print(f"handoff_pin_order: FAIL {message}")
    sys.exit(1)


# The capture strip's order, as the block specification gives it.
def strip_order():
    order = ["adc_shot_start"]
    for lane in STRIP_LANES:
        for gain in ("hg", "lg"):
            order += [f"adc_{gain}_sample[{lane * SAMPLE_BITS + bit}]" for bit in reversed(range(SAMPLE_BITS))]
    order += [f"spec_data[{bit}]" for bit in reversed(range(32))]
    return order + ["spec_valid", "spec_last", "spec_ready"]


def simple_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(headings), rule, *[line(row) for row in rows], rule]


def heading(title, underline):
    return [title, underline * len(title), ""]


# One set's two pin rows. A row on the south or north edge runs from west to east, and its
# position is x; on the west or east edge it runs from north to south, and its position is y.
def edge_tables(pins_path, front_side, control_side, underline):
    if {front_side, control_side} not in ({"south", "north"}, {"west", "east"}):
        fail(f"the front-end and control rows must be on opposite edges, not {front_side} and {control_side}")
    along, direction = ("x", "from west to east") if front_side in ("south", "north") else ("y", "from north to south")

    pins = []
    lines = Path(pins_path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["pin", "direction", "side"]:
        fail(f"{pins_path} is not a pin table")
    for line in lines[1:]:
        name, pin_direction, side, layer, x, y = line.split("\t")
        pins.append(dict(name=name, direction=pin_direction, side=side, layer=layer, x=float(x), y=float(y)))
    def row(side):
        return sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: pin[along], reverse=along == "y")
    front = row(front_side)
    control = row(control_side)
    others = [pin["name"] for pin in pins if pin["side"] not in (front_side, control_side)]
    if others:
        fail(f"{pins_path}: pins off the {front_side} and {control_side} edges: {', '.join(others)}")

    expected = strip_order()
    placed = [pin["name"] for pin in front]
    if placed != expected:
        at = next((index for index, (one, other) in enumerate(zip(placed, expected)) if one != other),
                  min(len(placed), len(expected)))
        fail(f"{pins_path}: the {front_side} edge departs from the capture strip's order at position {at + 1}: "
             f"{placed[at] if at < len(placed) else 'nothing'} where {expected[at] if at < len(expected) else 'nothing'} belongs")

    layers = sorted({pin["layer"] for pin in pins})
    rows = []
    for number, pin in enumerate(front, 1):
        match = re.fullmatch(r"adc_(hg|lg)_sample\[(\d+)\]", pin["name"])
        lane, gain, bit = "", "", ""
        if match:
            index = int(match.group(2))
            lane, bit = index // SAMPLE_BITS, index % SAMPLE_BITS
            gain = {"hg": "high", "lg": "low"}[match.group(1)]
        rows.append([number, f"``{pin['name']}``", pin["direction"], lane, gain, bit, f"{pin[along]:.3f}"])
    front_table = simple_table(["No.", "Pin", "Direction", "Lane", "Gain", "Bit", f"{along} (um)"], rows)
    rows = [[number, f"``{pin['name']}``", pin["direction"], f"{pin[along]:.3f}"] for number, pin in enumerate(control, 1)]
    control_table = simple_table(["No.", "Pin", "Direction", f"{along} (um)"], rows)

    text = [
        *textwrap.wrap(f"The pins are listed as placed in the final layout, {direction}, all on "
                       f"{', '.join(layers)}. The {along} position is the centre of the pin in the block's coordinates.", 92),
        "",
        *heading(f"{front_side.capitalize()} edge", underline),
        *textwrap.wrap(f"The {len(front)} {front_side} pins follow the capture strip's order. Lane is the sub-ADC lane "
                       "(sample index), and bit 11 is the most significant bit of a sample.", 92),
        "",
        *front_table,
        "",
        *heading(f"{control_side.capitalize()} edge", underline),
        *control_table,
        "",
    ]
    return text, f"{len(front)} {front_side} and {len(control)} {control_side} pins"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="the hand-off pin table")
    parser.add_argument("--front-end-side", choices=SIDES, default="south")
    parser.add_argument("--control-side", choices=SIDES, default="north")
    parser.add_argument("--part", nargs=4, action="append", default=[], metavar=("TITLE", "PINS", "FRONT", "CONTROL"),
                        help="another set's pin table and sides, as a part of its own (repeat)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for title, pins, front_side, control_side in arguments.part:
        for side in (front_side, control_side):
            if side not in SIDES:
                fail(f"part {title}: side '{side}' is none of {', '.join(SIDES)}")
    tables = [arguments.pins] + [pins for _, pins, _, _ in arguments.part]
    for pins in tables:
        if not Path(pins).is_file():
            fail(f"no pin table {pins}")

    if arguments.part:
        sets = " and ".join(Path(pins).parent.name for pins in tables)
        text = [
            *textwrap.wrap(f"Generated by scripts/handoff_pin_order.py from the hand-off pin tables of {sets}; "
                           "rebuild it with make pin-order after their hand-offs, and do not edit it by hand.", 92,
                           initial_indent=".. ", subsequent_indent="   "),
            "",
        ]
    else:
        text = [
            f".. Generated by scripts/handoff_pin_order.py from the hand-off pin table ({Path(arguments.pins).name});",
            "   rebuild it with make pin-order after make handoff, and do not edit it by hand.",
            "",
        ]
    body, counts = edge_tables(arguments.pins, arguments.front_end_side, arguments.control_side, "~")
    text += body
    summary = [counts]
    for title, pins, front_side, control_side in arguments.part:
        body, counts = edge_tables(pins, front_side, control_side, "^")
        text += [*heading(title, "~"), *body]
        summary.append(f"{title}: {counts}")
    Path(arguments.out).write_text("\n".join(text))
    print(f"handoff_pin_order: {arguments.out}, {', '.join(summary)}")


main()
