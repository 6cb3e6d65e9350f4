#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# CELL PINS
def read_cell_pins(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no cell LEF {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# LAYOUT NETS
def read_def_nets(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if not words or words[0] != "-":
                continue
            if section == "components":
                masters[words[1]] = words[2]
            else:
                nets[plain(words[1])] = parse_net(words)
    if not masters or not nets:
        raise CheckError(f"{path} has no components or no nets")
    return masters, nets


# Pins, non-default rule and the box of the routed points of a net statement.
def parse_net(words):
    pins = []
    rule = ""
    xs = []
    ys = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    routed = False
    last_x = last_y = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            routed = key in ("ROUTED", "FIXED", "COVER")
            if key == "NONDEFAULTRULE":
                rule = words[index + 2]
        elif word == "NEW":
            routed = True
            last_x = last_y = None
        elif word == "RECT":
            index += 6
            continue
        elif word == "(" and routed and index + 3 < len(words) and words[index + 3] == ")":
            x, y = words[index + 1], words[index + 2]
            last_x = last_x if x == "*" else int(x)
            last_y = last_y if y == "*" else int(y)
            if last_x is not None and last_y is not None:
                xs.append(last_x)
                ys.append(last_y)
            index += 4
            continue
        index += 1
    return {"pins": pins, "rule": rule, "xs": (min(xs), max(xs)) if xs else None,
            "ys": (min(ys), max(ys)) if ys else None}


def half_perimeter_um(net, dbu):
    if net["xs"] is None:
        return 0.0
    return (net["xs"][1] - net["xs"][0] + net["ys"][1] - net["ys"][0]) / dbu


# NET SET
def net_of_pins(nets):
    return {pin: name for name, net in nets.items() for pin in net["pins"]}


def cell_role(master, directions):
    pins = directions.get(master)
    if pins is None:
        raise CheckError(f"cell {master} is in no cell LEF")
    inputs = [pin for pin, kind in pins.items() if kind == "INPUT"]
    outputs = [pin for pin, kind in pins.items() if kind == "OUTPUT"]
    if "CLK" in inputs and "GCLK" in outputs:
        return "gate", "GCLK"
    if len(inputs) == 1 and len(outputs) == 1:
        return "repeater", outputs[0]
    if not outputs:
        return "diode", None
    return "sink", None


def clock_trunk(port, nets, masters, directions, pin_net):
    root = None
    for name, net in nets.items():
        if ("PIN", port) in net["pins"]:
            root = name
    if root is None:
        raise CheckError(f"no net on the clock port {port}")
    trunk = []
    leaves = 0
    pending = [root]
    while pending:
        name = pending.pop()
        below = []
        ends_here = False
        for inst, pin in nets[name]["pins"]:
            if inst == "PIN":
                continue
            master = masters[inst]
            if directions[master].get(pin) != "INPUT":
                continue
            role, output = cell_role(master, directions)
            if role == "diode":
                continue
            if role == "repeater" or (role == "gate" and pin == "CLK"):
                below.append(pin_net.get((inst, output)))
            else:
                ends_here = True
        if ends_here:
            leaves += 1
            continue
        trunk.append(name)
        pending.extend(net for net in below if net)
    return trunk, leaves


# The half perimeter is that of the routed wires, a little over the pin box that the tree builder
# measures, so a net just under its spacing length can come in here.
def tree_nets(tree, nets, spaced_length, dbu):
    pattern = re.compile(rf"^{re.escape(tree)}_tree_net_(\d+)_(\d+)$")
    members = [name for name in nets if pattern.match(name)]
    if not members:
        raise CheckError(f"no nets of the {tree} tree")
    # The root net feeds the top level of the tree's own buffers. Where the source is a buffer,
    # that buffer is the top and its output the root.
    buffer_pattern = re.compile(rf"^{re.escape(tree)}_tree_(\d+)_\d+$")
    levels = {}
    for name, net in nets.items():
        for cell, pin in net["pins"]:
            match = buffer_pattern.match(cell)
            if match and pin == "A":
                levels.setdefault(int(match.group(1)), set()).add(name)
    if not levels:
        raise CheckError(f"no buffers of the {tree} tree")
    top_level = min(levels)
    root = sorted(levels[top_level])
    if len(root) != 1:
        raise CheckError(f"no single root net into the level {top_level} buffers of the {tree} tree")
    chosen = root + sorted(name for name in members
                           if half_perimeter_um(nets[name], dbu) > spaced_length
                           or nets[name]["rule"])
    return chosen, len(members)


# PARASITICS
# Capacitances in the units of the file; names by their plain form.
def read_spef(path, wanted):
    names = {}
    scale = None
    net_ids = set()
    pin_net = {}
    sections = {}
    coupling_lines = 0
    net_id = None
    record = None
    in_map = False
    in_net = False
    in_caps = False
    with open(path) as spef:
        for line in spef:
            if in_map:
                if line[:1] == "*" and line[1:2].isdigit():
                    key, _, value = line.rstrip("\n").partition(" ")
                    names[key] = plain(value.strip())
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                net_id = words[1]
                net_ids.add(net_id)
                name = names.get(net_id, plain(net_id))
                record = None
                if name in wanted:
                    record = {"id": net_id, "total": float(words[2]), "ground": 0.0, "couplings": [], "pins": set()}
                    sections[name] = record
                in_net = True
                continue
            if line.startswith("*C_UNIT"):
                words = line.split()
                factor = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if factor is None:
                    raise CheckError(f"{path}: capacitance unit {words[2]} not known")
                scale = float(words[1]) * factor
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if not in_net:
                continue
            if line.startswith("*I ") or line.startswith("*P "):
                node = line.split()[1]
                pin_net[node] = net_id
                if record is not None:
                    record["pins"].add(node)
                continue
            if line.startswith("*"):
                in_caps = line.startswith("*CAP")
                if line.startswith("*END"):
                    in_net = False
                continue
            if not in_caps:
                continue
            words = line.split()
            if len(words) == 4:
                coupling_lines += 1
                if record is not None:
                    record["couplings"].append((words[1], words[2], float(words[3])))
            elif len(words) == 3:
                if record is not None:
                    record["ground"] += float(words[2])
            elif words:
                raise CheckError(f"{path}: capacitance line not parsed: {line.strip()}")
    if scale is None:
        raise CheckError(f"{path} has no *C_UNIT line")
    if coupling_lines == 0:
        raise CheckError(f"{path} holds no coupling capacitance at all: the extraction grounded every "
                         "coupling. Extraction with the kit's pattern rules rather than the LEF's RC "
                         "values, and a coupling threshold below the couplings of interest, writes them.")
    return names, net_ids, pin_net, sections, scale


def net_of_node(node, net_ids, pin_net):
    if node in pin_net:
        return pin_net[node]
    base = node.split(":")[0]
    if base in net_ids:
        return base
    raise CheckError(f"SPEF node {node} is on no net")


def coupling_figures(name, record, names, net_ids, pin_net, scale, supplies):
    own = record["id"]
    signal = 0.0
    supply = 0.0
    neighbours = {}
    for first, second, value in record["couplings"]:
        other = second if net_of_node(first, net_ids, pin_net) == own else first
        other_net = net_of_node(other, net_ids, pin_net)
        if other_net == own:
            raise CheckError(f"{name}: coupling {first} {second} joins the net to itself")
        other_name = names.get(other_net, other_net)
        if other_name in supplies:
            supply += value
        else:
            signal += value
            neighbours[other_name] = neighbours.get(other_name, 0.0) + value
    total = record["total"]
    summed = record["ground"] + signal + supply
    if abs(summed - total) > 1e-6 + 1e-3 * total:
        raise CheckError(f"{name}: its capacitances add to {summed:g}, its total is {total:g}")
    worst = max(neighbours.items(), key=lambda item: item[1]) if neighbours else ("", 0.0)
    return {"total_ff": total * scale * 1000, "signal_ff": signal * scale * 1000,
            "supply_ff": supply * scale * 1000,
            "worst_neighbour": worst[0], "worst_neighbour_ff": worst[1] * scale * 1000,
            "ratio": signal / total if total > 0 else 0.0}


# EXTRACTION RULES
# Farthest spacing at which the run's extraction rules give any lateral coupling, by conductor level.
def coupling_reach(run):
    rules = None
    for log in sorted(glob.glob(os.path.join(run, "parasitics", "*.log"))):
        with open(log) as text:
            match = re.search(r"Reading extraction model file (\S+)", text.read())
        if match:
            rules = match.group(1)
            break
    if rules is None or not os.path.isfile(rules):
        return None, {}
    reach = {}
    level = None
    with open(rules) as table:
        for line in table:
            words = line.split()
            if len(words) >= 3 and words[0] == "Metal" and words[2] in ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER"):
                level = int(words[1])
            elif len(words) >= 3 and words[0] == "Metal":
                level = None
            elif level is not None and len(words) == 4:
                try:
                    distance, coupling = float(words[0]), float(words[1])
                except ValueError:
                    continue
                if coupling > 0:
                    reach[level] = max(reach.get(level, 0.0), distance)
    return rules, reach


# REPORT
def print_row(group, name, net, figures, dbu, limit):
    status = "over" if figures["ratio"] > limit else ""
    print(f"{group:<20} {name:<28} {net['rule'] or '-':<11} {half_perimeter_um(net, dbu):8.1f} "
          f"{figures['total_ff']:9.2f} {figures['signal_ff']:10.2f} {figures['supply_ff']:9.2f} "
          f"{100 * figures['ratio']:6.1f}% {figures['worst_neighbour'][:32] or '-':<32} "
          f"{figures['worst_neighbour_ff']:6.2f} {status}")


def main():
    parser = argparse.ArgumentParser(description="Coupled share of the capacitance of the clock trunks and the long tree nets.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the run's layout/final.def)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, once for each library")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--tree", action="append", default=[], help="fanout tree name")
    parser.add_argument("--spaced-length", type=float, default=400.0, help="um of half perimeter")
    parser.add_argument("--limit", type=float, default=0.10, help="largest coupled share")
    parser.add_argument("--corner", action="append", default=[], help="SPEF corner (default: every one)")
    args = parser.parse_args()

    try:
        if not args.lef or not (args.clock or args.tree):
            raise CheckError("give the cell LEFs and the clock ports or trees")
        directions = read_cell_pins(args.lef)
        layout = args.layout or os.path.join(args.run, "layout", "final.def")
        masters, nets = read_def_nets(layout)
        dbu = 1000.0
        with open(layout) as header:
            for line in header:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = float(match.group(1))
                    break
        pin_net = net_of_pins(nets)

        chosen = []
        for port in args.clock:
            trunk, leaves = clock_trunk(port, nets, masters, directions, pin_net)
            print(f"clock {port}: {len(trunk)} nets above its {leaves} leaf nets")
            chosen += [(f"clock {port}", name) for name in trunk]
        for tree in args.tree:
            members, count = tree_nets(tree, nets, args.spaced_length, dbu)
            print(f"tree {tree}: its root net and {len(members) - 1} of its {count} nets, those over "
                  f"{args.spaced_length:g} um of half perimeter or with a non-default rule")
            chosen += [(f"tree {tree}", name) for name in members]
        if not chosen:
            raise CheckError("no nets to check")

        if args.corner:
            spefs = [os.path.join(args.run, "parasitics", f"{corner}.spef") for corner in args.corner]
        else:
            spefs = sorted(glob.glob(os.path.join(args.run, "parasitics", "*.spef")),
                           key=lambda path: (not os.path.basename(path).startswith("slow"), path))
        if not spefs:
            raise CheckError(f"no SPEF in {args.run}/parasitics")
        wanted = {name for _, name in chosen}
        supplies = {"VDD", "VSS"}

        results = []
        for spef in spefs:
            if not os.path.isfile(spef):
                raise CheckError(f"no SPEF {spef}")
            corner = os.path.basename(spef)[:-len(".spef")]
            names, net_ids, spef_pin_net, sections, scale = read_spef(spef, wanted)
            missing = sorted(wanted - set(sections))
            if missing:
                raise CheckError(f"{corner}: the SPEF lacks {len(missing)} of the nets ({', '.join(missing[:3])})")
            figures = [(group, name, coupling_figures(name, sections[name], names, net_ids, spef_pin_net,
                                                      scale, supplies))
                       for group, name in chosen]
            figures.sort(key=lambda row: (row[0], -row[2]["ratio"]))
            results.append((corner, spef, scale, figures))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"trunk coupling: FAIL: {error}")
        return 1

    # Every net at the first corner, the nets over the limit at the others.
    header = (f"{'group':<20} {'net':<28} {'rule':<11} {'hpwl um':>8} {'total fF':>9} {'coupled fF':>10} "
              f"{'supply fF':>9} {'ratio':>7} {'worst neighbour':<32} {'fF':>6}")
    worst_overall = None
    failures = []
    for number, (corner, spef, scale, figures) in enumerate(results):
        over = [row for row in figures if row[2]["ratio"] > args.limit]
        print()
        print(f"corner {corner} ({spef}, capacitance unit {scale:g} pF)")
        print(header)
        for group, name, figure in (figures if number == 0 else over):
            print_row(group, name, nets[name], figure, dbu, args.limit)
        group, name, figure = max(figures, key=lambda row: row[2]["ratio"])
        print(f"corner {corner}: {len(figures)} nets, {len(over)} over {100 * args.limit:g}%, worst {name} "
              f"({group}) at {100 * figure['ratio']:.1f}%")
        if over:
            failures.append(corner)
        if worst_overall is None or figure["ratio"] > worst_overall[3]:
            worst_overall = (corner, group, name, figure["ratio"])

    # Coupling that the rules do not model shows as ground capacitance and lowers every ratio.
    rules, reach = coupling_reach(args.run)
    print()
    if rules:
        levels = ", ".join(f"level {level} {distance:g} um" for level, distance in sorted(reach.items()))
        print(f"note: {os.path.basename(rules)} couples wires laterally up to {levels}; "
              "wider spacing is ground capacitance")
    else:
        print("note: the extraction rules were not found in the run's parasitics logs")
    print("note: pin capacitance is not in the SPEF and is left out of the totals")
    corner, group, name, ratio = worst_overall
    print(f"trunk coupling: worst {name} ({group}) at {100 * ratio:.1f}% in {corner}, limit "
          f"{100 * args.limit:g}%")
    print(f"trunk coupling: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
