#!/usr/bin/env python3
"""SRAM power from the SRAM data's read and write energies at the workload's rates."""
import argparse
import json
import re
import sys


def fail(message):
    print(f"sram energy: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--activity", required=True, help="the sign-off run's activity/activity.tcl")
parser.add_argument("--report", required=True, help="the sign-off run's report.json")
parser.add_argument("--liberty", required=True, help="the SRAM's Liberty at the typical corner")
parser.add_argument("--macros", required=True, type=int, help="the number of SRAMs, one a bank")
parser.add_argument("--label", default="", help="the run, for the printed lines")
args = parser.parse_args()

# ENERGY PER ACCESS
# The clock pin's internal power under the access's condition: a read on port A, a write on
# port B. Capacitance in pF and voltage in V make the energy pJ.
try:
    with open(args.liberty) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.liberty}: {error.strerror}")
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
units = (re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text),
         re.search(r'voltage_unit\s*:\s*"1V"', text))
if not all(units):
    fail(f"{args.liberty} does not give capacitance in pF and voltage in V")

groups = []
condition = None
energies = {}
for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|when\s*:\s*\"([^\"]*)\"|values\s*\(([^()]*)\)", text):
    if match.group(1):
        groups.append((match.group(1), match.group(2).strip()))
        if match.group(1) == "internal_power":
            condition = None
    elif match.group(0) == "}":
        if not groups:
            fail(f"{args.liberty}: unbalanced braces")
        groups.pop()
    elif match.group(3) is not None:
        if groups and groups[-1][0] == "internal_power":
            condition = match.group(3).replace(" ", "")
    elif match.group(4) is not None:
        names = [name for name, _ in groups]
        if names[-2:] != ["internal_power", "rise_power"] or len(groups) < 3 or groups[-3][0] != "pin":
            continue
        pin = groups[-3][1]
        try:
            value = float(match.group(4).strip().strip('"'))
        except ValueError:
            continue
        energies[(pin, condition)] = value

accesses = {"read": ("A_CLK", "A_MEN&!A_WEN&A_REN"), "write": ("B_CLK", "B_MEN&B_WEN&!B_REN")}
for access, key in accesses.items():
    if key not in energies:
        fail(f"{args.liberty} has no {access} energy on {key[0]} when {key[1]}")
read_pj = energies[accesses["read"]]
write_pj = energies[accesses["write"]]

# ACTIVITY
# Each line sets one net or pin: toggles a second and the share of time high. The file ends
# with the loop that applies them, so a file without it was cut short.
pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
activity = {}
complete = False
try:
    with open(args.activity) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                complete = True
                break
            if not line:
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{args.activity}:{number}: unparsed line: {line[:80]}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{args.activity}:{number}: unparsed numbers: {line[:80]}")
except OSError as error:
    fail(f"cannot read {args.activity}: {error.strerror}")
if not complete:
    fail(f"{args.activity} ends before the loop that applies the activity")

if "core_clk" not in activity:
    fail("no activity for core_clk")
cycles = activity["core_clk"][0] / 2.0
if cycles <= 0:
    fail("core_clk does not toggle")

# ACCESSES
# Port A reads and port B writes; each memory enable is high for the cycles of its accesses.
# The four-bank wrapper picks its macro in a generate block, g_macro.
macro_paths = ("u_sram.u_macro", "u_sram.g_macro.u_macro")
reads = [duty for name, (_, duty) in activity.items() if name.endswith(tuple(f"{path}.A_MEN" for path in macro_paths))]
writes = [duty for name, (_, duty) in activity.items() if name.endswith(tuple(f"{path}.B_MEN" for path in macro_paths))]
if len(reads) != args.macros or len(writes) != args.macros:
    fail(f"{len(reads)} read and {len(writes)} write enables found, {args.macros} of each expected")

sram_mw = cycles * (sum(reads) * read_pj + sum(writes) * write_pj) * 1e-9

# SIGN-OFF FIGURES
try:
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    total_mw = float(figures["power_mw"])
    macro_mw = float(figures["macro_power_mw"])
except OSError as error:
    fail(f"cannot read {args.report}: {error.strerror}")
except (ValueError, KeyError, TypeError) as error:
    fail(f"{args.report} has no power_mw or macro_power_mw ({error})")

corrected_mw = total_mw - macro_mw + sram_mw
label = f"{args.label}: " if args.label else ""
print(f"sram energy: {label}{read_pj:.1f} pJ a read and {write_pj:.1f} pJ a write at the typical corner"
      f" ({args.liberty.rsplit('/', 1)[-1]})")
print(f"sram energy: {label}{cycles / 1e6:.2f} MHz, {sum(reads):.3f} reads and {sum(writes):.3f} writes a cycle "
      f"over {args.macros} macros")
print(f"sram energy: {label}SRAMs {sram_mw:.2f} mW from their data, {macro_mw:.2f} mW in the sign-off power")
print(f"sram energy: {label}sign-off {total_mw:.2f} mW, with the SRAMs from their data {corrected_mw:.2f} mW (estimate)")
