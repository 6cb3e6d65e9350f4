#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CHECKS = {("input", "max"): "input setup", ("input", "min"): "input hold",
          ("output", "max"): "clock to output, max", ("output", "min"): "clock to output, min"}


def read_slacks(path, faults):
    slacks = {}
    if not path.is_file():
        faults.append(f"no result {path}")
        return slacks
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        faults.append(f"{path} is cut short")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack":
            slacks[fields[1], fields[2], fields[3]] = float(fields[4])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--unbounded", nargs="*", default=[],
                        help="ports whose flat paths are bounds from an unclocked port, which the model does not carry")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    lines = [
        "Timing models against flat timing at the ports, functional mode",
        "",
        f"Models     {arguments.handoff}/liberty/plumbago_CORNER.lib in a shell, with the constraints' derates",
        f"Flat       {arguments.handoff}/plumbago.v with its SPEF, no input drivers as for the models",
        f"Tolerance  {arguments.tolerance_ps:g} ps on the slack at every port, either way",
        "",
        "Both are timed with the hand-off constraints. The models' clock-to-output arcs carry no derates,",
        "so the shell applies the constraints' 5% to them, as the chip applies its own. Their setup and",
        "hold arcs are compared as they stand.",
        "",
        "Difference is model slack minus flat slack in ps; a negative one is a pessimistic model.",
        "Least and largest difference over the ports of each group, per corner:",
        "",
        f"{'Ports':<14} {'Check':<22} {'Count':>5}" + "".join(f"  {corner:>15}" for corner in CORNERS),
    ]
    worst = 0.0
    groups = {}
    for corner in CORNERS:
        flat = read_slacks(Path(arguments.results) / f"liberty_flat_{corner}.tsv", faults)
        model = read_slacks(Path(arguments.results) / f"liberty_model_{corner}.tsv", faults)
        for key in sorted(set(flat) ^ set(model)):
            if key[0] in arguments.unbounded and key not in model:
                continue
            where = "flat timing" if key in flat else "the model"
            faults.append(f"{corner}: {key[0]} {CHECKS[key[1], key[2]]} is timed only in {where}")
        for key in sorted(set(flat) & set(model)):
            difference = (model[key] - flat[key]) * 1000
            worst = max(worst, abs(difference))
            if abs(difference) > arguments.tolerance_ps:
                faults.append(f"{corner}: {key[0]} {CHECKS[key[1], key[2]]}, model {model[key]:.4f} "
                              f"against flat {flat[key]:.4f}")
            group = (key[1], key[2], re.sub(r"\[\d+\]$", "", key[0]))
            groups.setdefault(group, {}).setdefault(corner, []).append(difference)
    for (direction, side, name), corners in sorted(groups.items()):
        count = max(len(values) for values in corners.values())
        cells = "".join(f"  {min(corners[corner]):7.2f} {max(corners[corner]):7.2f}" if corner in corners
                        else f"  {'-':>15}" for corner in CORNERS)
        lines.append(f"{name:<14} {CHECKS[direction, side]:<22} {count:5d}{cells}")
    lines.append("")
    if arguments.unbounded:
        lines.append(f"Not compared: the setup side of {', '.join(arguments.unbounded)}, which the constraints bound "
                     "by a maximum delay from an unclocked port.")
    lines.append(f"Largest difference {worst:.2f} ps.")
    for fault in faults[:20]:
        lines.append(f"FAIL {fault}")
    if len(faults) > 20:
        lines.append(f"FAIL and {len(faults) - 20} more")
    lines.append(f"Result: FAIL, {len(faults)} faults" if faults else
                 f"Result: PASS, every port within {arguments.tolerance_ps:g} ps at every corner")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


main()
