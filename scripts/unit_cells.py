#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*"
                   r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=])",
                   re.S)
INSTANCE_HEAD = re.compile(r"^\s*((?:sg13g2_|RM_IHPSG13_)\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[lh])")

# Each bank and queue is a unit of its own, so logic that serves two banks is shared
UNITS = [
    ("front end", re.compile(r"u_frontend\.")),
    ("crossbar", re.compile(r"u_backend\.u_crossbar\.")),
    ("bank queues", re.compile(r"u_backend\.g_queue\[(\d+)\]\.")),
    ("bank pipelines", re.compile(r"u_backend\.g_bank\[(\d+)\]\.")),
    ("readout", re.compile(r"u_backend\.u_readout\.")),
    ("register file", re.compile(r"u_regs\.")),
    ("APB slave", re.compile(r"u_apb\.")),
    ("reset synchronizers", re.compile(r"u_\w+_rst_sync\.")),
]
PER_BANK = ("bank queues", "bank pipelines")
PORTS = "output ports only"
SHARED = "shared"
NO_SINK = "no sink"


class NetlistError(Exception):
    pass


def unit_of(name):
    for row, pattern in UNITS:
        match = pattern.match(name.lstrip("\\"))
        if match:
            return (row, int(match.group(1))) if match.groups() else (row, None)
    raise NetlistError(f"no unit for register or macro {name}")


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            tokens.append((match.group(1), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
    return tokens


class Netlist:
    KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.widths = {}
        self.outputs = set()
        self.inputs = set()
        self.alias = {}
        self.cells = []
        self.parse(tokenize(self.text))

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def parse(self, tokens):
        statement = []
        for token in tokens:
            if token[0] == "endmodule" and not statement:
                continue
            if token[0] == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            raise NetlistError(f"{self.where(statement[0][1])}: statement without ';'")

    def statement(self, tokens):
        words = [token for token, _ in tokens]
        try:
            if words[0] == "module":
                return
            if words[0] in ("input", "output", "inout", "wire"):
                self.declaration(words)
            elif words[0] == "assign":
                self.assignment(words)
            else:
                self.instance(words)
        except (IndexError, ValueError, NetlistError) as error:
            raise NetlistError(f"{self.where(tokens[0][1])}: cannot parse {' '.join(words[:4])} ...: {error}")

    def declaration(self, words):
        index = 1
        width = None
        if words[index] == "[":
            if words[index + 2] != ":" or words[index + 4] != "]":
                raise NetlistError("bad range")
            width = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        names = words[index::2]
        if any(comma != "," for comma in words[index + 1::2]):
            raise NetlistError("bad name list")
        for name in names:
            self.widths[name] = width
            bits = self.bits_of(name)
            if words[0] == "output":
                self.outputs.update(bits)
            elif words[0] == "input":
                self.inputs.update(bits)

    def bits_of(self, name, select=None):
        width = self.widths.get(name)
        if width is None:
            if select is not None:
                raise NetlistError(f"select on scalar {name}")
            return [name]
        high, low = select if select is not None else width
        step = -1 if high >= low else 1
        return [f"{name} [{bit}]" for bit in range(high, low + step, step)]

    def expression(self, words, index):
        word = words[index]
        if word == "{":
            bits = []
            index += 1
            while True:
                part, index = self.expression(words, index)
                bits += part
                if words[index] == "}":
                    return bits, index + 1
                if words[index] != ",":
                    raise NetlistError(f"expected ',' in concatenation, found {words[index]}")
                index += 1
        if "'" in word:
            size = word.split("'")[0]
            return [None] * int(size or 32), index + 1
        if not (word.startswith("\\") or re.match(r"[A-Za-z_]", word)) or word in self.KEYWORDS:
            raise NetlistError(f"expected a net, found {word}")
        if words[index + 1] == "[":
            high = int(words[index + 2])
            if words[index + 3] == ":":
                low = int(words[index + 4])
                end = index + 5
            else:
                low, end = high, index + 3
            if words[end] != "]":
                raise NetlistError("bad select")
            return self.bits_of(word, (high, low)), end + 1
        return self.bits_of(word), index + 1

    def assignment(self, words):
        left, index = self.expression(words, 1)
        if words[index] != "=":
            raise NetlistError("expected '='")
        right, index = self.expression(words, index + 1)
        if index != len(words) or len(left) != len(right):
            raise NetlistError("widths differ or trailing words")
        for target, source in zip(left, right):
            if target is None:
                raise NetlistError("constant on the left")
            self.alias[target] = source

    def instance(self, words):
        kind, name = words[0], words[1]
        if kind in self.KEYWORDS or not re.match(r"[A-Za-z_]", kind) or words[2] != "(":
            raise NetlistError("not an instance")
        pins = {}
        index = 3
        while words[index] != ")":
            if words[index] != "." or words[index + 2] != "(":
                raise NetlistError(f"expected a named pin, found {words[index]}")
            pin = words[index + 1]
            index += 3
            bits = []
            if words[index] != ")":
                bits, index = self.expression(words, index)
            if words[index] != ")":
                raise NetlistError(f"expected ')' after pin {pin}")
            pins[pin] = bits
            index += 1
            if words[index] == ",":
                index += 1
        if index + 1 != len(words):
            raise NetlistError("words after the pin list")
        self.cells.append((kind, name, pins))


def attribute(netlist):
    drivers = {}
    kinds = []
    for number, (kind, name, pins) in enumerate(netlist.cells):
        if kind.startswith("RM_IHPSG13_"):
            kinds.append("macro")
        elif kind.startswith("sg13g2_"):
            kinds.append("register" if SEQUENTIAL.match(kind) else "logic")
        else:
            raise NetlistError(f"unknown cell {kind} {name}")
        driven = [bit for pin, bits in pins.items() if pin in OUTPUT_PINS for bit in bits if bit]
        if not driven and kinds[-1] != "macro":
            raise NetlistError(f"{kind} {name} drives nothing through a known output pin")
        for bit in driven:
            if bit in drivers:
                raise NetlistError(f"net {bit} has two drivers")
            drivers[bit] = number

    # Sinks: every input of a register or macro, and every output port bit
    sinks = collections.defaultdict(list)
    for number, (kind, name, pins) in enumerate(netlist.cells):
        if kinds[number] == "logic":
            continue
        unit = unit_of(name)
        sinks[unit] += [bit for pin, bits in pins.items() if pin not in OUTPUT_PINS for bit in bits if bit]
    sinks[(PORTS, None)] = sorted(netlist.outputs)

    # Walk back through logic cells only; a clock gate is logic here, so it joins the unit it clocks
    reached = collections.defaultdict(set)
    undriven = set()
    for unit, nets in sinks.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            while net in netlist.alias:
                net = netlist.alias[net]
            if net is None:
                continue
            number = drivers.get(net)
            if number is None:
                if net not in netlist.inputs:
                    undriven.add(net)
                continue
            if kinds[number] != "logic" or number in seen:
                continue
            seen.add(number)
            reached[number].add(unit)
            pins = netlist.cells[number][2]
            stack += [bit for pin, bits in pins.items() if pin not in OUTPUT_PINS for bit in bits]
    if undriven:
        raise NetlistError(f"{len(undriven)} nets without a driver, e.g. {sorted(undriven)[:3]}")

    cells = collections.Counter()
    registers = collections.Counter()
    banks = collections.defaultdict(set)
    shared_within_row = 0
    for number, (kind, name, pins) in enumerate(netlist.cells):
        if kinds[number] == "macro":
            continue
        if kinds[number] == "register":
            row, bank = unit_of(name)
            registers[row] += 1
        else:
            units = reached[number]
            if len(units) == 1:
                row, bank = next(iter(units))
            else:
                row, bank = (SHARED if units else NO_SINK), None
                shared_within_row += len({row for row, _ in units}) == 1
        cells[row] += 1
        if bank is not None:
            banks[row].add(bank)

    expected = len([kind for kind in INSTANCE_HEAD.findall(netlist.text) if kind[0].startswith("sg13g2_")])
    macros = kinds.count("macro")
    heads = len(INSTANCE_HEAD.findall(netlist.text))
    if heads != len(netlist.cells) or sum(cells.values()) != expected:
        raise NetlistError(f"{heads} instance lines, {len(netlist.cells)} instances read, "
                           f"{sum(cells.values())} cells counted against {expected} in the netlist")
    return {"cells": cells, "registers": registers, "banks": {row: len(banks[row]) for row in PER_BANK},
            "total": expected, "macros": macros, "shared within row": shared_within_row}


def rows(result):
    table = []
    for row, _ in UNITS:
        table.append((row, result["cells"][row], result["registers"][row]))
        if row in PER_BANK:
            count = result["banks"][row]
            if not count:
                raise NetlistError(f"no {row} found")
            table.append(("  mean per bank", result["cells"][row] / count,
                          result["registers"][row] / count))
    for row in (PORTS, SHARED, NO_SINK):
        table.append((row, result["cells"][row], result["registers"][row]))
    table.append(("total", result["total"], sum(result["registers"].values())))
    return table


def number(value, sign=""):
    return f"{value:{sign}.1f}" if isinstance(value, float) else f"{value:{sign}d}"


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat synthesized netlist by design unit.")
    parser.add_argument("netlist")
    parser.add_argument("--compare", metavar="OTHER")
    arguments = parser.parse_args()

    paths = [arguments.netlist] + ([arguments.compare] if arguments.compare else [])
    labels = [os.path.basename(os.path.dirname(os.path.abspath(path))) for path in paths]
    try:
        results = [attribute(Netlist(path)) for path in paths]
        tables = [rows(result) for result in results]
    except (OSError, NetlistError) as error:
        sys.exit(f"unit cells: FAIL {error}")

    # Table
    header = ["unit"]
    for label in labels:
        header += [f"{label} cells", "registers"]
    if len(tables) == 2:
        header += ["cells difference", "registers difference"]
    lines = []
    for index, (row, cells, registers) in enumerate(tables[0]):
        line = [row, number(cells), number(registers)]
        if len(tables) == 2:
            _, other_cells, other_registers = tables[1][index]
            line += [number(other_cells), number(other_registers),
                     number(cells - other_cells, "+"), number(registers - other_registers, "+")]
        lines.append(line)
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(line[0].ljust(widths[0]) if column == 0 else line[column].rjust(widths[column])
                        for column in range(len(line))))

    # Notes
    print()
    for label, result in zip(labels, results):
        print(f"{label}: {result['total']} cells counted, {result['banks']['bank pipelines']} banks, "
              f"{result['macros']} macros left out, {result['shared within row']} shared cells "
              f"reach several banks of one row and no other unit")
    if len(tables) == 2:
        print(f"difference: {labels[0]} minus {labels[1]}")
    print(f"unit cells: PASS every cell of {', '.join(labels)} counted once")


if __name__ == "__main__":
    main()
