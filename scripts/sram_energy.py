#!/usr/bin/env python3
"""SRAM power from the SRAM data's read and write energies at the workload's rates."""
import argparse
import json
import re
import sys

# SRAM data at the typical corner, per access of one port
READ_PJ = 36.0
WRITE_PJ = 42.3
MACROS = 8


def fail(message):
    print(f"sram energy: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--activity", required=True, help="the sign-off run's activity/activity.tcl")
parser.add_argument("--report", required=True, help="the sign-off run's report.json")
parser.add_argument("--label", default="", help="the run, for the printed lines")
args = parser.parse_args()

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
reads = [duty for name, (_, duty) in activity.items() if name.endswith("u_sram.u_macro.A_MEN")]
writes = [duty for name, (_, duty) in activity.items() if name.endswith("u_sram.u_macro.B_MEN")]
if len(reads) != MACROS or len(writes) != MACROS:
    fail(f"{len(reads)} read and {len(writes)} write enables found, {MACROS} of each expected")

sram_mw = cycles * (sum(reads) * READ_PJ + sum(writes) * WRITE_PJ) * 1e-9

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
print(f"sram energy: {label}{cycles / 1e6:.2f} MHz, {sum(reads):.3f} reads and {sum(writes):.3f} writes a cycle "
      f"over {MACROS} macros")
print(f"sram energy: {label}SRAMs {sram_mw:.2f} mW from their data, {macro_mw:.2f} mW in the sign-off power")
print(f"sram energy: {label}sign-off {total_mw:.2f} mW, with the SRAMs from their data {corrected_mw:.2f} mW (estimate)")
