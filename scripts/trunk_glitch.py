#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trunk_coupling
from trunk_coupling import CheckError, plain


# LIBERTY
def read_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"no Liberty {path}")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;|(\w+)\s*\(([^)]*)\)\s*;')
    root = {"kind": "root", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["complex"][match.group(5)] = match.group(6)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: no single library group")
    return libraries[0]


def numbers(text):
    return [float(word) for word in re.split(r"[\s,\"]+", text) if word]


# Cells by name: pin directions and capacitances, and the delay tables of each output pin.
def liberty_cells(paths):
    cells = {}
    thresholds = set()
    for path in paths:
        library = read_liberty(path)
        load_unit = library["complex"].get("capacitive_load_unit", "").replace(" ", "").lower()
        if library["attributes"].get("time_unit") != "1ns" or load_unit != "1,pf":
            raise CheckError(f"{path}: the script takes Liberty times in ns and loads in pF")
        for key in ("input_threshold_pct_rise", "input_threshold_pct_fall"):
            if key in library["attributes"]:
                thresholds.add(float(library["attributes"][key]))
        templates = {group["name"]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
        for cell in library["groups"]:
            if cell["kind"] != "cell":
                continue
            pins = {}
            for group in cell["groups"]:
                if group["kind"] == "pin":
                    pins[group["name"]] = liberty_pin(group, {}, templates)
                elif group["kind"] == "bus":
                    for pin in group["groups"]:
                        if pin["kind"] == "pin" and ":" not in pin["name"]:
                            pins[pin["name"]] = liberty_pin(pin, group["attributes"], templates)
            cells[cell["name"]] = pins
    return cells, thresholds


def liberty_pin(group, inherited, templates):
    attributes = dict(inherited)
    attributes.update(group["attributes"])
    tables = []
    for timing in group["groups"]:
        if timing["kind"] != "timing":
            continue
        tables += [(table, templates) for table in timing["groups"] if table["kind"] in ("cell_rise", "cell_fall")]
    return {"direction": attributes.get("direction", ""),
            "capacitance": float(attributes["capacitance"]) if "capacitance" in attributes else None,
            "function": attributes.get("function", ""), "tables": tables}


# Rows by input slew, columns by load, whatever the template's order.
def delay_table(table, templates):
    template = templates.get(table["name"])
    if template is None:
        raise CheckError(f"delay table template {table['name']} not in its Liberty")
    variables = [template["attributes"].get(f"variable_{n}") for n in (1, 2)]
    indices = [numbers(table["complex"].get(f"index_{n}") or template["complex"].get(f"index_{n}", ""))
               for n in (1, 2)]
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table["complex"].get("values", ""))]
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        slews, loads = indices
    elif variables == ["total_output_net_capacitance", "input_net_transition"]:
        loads, slews = indices
        rows = [list(column) for column in zip(*rows)]
    else:
        raise CheckError(f"delay template {table['name']} is not by input slew and load")
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows) or len(loads) < 2:
        raise CheckError(f"delay table of template {table['name']} does not match its indices")
    return {"slews": slews, "loads": loads, "rows": rows}


# Delay slope against load at the middle input slew, between the two load points around the
# load (or the last two beyond the table), over ln 2. Ohm for pF and ns.
def output_resistance(cells, cell, pin, load_pf):
    pins = cells.get(cell)
    if pins is None or pin not in pins:
        raise CheckError(f"driver {cell}/{pin} is not in the Liberty")
    tables = pins[pin]["tables"]
    if not tables:
        raise CheckError(f"driver {cell}/{pin} has no delay table in the Liberty")
    worst = 0.0
    for group, templates in tables:
        table = delay_table(group, templates)
        loads = table["loads"]
        row = table["rows"][len(table["slews"]) // 2]
        upper = next((index for index, load in enumerate(loads) if load >= load_pf), len(loads) - 1)
        upper = min(max(upper, 1), len(loads) - 1)
        slope = (row[upper] - row[upper - 1]) / (loads[upper] - loads[upper - 1])
        worst = max(worst, slope * 1000.0 / math.log(2))
    return worst


def pin_capacitance(cells, cell, pin):
    pins = cells.get(cell)
    if pins is None or pin not in pins or pins[pin]["capacitance"] is None:
        raise CheckError(f"input pin {cell}/{pin} has no capacitance in the Liberty")
    return pins[pin]["capacitance"]


# PARASITICS
# Per wanted net: total, connections, resistance sum and coupling by other net, in pF and ohm.
def read_spef(path, wanted):
    if not os.path.isfile(path):
        raise CheckError(f"no SPEF {path}")
    names = {}
    net_ids = set()
    pin_net = {}
    records = {}
    c_scale = r_scale = None
    in_map = False
    section = None
    record = None
    net_id = None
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
                    record = {"id": net_id, "total": float(words[2]), "connections": [],
                              "couplings": [], "resistance": 0.0}
                    records[name] = record
                section = "net"
                continue
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                words = line.split()
                factors = {"PF": 1.0, "FF": 1e-3} if words[0] == "*C_UNIT" else {"OHM": 1.0, "KOHM": 1e3}
                factor = factors.get(words[2].upper())
                if factor is None:
                    raise CheckError(f"{path}: unit {words[2]} not known")
                if words[0] == "*C_UNIT":
                    c_scale = float(words[1]) * factor
                else:
                    r_scale = float(words[1]) * factor
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if section is None:
                continue
            if line.startswith("*I ") or line.startswith("*P "):
                words = line.split()
                pin_net[words[1]] = net_id
                if record is not None:
                    record["connections"].append((words[0], words[1], words[2]))
                continue
            if line.startswith("*"):
                section = {"*CAP": "cap", "*RES": "res", "*CONN": "net"}.get(line.split()[0], "net")
                if line.startswith("*END"):
                    section = None
                continue
            if record is None:
                continue
            words = line.split()
            if section == "cap" and len(words) == 4:
                record["couplings"].append((words[1], words[2], float(words[3])))
            elif section == "res" and len(words) == 4:
                record["resistance"] += float(words[3])
            elif section in ("cap", "res") and len(words) not in (0, 3):
                raise CheckError(f"{path}: line not parsed: {line.strip()}")
    if c_scale is None or r_scale is None:
        raise CheckError(f"{path} has no *C_UNIT or *R_UNIT line")

    nets = {}
    for name, record in records.items():
        neighbours = {}
        for first, second, value in record["couplings"]:
            other = second if trunk_coupling.net_of_node(first, net_ids, pin_net) == record["id"] else first
            other_net = trunk_coupling.net_of_node(other, net_ids, pin_net)
            if other_net == record["id"]:
                raise CheckError(f"{path}: {name} couples to itself")
            other_name = names.get(other_net, plain(other_net))
            neighbours[other_name] = neighbours.get(other_name, 0.0) + value * c_scale
        connections = []
        for kind, node, direction in record["connections"]:
            if kind == "*P":
                connections.append(("PIN", plain(names.get(node, node)), direction))
            else:
                instance, _, pin = node.rpartition(":")
                connections.append((plain(names.get(instance, instance)), pin, direction))
        nets[name] = {"total": record["total"] * c_scale, "resistance": record["resistance"] * r_scale,
                      "neighbours": neighbours, "connections": connections}
    return nets


# AGGRESSOR SLEWS
def run_slews(command, script, corner, libs, netlist, spef, sdc, names_file, out_file):
    environment = dict(os.environ, GLITCH_LIBS=" ".join(libs), GLITCH_NETLIST=netlist, GLITCH_SPEF=spef,
                       GLITCH_SDC=sdc, GLITCH_NETS=names_file, GLITCH_OUT=out_file)
    log_file = out_file + ".log"
    with open(log_file, "w") as log:
        status = subprocess.run(command.split() + [script], env=environment, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(out_file):
        raise CheckError(f"slews at {corner} from {spef}: the timer failed, see {log_file}")
    slews = {}
    with open(out_file) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if words[0] == "missing":
                raise CheckError(f"{corner}: aggressor {words[1]} has no slew ({words[2]})")
            if words[0] != "slew" or len(words) != 5:
                raise CheckError(f"{out_file}: line not parsed: {line.strip()}")
            slew = float(words[4])
            if words[1] not in slews or slew < slews[words[1]][0]:
                slews[words[1]] = (slew, words[3])
    return slews


# ESTIMATE
# Lumped upper bounds for all aggressors switching together in one direction: charge sharing
# with the whole victim, and Devgan's bound for the victim held through Rh.
def estimate(victim, masters, driver_cell, driver_pin, cells, slews, quiet, supplies):
    receivers = 0.0
    for instance, pin, direction in victim["connections"]:
        if instance != "PIN" and direction == "I":
            receivers += pin_capacitance(cells, masters[instance], pin)
    total = victim["total"] + receivers
    holding = output_resistance(cells, driver_cell, driver_pin, total) + victim["resistance"]
    coupled = 0.0
    rate = 0.0
    worst = ("", 0.0, 0.0)
    fastest = None
    count = 0
    for other, capacitance in victim["neighbours"].items():
        if other in supplies or other in quiet:
            continue
        slew = slews.get(other)
        if slew is None:
            raise CheckError(f"aggressor {other} has no slew")
        if slew[0] <= 0:
            raise CheckError(f"aggressor {other} has a slew of {slew[0]:g} ns at {slew[1]}")
        coupled += capacitance
        rate += capacitance / slew[0]
        count += 1
        fastest = slew[0] if fastest is None else min(fastest, slew[0])
        if capacitance > worst[1]:
            worst = (other, capacitance, slew[0])
    share = coupled / total
    devgan = holding * rate * 1e-3
    return {"coupled": coupled, "total": total, "pins": receivers, "holding": holding,
            "wire": victim["resistance"], "share": share, "devgan": devgan, "peak": min(share, devgan),
            "worst": worst, "fastest": fastest or 0.0, "aggressors": count}


def port_driver(sdc):
    if not os.path.isfile(sdc):
        raise CheckError(f"no SDC {sdc}")
    with open(sdc) as constraints:
        found = set(re.findall(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", constraints.read()))
    if len(found) != 1:
        raise CheckError(f"{sdc}: no single set_driving_cell for the input ports")
    return found.pop()


def main():
    parser = argparse.ArgumentParser(description="Glitch estimate on the clock trunks and the long tree nets.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--def", dest="layout", help="layout DEF (default: the run's layout/final.def)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, once for each library")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--tree", action="append", default=[], help="fanout tree name")
    parser.add_argument("--spaced-length", type=float, default=400.0, help="um of half perimeter")
    parser.add_argument("--router-spef", required=True, help="the router's own extraction")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--corner", action="append", default=[], help="corner name")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=Liberty, once for each library")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit -threads 1", help="timer command")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", help="folder for the timer's files (default: a temporary one)")
    parser.add_argument("--bound", type=float, default=0.25, help="largest peak as a share of VDD")
    args = parser.parse_args()

    try:
        if not args.lef or not (args.clock or args.tree) or not args.corner or not args.lib:
            raise CheckError("give the cell LEFs, the clock ports or trees, the corners and the Liberty")
        for path in (args.router_spef, args.netlist, args.sdc):
            if not os.path.isfile(path):
                raise CheckError(f"input {path} is missing")

        # NET SET
        directions = trunk_coupling.read_cell_pins(args.lef)
        layout = args.layout or os.path.join(args.run, "layout", "final.def")
        masters, nets = trunk_coupling.read_def_nets(layout)
        dbu = 1000.0
        with open(layout) as header:
            for line in header:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = float(match.group(1))
                    break
        layout_pin_net = trunk_coupling.net_of_pins(nets)
        cell_of = {plain(instance): master for instance, master in masters.items()}
        chosen = []
        for port in args.clock:
            trunk, leaves = trunk_coupling.clock_trunk(port, nets, masters, directions, layout_pin_net)
            print(f"clock {port}: {len(trunk)} nets above its {leaves} leaf nets")
            chosen += [(f"clock {port}", name) for name in trunk]
        for tree in args.tree:
            members, count = trunk_coupling.tree_nets(tree, nets, args.spaced_length, dbu)
            print(f"tree {tree}: its root net and {len(members) - 1} of its {count} nets")
            chosen += [(f"tree {tree}", name) for name in members]
        if not chosen:
            raise CheckError("no nets to check")
        wanted = {name for _, name in chosen}

        # PARASITICS
        spefs = [("router", None, args.router_spef)]
        spefs += [("sign-off", corner, os.path.join(args.run, "parasitics", f"{corner}.spef"))
                  for corner in args.corner]
        parasitics = {}
        for source, corner, path in spefs:
            found = read_spef(path, wanted)
            missing = sorted(wanted - set(found))
            if missing:
                raise CheckError(f"{path} lacks {len(missing)} of the nets ({', '.join(missing[:3])})")
            for name, victim in found.items():
                drivers = [(instance, pin) for instance, pin, direction in victim["connections"]
                           if (instance == "PIN" and direction == "I") or (instance != "PIN" and direction == "O")]
                if len(drivers) != 1:
                    raise CheckError(f"{path}: {name} has {len(drivers)} drivers")
                victim["driver"] = drivers[0]
                for instance, _, _ in victim["connections"]:
                    if instance != "PIN" and instance not in cell_of:
                        raise CheckError(f"{path}: instance {instance} of {name} is not in the layout")
            parasitics[(source, corner)] = found
        supplies = {"VDD", "VSS"}
        aggressors = sorted({other for found in parasitics.values() for victim in found.values()
                             for other in victim["neighbours"] if other not in supplies})

        # LIBERTY AND SLEWS
        port_cell, port_pin = port_driver(args.sdc)
        libraries = {corner: [] for corner in args.corner}
        for item in args.lib:
            corner, _, path = item.partition("=")
            if corner not in libraries:
                raise CheckError(f"Liberty {item} is for no corner given")
            libraries[corner].append(path)
        cells = {}
        thresholds = {}
        for corner in args.corner:
            if not libraries[corner]:
                raise CheckError(f"no Liberty for {corner}")
            cells[corner], thresholds[corner] = liberty_cells(libraries[corner])
        work = args.work or tempfile.mkdtemp(prefix="trunk_glitch_")
        os.makedirs(work, exist_ok=True)
        names_file = os.path.join(work, "aggressors.txt")
        with open(names_file, "w") as listing:
            listing.write("".join(name + "\n" for name in aggressors))
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "trunk_glitch_slews.tcl")
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for source, corner, path in spefs:
                for slew_corner in ([corner] if corner else args.corner):
                    libs = libraries[slew_corner]
                    out_file = os.path.join(work, f"slews_{source}_{slew_corner}.tsv")
                    jobs[(source, slew_corner)] = pool.submit(run_slews, args.sta, script, slew_corner, libs,
                                                              args.netlist, path, args.sdc, names_file, out_file)
            slews = {key: job.result() for key, job in jobs.items()}

        # Tie cells never switch, so their nets hold the victim like a supply.
        quiet = {}
        for key, table in slews.items():
            corner_cells = cells[key[1]]
            quiet[key] = {name for name, (_, cell) in table.items()
                          if cell in corner_cells and any(pin["function"] in ("0", "1")
                                                          for pin in corner_cells[cell].values())}

        results = []
        for source, spef_corner, _ in spefs:
            for corner in ([spef_corner] if spef_corner else args.corner):
                found = parasitics[(source, spef_corner)]
                rows = []
                for group, name in chosen:
                    victim = found[name]
                    instance, pin = victim["driver"]
                    cell = port_cell if instance == "PIN" else cell_of[instance]
                    pin = port_pin if instance == "PIN" else pin
                    figures = estimate(victim, cell_of, cell, pin, cells[corner], slews[(source, corner)],
                                       quiet[(source, corner)], supplies)
                    figures["driver"] = cell
                    rows.append((group, name, figures))
                results.append((source, corner, rows))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"trunk glitch: FAIL: {error}")
        return 1

    # REPORT
    for corner in args.corner:
        print(f"corner {corner}: receiver input thresholds at "
              f"{', '.join(f'{value:g}%' for value in sorted(thresholds[corner]))} of VDD")
    header = (f"{'group':<20} {'net':<28} {'driver':<15} {'Cc fF':>7} {'Ct fF':>7} {'pins fF':>7} "
              f"{'Rh ohm':>7} {'wire':>6} {'aggr':>4} {'Cc/Ct':>6} {'Devgan':>6} {'peak':>6}  "
              f"{'largest aggressor':<32} {'fF':>5} {'t ns':>6}")
    for source, corner, rows in results:
        print()
        print(f"{source} SPEF, corner {corner}")
        print(header)
        for group, name, figures in sorted(rows, key=lambda row: (row[0], -row[2]["peak"])):
            neighbour, neighbour_cc, neighbour_slew = figures["worst"]
            status = " over" if source == "router" and figures["peak"] > args.bound else ""
            print(f"{group:<20} {name[:28]:<28} {figures['driver'][:15]:<15} "
                  f"{1000 * figures['coupled']:7.2f} {1000 * figures['total']:7.2f} "
                  f"{1000 * figures['pins']:7.2f} {figures['holding']:7.0f} {figures['wire']:6.0f} "
                  f"{figures['aggressors']:4d} {100 * figures['share']:5.1f}% {100 * figures['devgan']:5.1f}% "
                  f"{100 * figures['peak']:5.1f}%  {neighbour[:32] or '-':<32} "
                  f"{1000 * neighbour_cc:5.2f} {neighbour_slew:6.3f}{status}")

    print()
    verdict = []
    for source, corner, rows in results:
        for group in dict.fromkeys(row[0] for row in rows):
            members = [row for row in rows if row[0] == group]
            over = [row for row in members if row[2]["peak"] > args.bound]
            _, name, figures = max(members, key=lambda row: row[2]["peak"])
            print(f"{source} {corner} {group}: {len(members)} nets, {len(over)} over {100 * args.bound:g}%, "
                  f"worst {name} at {100 * figures['peak']:.1f}% of VDD (Cc {1000 * figures['coupled']:.2f} fF, "
                  f"Ct {1000 * figures['total']:.2f} fF, Rh {figures['holding']:.0f} ohm, "
                  f"fastest aggressor {figures['fastest']:.3f} ns)")
        if source == "router":
            verdict.append((corner, sum(1 for row in rows if row[2]["peak"] > args.bound), len(rows)))

    print("note: peak = min(Cc/Ct, Rh * sum of Cc/t), a lumped upper bound with every aggressor switching "
          "at once in one direction and its fastest slew taken as the whole ramp")
    print("note: the router's SPEF is judged, the sign-off SPEF is shown for comparison")
    for corner, count, total in verdict:
        print(f"trunk glitch: {corner}: {count} of {total} nets over {100 * args.bound:g}% of VDD")
    failed = any(count for _, count, _ in verdict)
    print(f"trunk glitch: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
