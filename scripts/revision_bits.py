#!/usr/bin/env python3
"""Traces each metal revision bit of BLOCK_ID in a final netlist to its own tie cell.

Equivalence cannot tell a connected revision bit from the constant 0 that the register read
before, since the kit models a tie-low cell as that constant. So for each of the four bits this
check follows the fan-in of the read_data register's D input, through logic and up to registers,
and holds it to these rules:
- the tie cell of the bit's own wrapper, of the value that the revision gives, is in that fan-in,
  and no other revision bit's tie cell is;
- the other cell of the pair is in the netlist with its output driving nothing, and it is placed
  beside the first (within --beside um, centre to centre, in the DEF).
Exits 1 on any fault, also on a missing input or a name that is not found.

With --cut-bit N and --write-cut FILE it writes instead a faulty copy of the netlist for the
check's own failing case: the output net of bit N's own tie cell, found by the wrapper's instance
name, is cut, every pin on it left unconnected. Exits 1 if that cell or its net is not found.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import OUTPUT_PINS, read_netlist  # noqa: E402

WRAPPER = "u_regs.g_metal_revision[{bit}].u_bit.u_tie_{side}"
TIE_PIN = {"hi": "L_HI", "lo": "L_LO"}
TIE_CELL = {"hi": "sg13g2_tiehi", "lo": "sg13g2_tielo"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Returns the DEF's units per micron and {instance: (cell, x, y)} of placed components."""
    units = None
    places = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None:
        raise ValueError(f"{path} gives no units")
    return units, places


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--def", dest="def_file", help="the final DEF")
    parser.add_argument("--revision", type=int, required=True, help="the metal revision, 0 to 15")
    parser.add_argument("--beside", type=float, default=20.0, help="the farthest the pair may stand apart, um")
    parser.add_argument("--cut-bit", type=int, help="write a copy of the netlist with this bit's tie output net cut")
    parser.add_argument("--write-cut", help="the faulty netlist that --cut-bit writes")
    options = parser.parse_args()
    if options.cut_bit is not None:
        cut_tie_net(options)
        return
    if options.def_file is None:
        sys.exit("revision bits: FAIL no --def given")
    faults = []

    def fault(message):
        faults.append(message)
        print(f"revision bits: FAIL {message}")

    if not 0 <= options.revision <= 15:
        sys.exit(f"revision bits: FAIL revision {options.revision} is not 0 to 15")
    for path in (options.netlist, options.def_file):
        if not os.path.isfile(path):
            sys.exit(f"revision bits: FAIL no file {path}")
    instances = read_netlist(options.netlist)
    # Cells with no pin connected, such as the open cell of a pair, are written as 'cell name ();'.
    with open(options.netlist) as handle:
        for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(\s*\)\s*;", handle.read(), flags=re.M):
            instances.setdefault(match.group(2), (match.group(1), {}))
    units, places = read_def(options.def_file)
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    def is_register(cell_pins):
        return "CLK" in cell_pins and "D" in cell_pins

    def fan_in(net):
        """The cells that reach NET through logic, registers and ports ending the search."""
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            name = drivers.get(current)
            if name is None or name in seen:
                continue
            seen.add(name)
            cell, pins = instances[name]
            if is_register(pins):
                continue
            queue.extend(other for pin, other in pins.items() if pin not in OUTPUT_PINS and other is not None)
        return seen

    wrappers = {WRAPPER.format(bit=bit, side=side) for bit in range(4) for side in ("hi", "lo")}
    for bit in range(4):
        side = "hi" if (options.revision >> bit) & 1 else "lo"
        other_side = "lo" if side == "hi" else "hi"
        own = WRAPPER.format(bit=bit, side=side)
        other = WRAPPER.format(bit=bit, side=other_side)
        register_net = f"u_regs.read_data[{bit}]"
        register = drivers.get(register_net)
        if register is None or not is_register(instances[register][1]):
            fault(f"bit {bit}: no register drives {register_net}")
            continue
        d_net = instances[register][1].get("D")
        if d_net is None:
            fault(f"bit {bit}: {register} has no D net")
            continue
        cone = fan_in(d_net)
        reached = sorted(cone & wrappers)
        if own not in instances:
            fault(f"bit {bit}: no cell {own} in the netlist")
        elif instances[own][0] != TIE_CELL[side]:
            fault(f"bit {bit}: {own} is a {instances[own][0]}, not a {TIE_CELL[side]}")
        elif own not in cone:
            fault(f"bit {bit}: {register}'s D input does not reach {own} (revision tie cells reached: {reached or 'none'})")
        if [name for name in reached if name != own]:
            fault(f"bit {bit}: {register}'s D input also reaches {[name for name in reached if name != own]}")
        if other not in instances:
            fault(f"bit {bit}: no cell {other}, the other of the pair, in the netlist")
            continue
        other_net = instances[other][1].get(TIE_PIN[other_side])
        if other_net is not None and loads.get(other_net):
            fault(f"bit {bit}: {other} drives {other_net}, which {len(loads[other_net])} pins read")
        if own not in places or other not in places:
            fault(f"bit {bit}: {own if own not in places else other} is not placed in the DEF")
            continue
        distance = ((places[own][1] - places[other][1]) ** 2 + (places[own][2] - places[other][2]) ** 2) ** 0.5 / units
        if distance > options.beside:
            fault(f"bit {bit}: {other} stands {distance:.1f} um from {own}, more than {options.beside:g}")
        if not [message for message in faults if message.startswith(f"bit {bit}:")]:
            print(f"revision bits: ok   bit {bit}: {register} D reaches {own} ({len(cone)} cells in its fan-in); "
                  f"{other} open, {distance:.1f} um away")
    if faults:
        print(f"revision bits: FAIL, {len(faults)} faults in {options.netlist}")
        sys.exit(1)
    print(f"revision bits: PASS, the four bits of revision {options.revision} each reach their own tie cell")


def verilog_spellings(net):
    """The ways a netlist can write NET as read_netlist names it: plain, a bus bit, or escaped."""
    spellings = [re.escape(net) + r"\s*", r"\\" + re.escape(net) + r"\s+"]
    bus = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if bus:
        spellings.append(re.escape(bus.group(1)) + r"\s*\[\s*" + bus.group(2) + r"\s*\]\s*")
        spellings.append(r"\\" + re.escape(bus.group(1)) + r"\s+\[\s*" + bus.group(2) + r"\s*\]\s*")
    return spellings


def cut_tie_net(options):
    """Writes the netlist with the output net of bit --cut-bit's own tie cell cut."""
    if options.write_cut is None or not 0 <= options.cut_bit <= 3 or not 0 <= options.revision <= 15:
        sys.exit("revision bits: --cut-bit needs a bit 0 to 3, a revision 0 to 15 and --write-cut")
    if not os.path.isfile(options.netlist):
        sys.exit(f"revision bits: no file {options.netlist}")
    side = "hi" if (options.revision >> options.cut_bit) & 1 else "lo"
    tie = WRAPPER.format(bit=options.cut_bit, side=side)
    instances = read_netlist(options.netlist)
    if tie not in instances:
        sys.exit(f"revision bits: no cell {tie} in {options.netlist}")
    net = instances[tie][1].get(TIE_PIN[side])
    if net is None:
        sys.exit(f"revision bits: {tie} drives no net in {options.netlist}")
    with open(options.netlist) as handle:
        text = handle.read()
    pins = re.compile(r"\.(\w+)\(\s*(?:" + "|".join(verilog_spellings(net)) + r")\)")
    cut, count = pins.subn(lambda match: f".{match.group(1)}()", text)
    if count < 2:
        sys.exit(f"revision bits: {count} pins found on {net}, the output net of {tie}; its driver and a load expected")
    with open(options.write_cut, "w") as handle:
        handle.write(cut)
    print(f"revision bits: cut {net}, the output net of {tie}, at {count} pins, into {options.write_cut}")


if __name__ == "__main__":
    main()
