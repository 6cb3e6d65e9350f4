#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)(?:\s*\[(?P<escaped_bit>\d+)\])?"
    r"|(?P<name>[A-Za-z_][\w$]*)(?:\s*\[(?P<bit>\d+)\])?"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<punct>[().,;{}:\[\]=])"
)

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
REPEATERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv")

# The name prefix of spare cells, which the chains leave out.
SPARE_PREFIX = "spare_"


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        if match.group("escaped") is not None:
            name = match.group("escaped")
            if match.group("escaped_bit") is not None:
                name += "[" + match.group("escaped_bit") + "]"
            yield name
        elif match.group("name") is not None:
            name = match.group("name")
            if match.group("bit") is not None:
                name += "[" + match.group("bit") + "]"
            yield name
        elif match.group("constant") is not None:
            yield "'" + match.group("constant")
        else:
            yield match.group("punct")


def read_netlist(path):
    """Returns {instance: (cell, {pin: net})} for the netlist's instances with named pins."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    instances = {}
    statement = []
    for word in words:
        if word != ";":
            statement.append(word)
            continue
        if (len(statement) >= 4 and statement[2] == "(" and statement[3] == "."
                and statement[0] not in ("module", "input", "output", "wire", "assign")):
            cell, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement) and statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                net = []
                index += 2
                while index < len(statement):
                    word = statement[index]
                    index += 1
                    if word == "(":
                        depth += 1
                        if depth == 1:
                            continue
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net.append(word)
                pins[pin] = net[0] if len(net) == 1 else None
                if index < len(statement) and statement[index] == ",":
                    index += 1
            instances[name] = (cell, pins)
        elif statement and statement[0] == "assign":
            sys.exit(f"scan_chains: assign statements are not traced: {' '.join(statement)}")
        statement = []
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--domains", required=True,
                        help="clock port of each chain, comma separated")
    parser.add_argument("--plusargs", required=True, help="file for the chain plusargs")
    options = parser.parse_args()
    domains = options.domains.split(",")
    if len(domains) != options.chains:
        sys.exit("scan_chains: one clock port per chain is needed")

    instances = read_netlist(options.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net is not None:
                drivers[net] = name
    # Spare flops, named spare_*, stay out of the chains with their inputs tied.
    scan_flops = {name for name, (cell, pins) in instances.items()
                  if "SCD" in pins and not name.startswith(SPARE_PREFIX)}
    spare_flops = sum(1 for name, (cell, pins) in instances.items()
                      if "SCD" in pins and name.startswith(SPARE_PREFIX))

    def clock_port(net):
        for _ in range(64):
            if net is None or net not in drivers:
                return net
            cell, pins = instances[drivers[net]]
            if REPEATERS.match(cell) or INVERTERS.match(cell):
                net = pins.get("A")
            elif "GCLK" in pins:
                net = pins.get("CLK")
            else:
                return f"{drivers[net]} ({cell})"
        return None

    faults = []
    owner = {}
    lengths = []
    inversions = []
    for chain in range(options.chains):
        port_in = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        order = []
        inverted = 0
        closed = False
        problem = "scan_out is undriven"
        for _ in range(1000000):
            if net == port_in:
                closed = True
                break
            if net is not None and re.fullmatch(r"scan_in\[\d+\]", net):
                problem = f"the trace reaches {net}"
                break
            if net is None or net not in drivers:
                problem = f"net {net} has no driver"
                break
            name = drivers[net]
            cell, pins = instances[name]
            if name in scan_flops and pins.get("Q") == net:
                order.append(name)
                net = pins.get("SCD")
            elif REPEATERS.match(cell):
                net = pins.get("A")
            elif INVERTERS.match(cell):
                inverted ^= 1
                net = pins.get("A")
            else:
                problem = f"net {net} is driven by {name} ({cell})"
                break
            if len(order) > len(scan_flops):
                problem = "the trace runs in a loop"
                break
        order.reverse()
        if not closed:
            faults.append(f"chain {chain}: {problem}, after {len(order)} flops back from scan_out[{chain}]")
            lengths.append(0)
            inversions.append(0)
            continue
        clocks = {}
        for name in order:
            if name in owner:
                faults.append(f"chain {chain}: {name} is also on chain {owner[name]}")
            owner[name] = chain
            clock = clock_port(instances[name][1].get("CLK"))
            clocks[clock] = clocks.get(clock, 0) + 1
        if list(clocks) != [domains[chain]]:
            faults.append(f"chain {chain}: clocked from {clocks}, only {domains[chain]} expected")
        if len(order) == 0:
            faults.append(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")
        lengths.append(len(order))
        inversions.append(inverted)
        first = order[0] if order else "-"
        last = order[-1] if order else "-"
        print(f"scan_chains: chain {chain} on {domains[chain]}: {len(order)} flops, "
              f"{'inverting' if inverted else 'not inverting'}, {first} to {last}")

    unchained = sorted(scan_flops - set(owner))
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, {unchained[0]} first")
    spare_owned = sorted(name for name in owner if name.startswith(SPARE_PREFIX))
    if spare_owned:
        faults.append(f"{len(spare_owned)} spare flops are on a chain, {spare_owned[0]} first")
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(owner)} on the chains, "
          f"{spare_flops} spare flops left out by name")

    outputs = [net for name, (cell, pins) in instances.items() for pin, net in pins.items()
               if net is not None and re.fullmatch(r"scan_out\[\d+\]", net) and pin in OUTPUT_PINS]
    if len(outputs) != options.chains:
        faults.append(f"{len(outputs)} driven scan outputs, {options.chains} expected")

    with open(options.plusargs, "w") as handle:
        for chain, (length, inverted) in enumerate(zip(lengths, inversions)):
            handle.write(f"+length{chain}={length}\n+inverted{chain}={inverted}\n")

    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
