#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

BIN = 5.0   # um, spatial index cell
SLACK = 0.006   # um, coordinates in the current maps are rounded to 0.1 nm, shapes sit on a 5 nm grid

# The solver joins a via to the nearest nodes of the grid on its two layers, which can lie some
# microns from the via itself, so each via resistor goes to the nearest via on its cut layer.
VIA_REACH = 6.0   # um


class CheckError(Exception):
    pass


def check_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    return path


def lef_statements(path):
    with open(check_file(path)) as lef:
        for line in lef:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield words


# TECHNOLOGY LEF
def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    layer = via = None
    via_layer = None
    for words in lef_statements(path):
        key = words[0]
        if key == "LAYER" and via is None and len(words) == 2:
            layer = {"name": words[1], "type": None, "density": None}
            layers[words[1]] = layer
            order.append(words[1])
        elif key in ("VIA", "VIARULE", "ViaRULE") and len(words) >= 2 and layer is None:
            via = {"name": words[1], "rects": {}}
            vias[words[1]] = via
        elif layer is not None:
            if key == "TYPE":
                layer["type"] = words[1]
            elif key == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and words[2] != "WIDTH":
                layer["density"] = float(words[2])
            elif key == "END" and len(words) > 1 and words[1] == layer["name"]:
                layer = None
        elif via is not None:
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT" and via_layer:
                rect = tuple(float(value) for value in words[1:5])
                via["rects"].setdefault(via_layer, []).append(rect)
            elif key == "END" and len(words) > 1 and words[1] == via["name"]:
                via = via_layer = None
    for name in list(layers):
        if layers[name]["type"] not in ("ROUTING", "CUT"):
            order.remove(name)
    return layers, order, vias


def cut_between(order, layers, lower, upper):
    if lower not in order or upper not in order:
        raise CheckError(f"layer {lower} or {upper} is not in the technology LEF")
    low, high = sorted((order.index(lower), order.index(upper)))
    between = [name for name in order[low + 1:high] if layers[name]["type"] == "CUT"]
    if len(between) != 1 or high - low != 2:
        raise CheckError(f"no single cut layer between {lower} and {upper}")
    return between[0]


# CELL SUPPLY PINS
def read_cell_supply_pins(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        supply = False
        layer = None
        for words in lef_statements(path):
            key = words[0]
            if key == "MACRO":
                macro = {"size": (0.0, 0.0), "rects": []}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin, supply, layer = words[1], False, None
            elif key == "USE" and pin:
                supply = words[1] in ("POWER", "GROUND")
            elif key == "LAYER" and pin:
                layer = words[1]
            elif key == "RECT" and pin and supply and layer:
                macro["rects"].append((layer, *(float(value) for value in words[1:5])))
            elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def place_rect(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "FE":
            corners.append((y, x))
        elif orient == "FW":
            corners.append((height - y, width - x))
        else:
            raise CheckError(f"orientation {orient} not known")
    xs = sorted(corner[0] for corner in corners)
    ys = sorted(corner[1] for corner in corners)
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


# LAYOUT
def def_statements(path, section):
    inside = False
    statement = []
    with open(check_file(path)) as layout:
        for line in layout:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                words = " ".join(statement).split()
                statement = []
                if words and words[0] == "-":
                    yield words


def read_def_units(path):
    with open(check_file(path)) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
            if words and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                break
    raise CheckError(f"{path} gives no distance units")


def read_def_vias(path, dbu, layers):
    """Cut layer, cut count, cut area and outline of every via that the layout uses, in um."""
    vias = {}
    for words in def_statements(path, "VIAS"):
        name = words[1]
        fields = {}
        rects = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key == "RECT":
                    layer = words[index + 2]
                    values = [int(value) / dbu for value in words[index + 3:index + 11] if value not in "()"]
                    rects.setdefault(layer, []).append(tuple(values[:4]))
                    index += 3
                    continue
                fields[key] = words[index + 2:]
            index += 1
        if "CUTSIZE" in fields:
            vias[name] = generated_via(name, fields, dbu)
        elif rects:
            vias[name] = via_from_rects(name, rects, layers)
        else:
            raise CheckError(f"via {name} in {path} has neither a rule nor rectangles")
    return vias


def generated_via(name, fields, dbu):
    def numbers(key, count, default=None):
        if key not in fields:
            if default is None:
                raise CheckError(f"via {name} has no {key}")
            return default
        return [int(value) / dbu for value in fields[key][:count]]

    bottom, cut, top = fields["LAYERS"][:3]
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"])[:2])
    origin_x, origin_y = numbers("ORIGIN", 2, [0.0, 0.0])
    offset = numbers("OFFSET", 4, [0.0, 0.0, 0.0, 0.0])
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    outline = [
        (-half_x - bottom_x + offset[0], -half_y - bottom_y + offset[1],
         half_x + bottom_x + offset[0], half_y + bottom_y + offset[1]),
        (-half_x - top_x + offset[2], -half_y - top_y + offset[3],
         half_x + top_x + offset[2], half_y + top_y + offset[3]),
    ]
    return {"cut": cut, "cuts": rows * columns, "area": cut_x * cut_y,
            "metal": {bottom: outline[0], top: outline[1]}, "origin": (origin_x, origin_y)}


def via_from_rects(name, rects, layers):
    cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    if len(cut_layers) != 1:
        raise CheckError(f"via {name} has no single cut layer")
    cut = cut_layers[0]
    areas = {round((x2 - x1) * (y2 - y1), 6) for x1, y1, x2, y2 in rects[cut]}
    if len(areas) != 1:
        raise CheckError(f"via {name} has cuts of different sizes")
    metal = {}
    for layer, shapes in rects.items():
        if layer != cut:
            metal[layer] = (min(s[0] for s in shapes), min(s[1] for s in shapes),
                            max(s[2] for s in shapes), max(s[3] for s in shapes))
    if len(metal) != 2:
        raise CheckError(f"via {name} has not two metal layers")
    return {"cut": cut, "cuts": len(rects[cut]), "area": areas.pop(),
            "metal": metal, "origin": (0.0, 0.0)}


def read_special_nets(path, dbu, def_vias, tech_vias):
    """Wires as (layer, rectangle) and vias as (name, x, y) of each supply net, in um."""
    nets = {}
    for words in def_statements(path, "SPECIALNETS"):
        wires = []
        vias = []
        nets[words[1]] = {"wires": wires, "vias": vias}
        layer = None
        width = 0.0
        points = []
        index = 2
        while index <= len(words):
            word = words[index] if index < len(words) else "NEW"
            if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD"):
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width / 2
                    if y1 == y2:
                        wires.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                    elif x1 == x2:
                        wires.append((layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))))
                    else:
                        raise CheckError(f"{path}: special wire on {layer} at ({x1}, {y1}) is not straight")
                if index >= len(words):
                    break
                points = []
                layer = words[index + 1 + (word == "SHIELD")]
                width = int(words[index + 2 + (word == "SHIELD")]) / dbu
                index += 3 + (word == "SHIELD")
            elif word == "(":
                end = words.index(")", index)
                if layer is not None:
                    last = points[-1] if points else (None, None)
                    x, y = words[index + 1], words[index + 2]
                    points.append((last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu))
                index = end + 1
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
            elif word == "+":
                index += 3 if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK", "USE") else 2
            elif layer is not None and (word in def_vias or word in tech_vias):
                vias.append((word, *points[-1]))
                index += 1
            else:
                index += 1
    return nets


def via_shapes(name, def_vias, tech_vias, layers):
    if name in def_vias:
        return def_vias[name]
    if name in tech_vias:
        shape = via_from_rects(name, tech_vias[name]["rects"], layers)
        def_vias[name] = shape
        return shape
    raise CheckError(f"via {name} is defined neither in the layout nor in the technology LEF")


def read_cells(path, dbu, cells):
    """Supply pin rectangles of every placed instance whose cell has them, in um."""
    shapes = []
    for words in def_statements(path, "COMPONENTS"):
        master = words[2]
        if master not in cells or not cells[master]["rects"]:
            continue
        if "(" not in words:
            continue
        at = words.index("(")
        origin = (int(words[at + 1]) / dbu, int(words[at + 2]) / dbu)
        orient = words[at + 4]
        for layer, *rect in cells[master]["rects"]:
            shapes.append((layer, place_rect(rect, origin, orient, cells[master]["size"])))
    return shapes


# SPATIAL INDEX
class Index:
    def __init__(self):
        self.bins = {}

    def add(self, key, rect, item):
        for bin_x in range(math.floor(rect[0] / BIN), math.floor(rect[2] / BIN) + 1):
            for bin_y in range(math.floor(rect[1] / BIN), math.floor(rect[3] / BIN) + 1):
                self.bins.setdefault((key, bin_x, bin_y), []).append((rect, item))

    def at(self, key, x, y):
        for rect, item in self.bins.get((key, math.floor(x / BIN), math.floor(y / BIN)), ()):
            if rect[0] - SLACK <= x <= rect[2] + SLACK and rect[1] - SLACK <= y <= rect[3] + SLACK:
                yield rect, item

    def nearest(self, key, x, y, reach):
        best = None
        steps = math.ceil(reach / BIN)
        for bin_x in range(math.floor(x / BIN) - steps, math.floor(x / BIN) + steps + 1):
            for bin_y in range(math.floor(y / BIN) - steps, math.floor(y / BIN) + steps + 1):
                for rect, item in self.bins.get((key, bin_x, bin_y), ()):
                    distance = math.hypot(rect[0] - x, rect[1] - y)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, item)
        return best[1] if best else None


def cross_width(rect, x1, y1, x2, y2):
    if y1 == y2:
        return rect[3] - rect[1]
    if x1 == x2:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


# CURRENT MAP
def segment_width(shapes, layer, x1, y1, x2, y2):
    """Narrowest cross-section of the shapes that hold the segment, else of those at its middle."""
    inside = {id(rect): rect for rect, _ in shapes.at(layer, x1, y1)}
    both = [rect for rect, _ in shapes.at(layer, x2, y2) if id(rect) in inside]
    if not both:
        both = [rect for rect, _ in shapes.at(layer, (x1 + x2) / 2, (y1 + y2) / 2)]
    if not both:
        return None
    return min(cross_width(rect, x1, y1, x2, y2) for rect in both)


def read_current_map(path):
    rows = []
    with open(check_file(path), newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"{path}: header not known: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
            except ValueError:
                raise CheckError(f"{path}:{number}: line not parsed: {','.join(row)}")
    if not rows:
        raise CheckError(f"{path} has no segments")
    return rows


def check_net(net, rows, layout, layers, order, def_vias, tech_vias, cell_shapes, margin):
    wires = Index()
    for layer, rect in layout["wires"]:
        wires.add(layer, rect, None)
    pins = Index()
    for layer, rect in cell_shapes:
        pins.add(layer, rect, None)
    placed_vias = Index()
    via_metal = Index()
    layout_vias = {}
    for number, (name, x, y) in enumerate(layout["vias"]):
        shape = via_shapes(name, def_vias, tech_vias, layers)
        layout_vias[shape["cut"]] = layout_vias.get(shape["cut"], 0) + 1
        centre = (x + shape["origin"][0], y + shape["origin"][1])
        for layer, rect in shape["metal"].items():
            placed = (rect[0] + centre[0], rect[1] + centre[1], rect[2] + centre[0], rect[3] + centre[1])
            via_metal.add(layer, placed, number)
        placed_vias.add(shape["cut"], (*centre, *centre), (number, shape, centre))

    items = {}
    via_currents = {}
    for lower, x1, y1, upper, x2, y2, current in rows:
        if lower == upper:
            width = segment_width(wires, lower, x1, y1, x2, y2)
            if width is None:
                width = segment_width(pins, lower, x1, y1, x2, y2)
            if width is None:
                width = segment_width(via_metal, lower, x1, y1, x2, y2)
            if width is None:
                raise CheckError(f"{net}: {lower} segment ({x1}, {y1}) to ({x2}, {y2}) lies on no shape")
            density = layer_density(layers, lower)
            items.setdefault(lower, []).append((current, density * width / 1000, (x1 + x2) / 2, (y1 + y2) / 2))
            continue
        cut = cut_between(order, layers, lower, upper)
        found = placed_vias.nearest(cut, (x1 + x2) / 2, (y1 + y2) / 2, VIA_REACH)
        if found is None:
            raise CheckError(f"{net}: {cut} between ({x1}, {y1}) and ({x2}, {y2}) has no via of the layout "
                             f"within {VIA_REACH:g} um")
        number, shape, centre = found
        total = via_currents.setdefault(number, [cut, shape, centre, 0.0])
        total[3] += current

    for cut, shape, centre, current in via_currents.values():
        density = layer_density(layers, cut)
        items.setdefault(cut, []).append((current / shape["cuts"], density * shape["area"] / 1000, *centre))

    table = []
    for layer in order:
        if layer not in items:
            continue
        worst = max(items[layer], key=lambda item: item[0] / item[1])
        over_margin = sum(1 for current, limit, _, _ in items[layer] if current > margin * limit)
        over_limit = sum(1 for current, limit, _, _ in items[layer] if current > limit)
        if layers[layer]["type"] == "CUT":
            kind = f"cuts of {len(items[layer])}/{layout_vias.get(layer, 0)} vias"
            count = sum(shape["cuts"] for cut, shape, _, _ in via_currents.values() if cut == layer)
        else:
            kind = "segments"
            count = len(items[layer])
        table.append((net, layer, count, kind, *worst, over_margin, over_limit))
    return table


def layer_density(layers, name):
    density = layers.get(name, {}).get("density")
    if density is None:
        raise CheckError(f"layer {name} has no DCCURRENTDENSITY AVERAGE in the technology LEF")
    return density


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Grid current density against the technology LEF's limits.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of cells whose supply pins carry grid current")
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the run's layout/final.def)")
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--margin", type=float, default=0.8, help="largest share of a limit that passes")
    args = parser.parse_args()

    try:
        layers, order, tech_vias = read_tech_lef(args.tech_lef)
        layout = args.layout or os.path.join(args.run, "layout", "final.def")
        dbu = read_def_units(layout)
        def_vias = read_def_vias(layout, dbu, layers)
        special = read_special_nets(layout, dbu, def_vias, tech_vias)
        cells = read_cell_supply_pins(args.cell_lef)
        cell_shapes = read_cells(layout, dbu, cells)
        nets = args.net or ["VDD", "VSS"]
        table = []
        for net in nets:
            if net not in special:
                raise CheckError(f"no special net {net} in {layout}")
            rows = read_current_map(os.path.join(args.run, "ir", f"{net}.current.csv"))
            table += check_net(net, rows, special[net], layers, order, def_vias, tech_vias, cell_shapes,
                               args.margin)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"current density: FAIL: {error}")
        return 1

    print(f"{'net':<5} {'layer':<10} {'items':>7} {'':<22} {'worst mA':>10} {'limit mA':>10} {'ratio':>7} "
          f"{'x um':>9} {'y um':>9} {'>' + format(100 * args.margin, 'g') + '%':>6} {'>100%':>6}")
    worst = None
    failed = False
    for net, layer, count, kind, current, limit, x, y, over_margin, over_limit in table:
        ratio = current / limit
        print(f"{net:<5} {layer:<10} {count:>7} {kind:<22} {1000 * current:10.5f} {1000 * limit:10.5f} {100 * ratio:6.1f}% "
              f"{x:9.3f} {y:9.3f} {over_margin:>6} {over_limit:>6}")
        failed |= over_margin > 0
        if worst is None or ratio > worst[2]:
            worst = (net, layer, ratio)
    print()
    print("Segments are held to density times the width of the narrowest shape that holds them, and every")
    print("via shares its current equally among its cuts, each held to density times the cut area. The")
    print("counts over the margin and over the limit are of segments and of vias.")
    print(f"current density: worst {worst[1]} of {worst[0]} at {100 * worst[2]:.1f}% of its limit, "
          f"margin {100 * args.margin:g}%")
    print(f"current density: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
