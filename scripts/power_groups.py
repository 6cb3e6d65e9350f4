#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import statistics
import sys

TOLERANCE_MW = 0.01
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_PINS = {"A_CLK", "B_CLK"}
SLOTS = 8
COUNTERS = 13
BUFFER_ENTRIES = 4
CONFIG_REGISTERS = 12   # eleven addresses and the baseline write data
MINIMUM_IDLE_FLOPS = 5

# A register cannot change more often than it loads, within one load in the whole workload.
LOAD_SLACK = 0.002

# A gated flop's clock pin toggles with its gate's output, through buffers only.
CLOCK_SHARE_TOLERANCE = 1e-4


class CheckError(Exception):
    pass


def check_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    return path


# DEF COMPONENTS
def read_components(path):
    components = {}
    expected = None
    with open(check_file(path)) as layout:
        for line in layout:
            words = line.split()
            if expected is None:
                if words[:1] == ["COMPONENTS"]:
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] != ["-"]:
                continue
            if len(words) < 3:
                raise CheckError(f"{path}: unparsed component line: {line.strip()}")
            components[words[1].replace("\\", "")] = words[2]
        else:
            raise CheckError(f"{path}: no complete COMPONENTS section")
    if len(components) != expected:
        raise CheckError(f"{path}: {len(components)} components read, the section gives {expected}")
    return components


# PER-INSTANCE POWER
def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open(check_file(path)) as table:
        if table.readline().rstrip("\n") != header:
            raise CheckError(f"{path}: header is not '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise CheckError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in instances:
                raise CheckError(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = {"cell": fields[1], "internal": internal * 1e3, "total": total * 1e3}
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances


# ACTIVITY
def read_activity(path):
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    ended = False
    with open(check_file(path)) as script:
        for number, line in enumerate(script, 1):
            if line.startswith('set "::so::activity('):
                match = setting.match(line.rstrip("\n"))
                if ended or not match:
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            elif activity and line.strip():
                # The settings are followed by the loop that applies them.
                ended = True
            elif line.strip():
                raise CheckError(f"{path}:{number}: unparsed line before the settings: {line.strip()}")
    if not activity:
        raise CheckError(f"{path}: no activity settings")
    return activity


# SIGN-OFF FIGURES
POWER_FIGURES = ["power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw"]


# A run stopped before its report gives no figures. With figures_from_instances the totals are then
# the instance table's own sums, and the output says so.
def read_report(path, figures_from_instances):
    figures = {}
    if not figures_from_instances or os.path.isfile(path):
        with open(check_file(path)) as report:
            figures = json.load(report).get("figures", {})
    missing = [name for name in POWER_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing and not figures_from_instances:
        raise CheckError(f"{path}: no figure {', '.join(missing)}")
    if missing and len(missing) != len(POWER_FIGURES):
        raise CheckError(f"{path}: some power figures but not {', '.join(missing)}")
    return None if missing else figures


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(check_file(path)) as source:
            self.tokens = list(tokens_of(source.read()))
        self.position = 0
        self.instances = {}
        self.ports = {}
        self.parse()

    def fail(self, message):
        context = " ".join(text for _, text in self.tokens[self.position:self.position + 8])
        raise CheckError(f"{self.path}: {message} at '{context}'")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end")
        return self.tokens[self.position]

    def take(self, kind=None, text=None):
        token = self.peek()
        if (kind and token[0] != kind) or (text and token[1] != text):
            self.fail(f"expected {text or kind}")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def index_range(self):
        self.take("symbol", "[")
        high = int(self.take("number"))
        low = high
        if self.peek() == ("symbol", ":"):
            self.take()
            low = int(self.take("number"))
        self.take("symbol", "]")
        step = 1 if low >= high else -1
        return list(range(high, low - step, -step)) if low != high else [high]

    def net_names(self):
        kind, text = self.peek()
        if kind == "constant" or kind == "number":
            self.take()
            return [None]
        if (kind, text) == ("symbol", "{"):
            self.take()
            names = self.net_names()
            while self.peek() == ("symbol", ","):
                self.take()
                names += self.net_names()
            self.take("symbol", "}")
            return names
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            return [f"{name}[{index}]" for index in self.index_range()]
        return [name]

    def declaration(self, keyword):
        bits = None
        if self.peek() == ("symbol", "["):
            bits = self.index_range()
        while True:
            name = self.take("name")
            if keyword in ("input", "output"):
                for net in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
                    self.ports[net] = keyword
            if self.take("symbol") == ";":
                return

    def instance(self, cell):
        name = self.take("name")
        self.take("symbol", "(")
        pins = {}
        while self.peek() != ("symbol", ")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            nets = [] if self.peek() == ("symbol", ")") else self.net_names()
            self.take("symbol", ")")
            pins[pin] = [net for net in nets if net is not None]
            if self.peek() == ("symbol", ","):
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in self.instances:
            self.fail(f"instance {name} given twice")
        self.instances[name] = {"cell": cell, "pins": pins}

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            kind, text = self.peek()
            if kind != "name":
                self.fail("unparsed statement")
            self.take()
            if text == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module")
                self.skip_statement()
            elif text == "endmodule":
                continue
            elif text in ("input", "output", "inout", "wire"):
                self.declaration(text)
            elif text == "assign":
                self.fail("assign statements are not read")
            else:
                self.instance(text)
        if not self.instances:
            raise CheckError(f"{self.path}: no instances")


# CONNECTIVITY AND CELL KINDS
def cell_kind(instance):
    pins = instance["pins"]
    if "A_CLK" in pins or "B_CLK" in pins:
        return "macro"
    if "GCLK" in pins:
        return "gate"
    if "CLK" in pins and ("Q" in pins or "Q_N" in pins):
        return "flop"
    if PHYSICAL_CELL.match(instance["cell"]) or not any(pin in OUTPUT_PINS for pin in pins):
        return "physical"
    return "logic"


def connect(netlist):
    drivers = {}
    sinks = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            drivers[port] = ("port", port, None)
        else:
            sinks.setdefault(port, []).append(("port", port, None))
    for name, instance in netlist.instances.items():
        for pin, nets in instance["pins"].items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in drivers:
                        raise CheckError(f"{netlist.path}: net {net} has two drivers")
                    drivers[net] = ("cell", name, pin)
                else:
                    sinks.setdefault(net, []).append(("cell", name, pin))
    return drivers, sinks


def output_nets(instance):
    return [net for pin, nets in instance["pins"].items() if pin in OUTPUT_PINS for net in nets]


# The clock reaches every cell whose output it passes through, as the timer sees it. Flops and
# macros end it, and a gate passes it from CLK to GCLK only.
def trace_clocks(netlist, sinks, kinds, clock_ports):
    clock_nets = set()
    clock_cells = set()
    waiting = []
    for port in clock_ports:
        if netlist.ports.get(port) != "input":
            raise CheckError(f"{netlist.path}: no clock input {port}")
        waiting.append(port)
    while waiting:
        net = waiting.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for kind, name, pin in sinks.get(net, []):
            if kind != "cell":
                continue
            cell_kind_of_sink = kinds[name]
            if cell_kind_of_sink == "logic" or (cell_kind_of_sink == "gate" and pin == "CLK"):
                clock_cells.add(name)
                waiting += output_nets(netlist.instances[name])
    return clock_cells


# UNITS
def hierarchy_unit(name):
    parts = name.split(".")[:-1]
    if not parts:
        return None
    if parts[0] in ("u_frontend", "u_backend"):
        for depth in range(1, len(parts)):
            if parts[depth].startswith("u_"):
                return ".".join(parts[:depth + 1])
    return parts[0]


def assign_units(netlist, components, kinds, clock_cells, drivers, sinks):
    units = {}
    floating = set()
    for name, cell in components.items():
        if name not in netlist.instances:
            if not PHYSICAL_CELL.match(cell):
                raise CheckError(f"instance {name} ({cell}) is placed but not in the netlist")
            units[name] = "others"
        elif kinds[name] == "physical":
            units[name] = "others"
        elif name in clock_cells:
            units[name] = "clock gates" if kinds[name] == "gate" else "clock tree buffers"
        elif hierarchy_unit(name):
            units[name] = hierarchy_unit(name)
        elif kinds[name] == "logic":
            floating.add(name)
        else:
            raise CheckError(f"instance {name} ({netlist.instances[name]['cell']}) has no unit")

    # Logic outside the hierarchy goes to the units whose cells its output reaches, shared equally.
    # Logic that reaches only ports goes to the units that drive it.
    names = sorted(set(units.values()))
    bit = {unit: 1 << index for index, unit in enumerate(names)}

    def cone(start, forward):
        masks = {}
        visiting = set()
        for root in sorted(start):
            if root in masks:
                continue
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if name in masks:
                    continue
                if forward:
                    neighbours = [other for net in output_nets(netlist.instances[name])
                                  for kind, other, _ in sinks.get(net, []) if kind == "cell"]
                else:
                    neighbours = [drivers[net][1] for pin, nets in netlist.instances[name]["pins"].items()
                                  if pin not in OUTPUT_PINS for net in nets
                                  if net in drivers and drivers[net][0] == "cell"]
                if not expanded:
                    if name in visiting:
                        continue
                    visiting.add(name)
                    stack.append((name, True))
                    stack += [(other, False) for other in neighbours
                              if other in start and other not in masks and other not in visiting]
                    continue
                mask = 0
                for other in neighbours:
                    if other in start:
                        mask |= masks.get(other) or 0
                    elif other in units:
                        mask |= bit[units[other]]
                masks[name] = mask
        return masks

    reached = cone(floating, True)
    fed = cone(floating, False)
    shares = {}
    for name in floating:
        mask = reached[name] or fed[name]
        if not mask:
            raise CheckError(f"instance {name} ({netlist.instances[name]['cell']}) reaches no unit")
        members = [unit for unit in names if mask & bit[unit]]
        shares[name] = [(unit, 1.0 / len(members)) for unit in members]
    for name, unit in units.items():
        shares[name] = [(unit, 1.0)]
    return shares


# REGISTER GROUPS
def register_name(flop):
    return flop.split("$", 1)[0]


def strip_index(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def group_rules(lanes):
    sum_bits = 17 + math.ceil(math.log2(lanes))
    queue = r"u_backend\.g_queue\[(\d+)\]\.u_queue\."
    crossbar = r"u_backend\.u_crossbar\."
    config_register = {"cfg_acq_en": "CTRL", "cfg_test_pattern": "CTRL"}
    # Each group is named the same in release 1.2 and in the gated RTL, so that both give one row.
    return [
        ("queue storage", queue + r"entry_address\[(\d+)\]$",
         lambda m: ("slot", int(m[1]), int(m[2]) // 9)),
        ("queue storage", queue + r"entry_increment\[(\d+)\]$",
         lambda m: ("slot", int(m[1]), int(m[2]) // sum_bits)),
        ("queue storage", queue + r"g_slot\[(\d+)\]\.(address|increment)\[\d+\]$",
         lambda m: ("slot", int(m[1]), int(m[2]))),
        ("queue issue registers", queue + r"issue_(address|increment)\[\d+\]$",
         lambda m: ("issue", int(m[1]))),
        ("event counters", r"u_regs\.counter\[(\d+)\]$",
         lambda m: ("counter", int(m[1]) // 32)),
        ("event counters", r"u_regs\.g_counter\[(\d+)\]\.count\[\d+\]$",
         lambda m: ("counter", int(m[1]))),
        ("configuration registers", r"u_regs\.(cfg_\w+?|bl_write_data)(\[\d+\])?$",
         lambda m: ("config", config_register.get(m[1], m[1]))),
        ("register read data", r"u_regs\.read_data\[\d+\]$",
         lambda m: ("read data",)),
        ("readout data registers", r"u_backend\.u_readout\.buffer_data\[(\d+)\]$",
         lambda m: ("buffer", int(m[1]) // 32)),
        ("readout data registers", r"u_backend\.u_readout\.buffer_last\[(\d+)\]$",
         lambda m: ("buffer", int(m[1]))),
        ("readout data registers", r"u_backend\.u_readout\.g_buffer\[(\d+)\]\.(data\[\d+\]|last)$",
         lambda m: ("buffer", int(m[1]))),
        ("readout data registers", r"u_backend\.u_readout\.spec_(data\[\d+\]|last)$",
         lambda m: ("spec data",)),
        ("crossbar compare and merged registers", crossbar + r"compare_bin\[(\d+)\]$",
         lambda m: ("compare", int(m[1]) // 12)),
        ("crossbar compare and merged registers", crossbar + r"compare_intensity\[(\d+)\]$",
         lambda m: ("compare", int(m[1]) // 17)),
        ("crossbar compare and merged registers", crossbar + r"merged_bin\[(\d+)\]$",
         lambda m: ("merged", int(m[1]) // 12)),
        ("crossbar compare and merged registers", crossbar + r"g_compare\[(\d+)\]\.(bin|intensity)\[\d+\]$",
         lambda m: ("compare", int(m[1]))),
        ("crossbar compare and merged registers", crossbar + r"g_sum\[(\d+)\]\.(sum_q|bin)\[\d+\]$",
         lambda m: ("merged", int(m[1]))),
        ("binning", r"u_frontend\.u_binning\..*$", None),
        ("front end", r"u_frontend\..*$", None),
        ("bank pipelines", r"u_backend\.g_bank\[\d+\]\.u_bank\..*$", None),
        ("everything else", r".*$", None),
    ]


PLANNED = ["queue storage", "queue issue registers", "event counters", "configuration registers",
           "register read data", "readout data registers", "crossbar compare and merged registers"]
CONTEXT = ["front end", "binning", "bank pipelines", "everything else"]


def expected_gates(lanes, banks):
    return {"queue storage": banks * SLOTS, "queue issue registers": banks, "event counters": COUNTERS,
            "configuration registers": CONFIG_REGISTERS, "register read data": 1,
            "readout data registers": BUFFER_ENTRIES + 1, "crossbar compare and merged registers": 2 * lanes}


def group_flops(flops, lanes):
    rules = [(group, re.compile(pattern), key) for group, pattern, key in group_rules(lanes)]
    registers = {}
    for flop in flops:
        bit = register_name(flop)
        for group, pattern, key in rules:
            match = pattern.match(bit)
            if match:
                register = key(match) if key else ("register", strip_index(bit))
                registers.setdefault((group, register), []).append(flop)
                break
    return registers


# MEASUREMENT
class Activity:
    def __init__(self, table, flops_by_bit, cycle_clock):
        self.table = table
        self.flops_by_bit = flops_by_bit
        if cycle_clock not in table:
            raise CheckError(f"no activity on the clock port {cycle_clock}")
        self.cycle_rate = table[cycle_clock][0] / 2
        if self.cycle_rate <= 0:
            raise CheckError(f"the clock port {cycle_clock} does not toggle")

    def pin(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.table:
            raise CheckError(f"no activity on {key}")
        return self.table[key]

    def flop(self, bit):
        if bit not in self.flops_by_bit:
            raise CheckError(f"no flop for {bit}")
        return self.flops_by_bit[bit]

    def duty(self, bit):
        return self.pin(self.flop(bit), "Q")[1]

    def changes(self, bit):
        return self.pin(self.flop(bit), "Q")[0] / self.cycle_rate

    def port_duty(self, port):
        if port not in self.table:
            raise CheckError(f"no activity on the port {port}")
        return self.table[port][1]


def idle_power(flops, instances, activity):
    samples = {}
    for flop in flops:
        clock = activity.pin(flop, "CLK")[0] / 2 / activity.cycle_rate
        quiet = all(activity.pin(flop, pin)[0] == 0 for pin in ("Q", "D", "SCD"))
        if quiet and abs(clock - 1) < 1e-3:
            samples.setdefault(instances[flop]["cell"], []).append(instances[flop]["internal"])
    pooled = [value for values in samples.values() for value in values]
    if len(pooled) < MINIMUM_IDLE_FLOPS:
        raise CheckError(f"only {len(pooled)} flops hold their value on the free clock, too few to estimate from")
    estimate = {cell: (statistics.median(values), len(values)) for cell, values in samples.items()
                if len(values) >= MINIMUM_IDLE_FLOPS}
    estimate["pooled"] = (statistics.median(pooled), len(pooled))
    return estimate


# CLOCK TREE
def clock_loads(netlist, sinks, kinds, name):
    return [(other, pin) for net in output_nets(netlist.instances[name])
            for kind, other, pin in sinks.get(net, []) if kind == "cell" and kinds[other] != "physical"]


# The cells and sinks below each gate, down to the next gate
def gate_trees(netlist, sinks, kinds, clock_cells):
    trees = {}
    for gate in (name for name in clock_cells if kinds[name] == "gate"):
        tree = {"cells": [], "flops": [], "macro_pins": [], "gates": []}
        waiting = [gate]
        while waiting:
            for other, pin in clock_loads(netlist, sinks, kinds, waiting.pop()):
                if kinds[other] == "logic":
                    tree["cells"].append(other)
                    waiting.append(other)
                elif kinds[other] == "gate":
                    tree["gates"].append(other)
                elif kinds[other] == "flop" and pin == "CLK":
                    tree["flops"].append(other)
                elif kinds[other] == "macro" and pin in CLOCK_PINS:
                    tree["macro_pins"].append(f"{other}.{pin}")
                else:
                    raise CheckError(f"gated clock of {gate} reaches pin {pin} of {other}")
        trees[gate] = tree
    gate_of = {}
    for gate, tree in trees.items():
        for member in tree["cells"] + tree["flops"] + tree["gates"]:
            if member in gate_of:
                raise CheckError(f"{member} is below both {gate_of[member]} and {gate}")
            gate_of[member] = gate
    return trees, gate_of


# A free leaf buffer shares its power equally among its loads. Below a gate, the gate, its buffers
# and the gate's share of the leaf buffer above it are passed down the gated nets to the sinks.
def leaf_shares(netlist, sinks, kinds, clock_cells, instances, gate_of):
    shares = {}
    passed = set()

    def pass_down(name, amount):
        passed.add(name)
        loads = clock_loads(netlist, sinks, kinds, name)
        for other, _ in loads:
            part = amount / len(loads)
            if kinds[other] in ("flop", "macro"):
                shares[other] = shares.get(other, 0.0) + part
            elif kinds[other] == "gate" or other in gate_of:
                pass_down(other, part + instances[other]["total"])

    for name in sorted(clock_cells):
        if kinds[name] != "logic" or name in gate_of:
            continue
        loads = clock_loads(netlist, sinks, kinds, name)
        for other, _ in loads:
            part = instances[name]["total"] / len(loads)
            if kinds[other] in ("flop", "macro"):
                shares[other] = shares.get(other, 0.0) + part
            elif kinds[other] == "gate":
                pass_down(other, part + instances[other]["total"])
    for name in sorted(clock_cells):
        if kinds[name] == "gate" and name not in passed:
            pass_down(name, instances[name]["total"])
    return shares


def gate_kind(gate):
    for kind, pattern, key in GATE_KINDS:
        match = re.match(pattern, gate)
        if match:
            return kind, key(match) if key else None
    raise CheckError(f"clock gate {gate} is of no known kind")


def config_key(stem):
    if stem == "read":
        return ("read data",)
    if stem == "bl_data":
        return ("config", "bl_write_data")
    if stem == "ctrl":
        return ("config", "CTRL")
    return ("config", f"cfg_{stem}")


GATE_KINDS = [
    ("queue slot", r"u_backend\.g_queue\[(\d+)\]\.u_queue\.g_slot\[(\d+)\]\.u_gate\.",
     lambda m: ("slot", int(m[1]), int(m[2]))),
    ("queue issue", r"u_backend\.g_queue\[(\d+)\]\.u_queue\.u_issue_gate\.", lambda m: ("issue", int(m[1]))),
    ("crossbar compare", r"u_backend\.u_crossbar\.g_compare\[(\d+)\]\.u_gate\.", lambda m: ("compare", int(m[1]))),
    ("crossbar merged", r"u_backend\.u_crossbar\.g_sum\[(\d+)\]\.u_gate\.", lambda m: ("merged", int(m[1]))),
    ("counter", r"u_regs\.g_counter\[(\d+)\]\.u_gate\.", lambda m: ("counter", int(m[1]))),
    ("configuration, baseline and read data", r"u_regs\.u_(\w+?)_gate\.", lambda m: config_key(m[1])),
    ("readout buffer", r"u_backend\.u_readout\.g_buffer\[(\d+)\]\.u_gate\.", lambda m: ("buffer", int(m[1]))),
    ("readout output", r"u_backend\.u_readout\.u_out_gate\.", lambda m: ("spec data",)),
    ("bank pipeline", r"u_backend\.g_bank\[\d+\]\.u_bank\.u_gate\.", None),
    ("front end", r"u_frontend\.u_fe_gate\.", None),
]


def tree_counts(netlist, sinks, kinds, clock_ports, trees, gate_of):
    gates = {kind: {"gates": 0, "flops": 0, "macro_pins": 0, "buffers": 0} for kind, _, _ in GATE_KINDS}
    for gate, tree in trees.items():
        row = gates[gate_kind(gate)[0]]
        row["gates"] += 1
        row["flops"] += len(tree["flops"])
        row["macro_pins"] += len(tree["macro_pins"])
        row["buffers"] += len(tree["cells"])

    clocks = {}
    for port in clock_ports:
        cells = trace_clocks(netlist, sinks, kinds, [port])
        row = {"above": 0, "below": 0, "free": 0, "gates": 0, "flops": 0, "macro_pins": 0}
        reaches_gate = {}

        def reaches(name):
            if name not in reaches_gate:
                reaches_gate[name] = False
                reaches_gate[name] = any(kinds[other] == "gate" or (kinds[other] == "logic" and reaches(other))
                                         for other, _ in clock_loads(netlist, sinks, kinds, name))
            return reaches_gate[name]

        for name in cells:
            if kinds[name] == "gate":
                row["gates"] += 1
                continue
            if not BUFFER_CELL.match(netlist.instances[name]["cell"]):
                raise CheckError(f"clock network cell {name} ({netlist.instances[name]['cell']}) "
                                 f"is neither a buffer, an inverter nor a gate")
            row["below" if name in gate_of else "above" if reaches(name) else "free"] += 1

        # Sinks on the free clock
        waiting = [port]
        seen = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, other, pin in sinks.get(net, []):
                if kind != "cell" or kinds[other] in ("physical", "gate"):
                    continue
                if kinds[other] == "logic":
                    waiting += output_nets(netlist.instances[other])
                elif kinds[other] == "flop" and pin == "CLK":
                    row["flops"] += 1
                elif kinds[other] == "macro" and pin in CLOCK_PINS:
                    row["macro_pins"] += 1
                else:
                    raise CheckError(f"clock {port} reaches pin {pin} of {other}")
        clocks[port] = row
    return {"gates": gates, "clocks": clocks}


def open_share(register, activity):
    kind = register[0]
    access = activity.pin(activity.flop("u_regs.acknowledge"), "Q")[0] / 2 / activity.cycle_rate
    if kind == "slot":
        issue = activity.duty(f"u_backend.g_queue[{register[1]}].u_queue.filled[0]")
        return issue / SLOTS, issue / SLOTS, "filled[0] duty of its bank over 8 slots", True
    if kind == "issue":
        issue = activity.duty(f"u_backend.g_queue[{register[1]}].u_queue.filled[0]")
        return issue, issue, "filled[0] duty", False
    if kind == "counter":
        index = register[1]
        if index < 5:
            sources = ["u_backend.u_crossbar.ev_accepted", "u_frontend.u_binning.ev_lane_drop",
                       "u_frontend.u_binning.ev_window_drop", "u_frontend.u_binning.ev_dead_drop"]
            bits = [f"{sources[index]}[{bit}]" for bit in range(3)] if index < 4 else ["u_backend.u_readout.ev_acq_done"]
        else:
            bits = [f"u_backend.u_crossbar.ev_queue_drop[{3 * (index - 5) + bit}]" for bit in range(3)]
        duties = [activity.duty(bit) for bit in bits]
        return max(duties), min(1.0, sum(duties) + access), "event register duties plus the access rate, bound", True
    if kind in ("config", "read data"):
        return None, access, "access rate (acknowledge toggles), bound", True
    if kind == "buffer":
        push = activity.changes("u_backend.u_readout.buffer_write[0]")
        return push / BUFFER_ENTRIES, push / BUFFER_ENTRIES, "push rate (buffer_write[0]) over 4 entries", True
    if kind == "spec data":
        read = activity.duty("u_backend.u_readout.data_read")
        push = activity.changes("u_backend.u_readout.buffer_write[0]")
        stalled = 1 - activity.port_duty("spec_ready")
        return max(0.0, read - stalled), min(1.0, read + push), "data_read duty, pops and spec_ready, bound", True
    if kind == "compare":
        valid = activity.duty(f"u_frontend.u_binning.lane_valid[{register[1]}]")
        return valid, valid, "lane_valid duty", False
    if kind == "merged":
        valid = activity.duty(f"u_backend.u_crossbar.compare_first[{register[1]}]")
        return valid, valid, "compare_first duty", False
    raise CheckError(f"no load condition for {register}")


def register_label(register):
    kind = register[0]
    if kind == "slot":
        return f"bank {register[1]} slot {register[2]}"
    if kind == "issue":
        return f"bank {register[1]} issue"
    if kind in ("counter", "buffer", "compare", "merged"):
        return f"{kind} {register[1]}"
    if kind in ("config", "register"):
        return register[1]
    return kind


# A planned group's register sits on the free clock or behind its own gate, and every other
# register behind no gate of a planned kind.
def register_gate(group, register, members, gate_of):
    found = set(gate_of.get(flop) for flop in members)
    if len(found) != 1:
        raise CheckError(f"{register_label(register)} is clocked by {len(found)} different gates or clocks")
    gate = found.pop()
    if gate is None:
        return None
    kind, key = gate_kind(gate)
    if group in PLANNED and key != register:
        raise CheckError(f"{register_label(register)} of {group} is behind {gate}, a {kind} gate")
    if group not in PLANNED and key is not None:
        raise CheckError(f"{register_label(register)} of {group} is behind {gate}, a {kind} gate")
    return gate


def measure(args):
    components = read_components(args.layout)
    instances = read_instances(args.instances)
    activity_table = read_activity(args.activity)
    figures = read_report(args.report, args.figures_from_instances)
    netlist = Netlist(args.netlist)

    # Every placed instance has power, and every instance with power is placed.
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing or extra:
        raise CheckError(f"{len(missing)} placed instances have no power ({missing[:3]}), "
                         f"{len(extra)} instances with power are not placed ({extra[:3]})")
    for name, cell in components.items():
        if instances[name]["cell"] != cell:
            raise CheckError(f"instance {name} is {cell} in the layout and {instances[name]['cell']} in the power")
    unplaced = sorted(set(netlist.instances) - set(components))
    if unplaced:
        raise CheckError(f"{len(unplaced)} netlist instances are not placed ({unplaced[:3]})")

    kinds = {name: cell_kind(instance) for name, instance in netlist.instances.items()}
    drivers, sinks = connect(netlist)
    clock_cells = trace_clocks(netlist, sinks, kinds, args.clock)
    shares = assign_units(netlist, components, kinds, clock_cells, drivers, sinks)

    # POWER BY UNIT
    categories = {}
    for name in components:
        kind = kinds.get(name, "physical")
        if kind == "macro":
            categories[name] = "macro"
        elif name in clock_cells:
            categories[name] = "clock"
        elif kind == "flop":
            categories[name] = "sequential"
        else:
            categories[name] = "combinational"
    units = {}
    for name, parts in shares.items():
        for unit, share in parts:
            row = units.setdefault(unit, {"flops": 0, "total": 0.0, "sequential": 0.0, "clock": 0.0,
                                          "combinational": 0.0, "macro": 0.0, "leaf": 0.0})
            row["total"] += share * instances[name]["total"]
            row[categories[name]] += share * instances[name]["total"]
            if categories[name] == "sequential":
                row["flops"] += 1
    trees, gate_of = gate_trees(netlist, sinks, kinds, clock_cells)
    leaf = leaf_shares(netlist, sinks, kinds, clock_cells, instances, gate_of)
    for name, value in leaf.items():
        units[shares[name][0][0]]["leaf"] += value
    tree = tree_counts(netlist, sinks, kinds, args.clock, trees, gate_of)

    total = sum(row["total"] for row in units.values())
    checks = [("power_mw", total)]
    for category in ("sequential", "clock", "combinational", "macro"):
        checks.append((f"{category}_power_mw", sum(row[category] for row in units.values())))
    figures_source = "report"
    if figures is None:
        figures = dict(checks)
        figures_source = "instances"
    for figure, value in checks:
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise CheckError(f"units sum to {value:.4f} mW where the report gives {figure} {figures[figure]:.4f}")

    # REGISTER GROUPS
    flops = sorted(name for name in netlist.instances if kinds[name] == "flop")
    flops_by_bit = {register_name(flop): flop for flop in flops}
    if len(flops_by_bit) != len(flops):
        raise CheckError("two flops share one register bit name")
    lanes = sum(1 for bit in flops_by_bit if re.match(r"u_backend\.u_crossbar\.compare_first\[\d+\]$", bit))
    if lanes not in (2, 3, 4):
        raise CheckError(f"{lanes} crossbar lanes found (compare_first), expected 2 to 4")
    activity = Activity(activity_table, flops_by_bit, args.clock[0])
    idle = idle_power(flops, instances, activity)
    registers = group_flops(flops, lanes)

    groups = {}
    for (group, register), members in sorted(registers.items()):
        entry = groups.setdefault(group, {"registers": [], "flops": 0, "power": 0.0, "idle": 0.0, "leaf": 0.0,
                                          "clock": 0.0, "bit_rates": [], "gates": set()})
        gate = register_gate(group, register, members, gate_of)
        if gate:
            entry["gates"].add(gate)
            open_clock = activity.pin(gate, "GCLK")[0] / 2 / activity.cycle_rate
        idle_sum = leaf_sum = 0.0
        rates = []
        for flop in members:
            clock = activity.pin(flop, "CLK")[0] / 2 / activity.cycle_rate
            if gate and abs(clock - open_clock) > CLOCK_SHARE_TOLERANCE:
                raise CheckError(f"{flop} is clocked in {clock:.5f} of cycles, its gate {gate} "
                                 f"opens in {open_clock:.5f}")
            if gate:
                clock = open_clock
            cell = instances[flop]["cell"]
            idle_sum += min(instances[flop]["internal"], idle.get(cell, idle["pooled"])[0] * clock)
            leaf_sum += leaf.get(flop, 0.0)
            entry["power"] += instances[flop]["total"]
            entry["clock"] += clock
            rates.append(activity.pin(flop, "Q")[0] / activity.cycle_rate)
        entry["flops"] += len(members)
        entry["idle"] += idle_sum
        entry["leaf"] += leaf_sum
        entry["bit_rates"] += rates
        entry["registers"].append({"register": register, "flops": len(members), "idle": idle_sum,
                                   "leaf": leaf_sum, "low": max(rates), "high": min(1.0, sum(rates))})
    for group in PLANNED + CONTEXT:
        if not groups.get(group, {}).get("flops"):
            raise CheckError(f"group '{group}' has no flops")
    for group, count in expected_gates(lanes, args.banks).items():
        found = len(groups[group]["registers"])
        if found != count:
            raise CheckError(f"group '{group}' has {found} registers, the RTL gives {count}")

    # RECOVERABLE POWER
    gates = [name for name in netlist.instances if kinds[name] == "gate"]
    if not gates:
        raise CheckError("no clock gate to estimate the cost of a new one from")
    gate_cost = statistics.mean(instances[name]["total"] for name in gates)
    plan = []
    for group in PLANNED:
        rows = []
        for entry in groups[group]["registers"]:
            low, high, source, loads = open_share(entry["register"], activity)
            if low is None:
                low = entry["low"]
                source += ", low end its own change rate"
            if loads and entry["low"] > high + LOAD_SLACK:
                raise CheckError(f"{register_label(entry['register'])} changes in {entry['low']:.4f} of cycles, "
                                 f"more than its load share of {high:.4f}")
            clocked = entry["idle"] + entry["leaf"]
            rows.append({"label": register_label(entry["register"]), "flops": entry["flops"], "low": low,
                         "high": high, "changes": (entry["low"], entry["high"]), "source": source,
                         "clocked": clocked, "least": clocked * (1 - high), "most": clocked * (1 - low)})
        count = len(rows)
        sources = sorted(set(row["source"] for row in rows))
        plan.append({"group": group, "gates": count, "clocked": sum(row["clocked"] for row in rows),
                     "open_low": min(row["low"] for row in rows), "open_high": max(row["high"] for row in rows),
                     "least": sum(row["least"] for row in rows) - count * gate_cost,
                     "most": sum(row["most"] for row in rows) - count * gate_cost,
                     "cost": count * gate_cost, "source": "; ".join(sources), "registers": rows})

    # Open share and enable duty of the gates of each kind
    for name in gates:
        row = tree["gates"][gate_kind(name)[0]]
        row.setdefault("open", []).append(activity.pin(name, "GCLK")[0] / 2 / activity.cycle_rate)
        row.setdefault("enable", []).append(activity.pin(name, "GATE")[1])

    return {"figures": figures, "figures_source": figures_source, "units": units, "groups": groups, "plan": plan,
            "idle": idle, "gate_cost": gate_cost, "gates": len(gates), "lanes": lanes,
            "cycle_rate": activity.cycle_rate, "clock_cells": len(clock_cells), "total": total, "tree": tree}


# TABLES
def unit_order(name):
    order = ["u_frontend", "u_backend.u_crossbar", "u_backend.g_queue", "u_backend.g_bank", "u_backend.u_readout",
             "u_regs", "u_apb", "u_core_rst_sync", "u_apb_rst_sync", "clock tree buffers", "clock gates", "others"]
    for index, prefix in enumerate(order):
        if name.startswith(prefix):
            numbers = [int(value) for value in re.findall(r"\d+", name)]
            return (index, numbers, name)
    return (len(order), [], name)


def format_tables(result, cut, label):
    units, groups, plan, figures = result["units"], result["groups"], result["plan"], result["figures"]
    tables = []

    rows = [["Unit", "Flops", "Total (mW)", "Sequential (mW)", "Clock tree (mW)", "Combinational (mW)", "Macro (mW)",
             "Leaf tree share (mW)"]]
    for name in sorted(units, key=unit_order):
        row = units[name]
        rows.append([name, str(row["flops"]), f"{row['total']:.3f}", f"{row['sequential']:.3f}",
                     f"{row['clock']:.3f}", f"{row['combinational']:.3f}", f"{row['macro']:.3f}",
                     f"{row['leaf']:.3f}" if row["leaf"] else ""])
    sums = {key: sum(row[key] for row in units.values()) for key in ("total", "sequential", "clock",
                                                                        "combinational", "macro", "leaf")}
    rows.append(["Sum", str(sum(row["flops"] for row in units.values())), f"{sums['total']:.3f}",
                 f"{sums['sequential']:.3f}", f"{sums['clock']:.3f}", f"{sums['combinational']:.3f}",
                 f"{sums['macro']:.3f}", f"{sums['leaf']:.3f}"])
    rows.append([figures_label(result), "", f"{figures['power_mw']:.3f}", f"{figures['sequential_power_mw']:.3f}",
                 f"{figures['clock_power_mw']:.3f}", f"{figures['combinational_power_mw']:.3f}",
                 f"{figures['macro_power_mw']:.3f}", ""])
    tables.append((f"Power by unit, {label}", rows))

    rows = [["Group", "Planned gate", "Registers", "Gates", "Flops", "Flop power (mW)", "Idle clock (mW)", "Leaf tree (mW)",
             "Clock share", "Bit change mean", "Bit change max", "Register change at least",
             "Register change at most"]]
    for group in PLANNED + CONTEXT:
        entry = groups[group]
        weight = entry["flops"]
        low = sum(item["low"] * item["flops"] for item in entry["registers"]) / weight
        high = sum(item["high"] * item["flops"] for item in entry["registers"]) / weight
        rows.append([group.capitalize(), "yes" if group in PLANNED else "no", str(len(entry["registers"])),
                     str(len(entry["gates"])), str(entry["flops"]),
                     f"{entry['power']:.3f}", f"{entry['idle']:.3f}", f"{entry['leaf']:.3f}",
                     f"{entry['clock'] / weight:.3f}", f"{statistics.mean(entry['bit_rates']):.4f}",
                     f"{max(entry['bit_rates']):.4f}", f"{low:.4f}", f"{high:.4f}"])
    tables.append((f"Power by register group, {label}", rows))

    need = cut * figures["power_mw"]
    rows = [["Group", "New gates", "Gate open share", "Open share from", "Idle clock and leaf (mW)",
             "Gate cost (mW)", "Recoverable (mW)"]]
    for entry in plan:
        share = (f"{entry['open_low']:.4f} to {entry['open_high']:.4f}" if entry["open_high"] - entry["open_low"] > 5e-5
                 else f"{entry['open_high']:.4f}")
        recoverable = (f"{entry['least']:.3f} to {entry['most']:.3f}" if entry["most"] - entry["least"] > 5e-4
                       else f"{entry['least']:.3f}")
        rows.append([entry["group"].capitalize(), str(entry["gates"]), share, entry["source"], f"{entry['clocked']:.3f}",
                     f"{entry['cost']:.3f}", recoverable])
    least = sum(entry["least"] for entry in plan)
    most = sum(entry["most"] for entry in plan)
    rows.append(["All planned groups", str(sum(entry["gates"] for entry in plan)), "", "",
                 f"{sum(entry['clocked'] for entry in plan):.3f}", f"{sum(entry['cost'] for entry in plan):.3f}",
                 f"{least:.3f} to {most:.3f}"])
    rows.append([f"Needed ({100 * cut:g}% of {figures['power_mw']:.2f} mW)", "", "", "", "", "", f"{need:.3f}"])
    tables.append((f"Recoverable power of the planned gates, {label}", rows))
    return tables, least, most, need


def figures_label(result):
    return "Sign-off report" if result["figures_source"] == "report" else "Instance table (no report figures)"


def mean_text(values, digits=4):
    return f"{statistics.mean(values):.{digits}f}" if values else ""


def tree_tables(result, label):
    tree = result["tree"]
    rows = [["Gate kind", "Gates", "Flops", "SRAM clock pins", "Buffers below", "Open share mean", "Enable duty mean"]]
    for kind, _, _ in GATE_KINDS:
        row = tree["gates"][kind]
        rows.append([kind.capitalize(), str(row["gates"]), str(row["flops"]), str(row["macro_pins"]),
                     str(row["buffers"]), mean_text(row.get("open", [])), mean_text(row.get("enable", []))])
    rows.append(["All gates"] + [str(sum(row[key] for row in tree["gates"].values()))
                                 for key in ("gates", "flops", "macro_pins", "buffers")] + ["", ""])
    tables = [(f"Clock gates by kind, {label}", rows)]

    rows = [["Clock", "Buffers above the gates", "Buffers below the gates", "Free-clock buffers", "Gates",
             "Free-clock flops", "Free-clock SRAM clock pins"]]
    for clock, row in tree["clocks"].items():
        rows.append([clock] + [str(row[key]) for key in ("above", "below", "free", "gates", "flops", "macro_pins")])
    tables.append((f"Clock tree, {label}", rows))
    return tables


def difference(before, after, digits=3):
    return f"{after - before:+.{digits}f}"


def compare_tables(before, after, before_label, after_label):
    tables = []
    pair = f"{before_label} and {after_label}"

    rows = [["Power", "Before (mW)", "After (mW)", "Difference (mW)", "Difference (%)"]]
    for name, figure in (("Sequential", "sequential_power_mw"), ("Clock tree", "clock_power_mw"),
                         ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw"),
                         ("Total", "power_mw")):
        old, new = before["figures"][figure], after["figures"][figure]
        rows.append([name, f"{old:.3f}", f"{new:.3f}", difference(old, new), f"{100 * (new - old) / old:+.1f}"])
    rows.append(["Totals from", figures_label(before), figures_label(after), "", ""])
    tables.append((f"Power by kind, {pair}", rows))

    rows = [["Unit", "Flops before", "Flops after", "Before (mW)", "After (mW)", "Difference (mW)",
             "Leaf tree before (mW)", "Leaf tree after (mW)"]]
    empty = {"flops": 0, "total": 0.0, "leaf": 0.0}
    for name in sorted(set(before["units"]) | set(after["units"]), key=unit_order):
        old, new = before["units"].get(name, empty), after["units"].get(name, empty)
        rows.append([name, str(old["flops"]), str(new["flops"]), f"{old['total']:.3f}", f"{new['total']:.3f}",
                     difference(old["total"], new["total"]),
                     f"{old['leaf']:.3f}" if old["leaf"] else "", f"{new['leaf']:.3f}" if new["leaf"] else ""])
    sums = [{key: sum(row[key] for row in result["units"].values()) for key in empty} for result in (before, after)]
    rows.append(["Sum", str(sums[0]["flops"]), str(sums[1]["flops"]), f"{sums[0]['total']:.3f}",
                 f"{sums[1]['total']:.3f}", difference(sums[0]["total"], sums[1]["total"]),
                 f"{sums[0]['leaf']:.3f}", f"{sums[1]['leaf']:.3f}"])
    tables.append((f"Power by unit, {pair}", rows))

    rows = [["Group", "Flops", "Gates before", "Gates after", "Clock share before", "Clock share after",
             "Flops before (mW)", "Flops after (mW)", "Leaf tree before (mW)", "Leaf tree after (mW)",
             "Flops and leaf before (mW)", "Flops and leaf after (mW)", "Difference (mW)"]]
    sums = [[0.0, 0.0], [0.0, 0.0]]
    for group in PLANNED + CONTEXT:
        old, new = before["groups"][group], after["groups"][group]
        flops = str(old["flops"]) if old["flops"] == new["flops"] else f"{old['flops']} and {new['flops']}"
        for index, entry in enumerate((old, new)):
            sums[index][0] += entry["power"]
            sums[index][1] += entry["leaf"]
        rows.append([group.capitalize(), flops, str(len(old["gates"])), str(len(new["gates"])),
                     f"{old['clock'] / old['flops']:.4f}", f"{new['clock'] / new['flops']:.4f}",
                     f"{old['power']:.3f}", f"{new['power']:.3f}", f"{old['leaf']:.3f}", f"{new['leaf']:.3f}",
                     f"{old['power'] + old['leaf']:.3f}", f"{new['power'] + new['leaf']:.3f}",
                     difference(old["power"] + old["leaf"], new["power"] + new["leaf"])])
    rows.append(["All groups", "", "", "", "", "", f"{sums[0][0]:.3f}", f"{sums[1][0]:.3f}", f"{sums[0][1]:.3f}",
                 f"{sums[1][1]:.3f}", f"{sum(sums[0]):.3f}", f"{sum(sums[1]):.3f}",
                 difference(sum(sums[0]), sum(sums[1]))])
    tables.append((f"Power by register group, {pair}", rows))

    rows = [["Gate kind", "Gates before", "Gates after", "Flops before", "Flops after", "SRAM clock pins before",
             "SRAM clock pins after", "Buffers below before", "Buffers below after"]]
    for kind, _, _ in GATE_KINDS:
        old, new = before["tree"]["gates"][kind], after["tree"]["gates"][kind]
        rows.append([kind.capitalize()] + [str(entry[key]) for key in ("gates", "flops", "macro_pins", "buffers")
                                           for entry in (old, new)])
    totals = [{key: sum(row[key] for row in result["tree"]["gates"].values())
               for key in ("gates", "flops", "macro_pins", "buffers")} for result in (before, after)]
    rows.append(["All gates"] + [str(entry[key]) for key in ("gates", "flops", "macro_pins", "buffers")
                                 for entry in totals])
    tables.append((f"Clock gates by kind, {pair}", rows))

    rows = [["Clock", "Count", "Before", "After", "Difference"]]
    for clock in before["tree"]["clocks"]:
        old, new = before["tree"]["clocks"][clock], after["tree"]["clocks"].get(clock)
        if new is None:
            raise CheckError(f"no clock {clock} in {after_label}")
        for key, name in (("above", "Buffers above the gates"), ("below", "Buffers below the gates"),
                          ("free", "Free-clock buffers"), ("gates", "Gates"), ("flops", "Free-clock flops"),
                          ("macro_pins", "Free-clock SRAM clock pins")):
            rows.append([clock, name, str(old[key]), str(new[key]), f"{new[key] - old[key]:+d}"])
    tables.append((f"Clock tree, {pair}", rows))
    return tables


def detail_table(result):
    rows = [["Group", "Register", "Flops", "Change at least", "Change at most", "Gate open share",
             "Idle clock and leaf (mW)", "Saved before gate cost (mW)"]]
    for entry in result["plan"]:
        for row in entry["registers"]:
            share = f"{row['low']:.4f} to {row['high']:.4f}" if row["high"] - row["low"] > 5e-5 else f"{row['high']:.4f}"
            rows.append([entry["group"], row["label"], str(row["flops"]), f"{row['changes'][0]:.4f}",
                         f"{row['changes'][1]:.4f}", share, f"{row['clocked']:.4f}",
                         f"{row['least']:.4f} to {row['most']:.4f}"])
    return ("Planned gates one by one", rows)


def plain(tables):
    lines = []
    for title, rows in tables:
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        lines.append(title)
        for row in rows:
            lines.append("  ".join(cell.rjust(width) if index else cell.ljust(width)
                                   for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
        lines.append("")
    return "\n".join(lines)


def list_tables(tables):
    lines = []
    for title, rows in tables:
        lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
        lines.append("")
    return "\n".join(lines)


def compare(args):
    before_args = argparse.Namespace(**vars(args))
    before_args.figures_from_instances = False
    for name in ("instances", "activity", "report", "netlist", "layout"):
        setattr(before_args, name, getattr(args, f"before_{name}"))
    before = measure(before_args)
    after = measure(args)

    if before["lanes"] != after["lanes"]:
        raise CheckError(f"{before['lanes']} lanes before and {after['lanes']} after")
    for group in PLANNED:
        counts = (before["groups"][group]["flops"], after["groups"][group]["flops"])
        if counts[0] != counts[1]:
            raise CheckError(f"group '{group}' has {counts[0]} flops before and {counts[1]} after")
    return before, after


def report_compare(args, before, after):
    before_label = args.before_label or os.path.dirname(os.path.abspath(args.before_report))
    after_label = args.label or os.path.dirname(os.path.abspath(args.report))
    tables = compare_tables(before, after, before_label, after_label)
    print(plain(tables))
    for label, result in ((before_label, before), (after_label, after)):
        print(f"cycles: {label}: {result['cycle_rate'] / 1e6:.3f} MHz from {args.clock[0]}, {result['lanes']} lanes, "
              f"{result['gates']} clock gates, {result['clock_cells']} cells on the clock nets")
    if after["figures_source"] != "report":
        print(f"figures: {after_label} gives no power figures in {args.report}, so its totals are the sums "
              f"of {args.instances}")
    old, new = before["figures"]["power_mw"], after["figures"]["power_mw"]
    limit = (1 - args.cut) * old
    verdict = "meets" if new <= limit else "misses"
    print(f"power groups: {old:.2f} mW before, {new:.2f} mW after ({100 * (new - old) / old:+.1f}%), "
          f"{verdict} the limit of {limit:.2f} mW ({100 * args.cut:g}% below)")
    return tables


def main():
    parser = argparse.ArgumentParser(description="Power by unit and by register group from the sign-off power.")
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity settings of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--figures-from-instances", action="store_true",
                        help="where the report has no power figures, total the instance table instead")
    parser.add_argument("--clock", action="append", required=True,
                        help="clock input port; the first one counts the cycles")
    parser.add_argument("--cut", type=float, required=True, help="share of the sign-off power to recover")
    parser.add_argument("--banks", type=int, default=8, help="the design's bank count, 8 unless the variant sets it")
    parser.add_argument("--label", default="", help="run named in the table titles")
    parser.add_argument("--rst", help="file for the tables as reStructuredText")
    parser.add_argument("--text", help="file for the tables as plain text")
    parser.add_argument("--detail", action="store_true", help="print every planned gate")
    before_files = ["instances", "activity", "report", "netlist", "layout"]
    for name in before_files:
        parser.add_argument(f"--before-{name if name != 'layout' else 'def'}", dest=f"before_{name}",
                            help=f"the same for the run to compare against ({name})")
    parser.add_argument("--before-label", default="", help="run to compare against, named in the table titles")
    args = parser.parse_args()

    given = [name for name in before_files if getattr(args, f"before_{name}")]
    if given and len(given) != len(before_files):
        parser.error("a comparison needs all five --before files")

    try:
        if given:
            before, after = compare(args)
        else:
            result = measure(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"power groups: FAIL: {error}")
        return 1

    if given:
        try:
            tables = report_compare(args, before, after)
        except CheckError as error:
            print(f"power groups: FAIL: {error}")
            return 1
        write_tables(args, tables)
        return 0

    label = args.label or os.path.dirname(os.path.abspath(args.report))
    tables, least, most, need = format_tables(result, args.cut, label)
    tables += tree_tables(result, label)
    print(plain(tables + ([detail_table(result)] if args.detail else [])))
    if result["figures_source"] != "report":
        print(f"figures: {args.report} gives no power figures, so the totals are the sums of {args.instances}")
    idle = result["idle"]
    for cell, (value, count) in sorted(idle.items()):
        print(f"idle clock: {cell} {1000 * value:.3f} uW ({1e12 * value / result['cycle_rate']:.1f} fJ a cycle), "
              f"median of {count} flops whose Q, D and SCD never toggle on the free clock")
    print("idle clock: each flop's figure is scaled by its clock share and capped at its own internal power")
    print(f"gate cost: {1000 * result['gate_cost']:.3f} uW each, mean of the {result['gates']} existing gates")
    print(f"cycles: {result['cycle_rate'] / 1e6:.3f} MHz from {args.clock[0]}, {result['lanes']} lanes, "
          f"{result['clock_cells']} cells on the clock nets")
    largest = max(result["plan"], key=lambda entry: entry["least"])
    print(f"largest group: {largest['group']} {largest['least']:.2f} mW, the other groups "
          f"{least - largest['least']:.2f} to {most - largest['most']:.2f} mW")
    verdict = "reaches" if least >= need else ("may reach" if most >= need else "does not reach")
    print(f"power groups: recoverable {least:.2f} to {most:.2f} mW against {need:.2f} mW needed, "
          f"the ceiling {verdict} the target (margin {least - need:+.2f} to {most - need:+.2f} mW)")
    write_tables(args, tables)
    return 0


def write_tables(args, tables):
    if args.rst:
        with open(args.rst, "w") as output:
            output.write(list_tables(tables))
    if args.text:
        with open(args.text, "w") as output:
            output.write(plain(tables))


if __name__ == "__main__":
    sys.exit(main())
