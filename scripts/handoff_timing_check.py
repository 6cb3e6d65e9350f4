#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
OUTSIDE_WORDS = ["/opt/", "at_mean_arrival", "mean_clock_arrival", "$env(", "::env("]


def read_ends(path, kind, faults):
    ends = {}
    if not path.is_file():
        faults.append(f"no endpoint slacks in {path}")
        return ends
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != kind:
            continue
        if kind == "slack":
            side, role, slack, pin = fields[1], fields[2], fields[4], fields[5]
        else:
            side, role, slack, pin = fields[1:5]
        key = (side, role, pin)
        ends[key] = min(float(slack), ends.get(key, float("inf")))
    if not ends:
        faults.append(f"{path} holds no endpoint slack")
    return ends


def read_replay(folder, faults):
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"timing_{mode}_{corner}.tsv"
            if not path.is_file():
                faults.append(f"no replay result {path}")
                continue
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "worst":
                    found[mode, corner, fields[3]] = float(fields[4])
                elif fields[0] == "unannotated" and int(fields[3]) > 0:
                    faults.append(f"{mode} {corner}: {fields[3]} loaded nets have no parasitics")
    return found


def revision(folder):
    text = (Path(folder) / f"sg13g2_stdcell_{CORNERS[0]}.lib").read_text(errors="replace")[:4000]
    match = re.search(r"\$Revision:\s*([\w.]+)", text)
    return match.group(1) if match else "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report-json", required=True, help="the sign-off run's report.json")
    parser.add_argument("--signoff-timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--replay", required=True, help="replay results with the sign-off Liberty")
    parser.add_argument("--kit-replay", required=True, help="replay results with the kit's released Liberty")
    parser.add_argument("--signoff-lib-dir", required=True)
    parser.add_argument("--kit-lib-dir", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults = []
    figures = json.loads(Path(arguments.report_json).read_text()).get("figures", {})
    replay = read_replay(arguments.replay, faults)
    kit_replay = read_replay(arguments.kit_replay, faults)

    # The constraints must stand alone.
    for sdc in sorted(Path(arguments.handoff, "sdc").glob("*.sdc")):
        text = sdc.read_text()
        for word in OUTSIDE_WORDS:
            if word in text:
                faults.append(f"{sdc.name} names {word}")
        for sourced in re.findall(r"^\s*source\s+(.+)$", text, re.MULTILINE):
            if "[info script]" not in sourced:
                faults.append(f"{sdc.name} sources {sourced.strip()} by a path of its own")

    signoff_revision = revision(arguments.signoff_lib_dir)
    kit_revision = revision(arguments.kit_lib_dir)
    lines = [
        "Worst slack of the hand-off set replayed in sta against the sign-off run, in ns",
        "",
        f"Sign-off figures  {arguments.report_json}",
        f"Replay            netlist, SPEF per corner and SDC per mode from {arguments.handoff}",
        f"Cell Liberty      {arguments.signoff_lib_dir} (revision {signoff_revision}), as sign-off read it",
        f"Release           {arguments.kit_lib_dir} (revision {kit_revision}), the kit's release",
        f"Tolerance         {arguments.tolerance_ps:g} ps between sign-off and replay, and no negative slack with the release",
        "",
        "Worst slack of each mode and corner, and the largest difference at any endpoint:",
        "",
        f"{'Mode':<6} {'Corner':<16} {'Check':<6} {'Sign-off':>9} {'Replay':>9} {'Diff ps':>8} "
        f"{'Endpoints':>9} {'Diff ps':>8} {'Release':>9} {'Diff ps':>8}",
    ]
    worst_difference = 0.0
    worst_ends = []
    for mode in MODES:
        for corner in CORNERS:
            signoff_ends = read_ends(Path(arguments.signoff_timing) / mode / corner / "sta.tsv", "slack", faults)
            replay_ends = read_ends(Path(arguments.replay) / f"timing_{mode}_{corner}.tsv", "end", faults)
            for side, check in (("max", "setup"), ("min", "hold")):
                figure = f"{check}_slack_{mode}_{corner}_ns"
                if figure not in figures:
                    faults.append(f"report.json has no figure {figure}")
                    continue
                if (mode, corner, side) not in replay or (mode, corner, side) not in kit_replay:
                    faults.append(f"no replayed {check} slack for {mode} {corner}")
                    continue
                signoff = figures[figure]
                slack = replay[mode, corner, side]
                kit_slack = kit_replay[mode, corner, side]
                difference = (slack - signoff) * 1000
                worst_difference = max(worst_difference, abs(difference))
                if abs(difference) > arguments.tolerance_ps:
                    faults.append(f"{mode} {corner} {check}: replay {slack:.4f} ns against sign-off {signoff:.4f} ns")
                # The chip times the block with the kit's release, so a miss there fails too.
                if kit_slack < 0:
                    faults.append(f"{mode} {corner} {check}: {kit_slack:.4f} ns with the kit's release")
                keys = {key for key in signoff_ends if key[0] == side} | {key for key in replay_ends if key[0] == side}
                unmatched = [key for key in keys if key not in signoff_ends or key not in replay_ends]
                if unmatched:
                    faults.append(f"{mode} {corner} {check}: {len(unmatched)} endpoints timed on one side only, "
                                  f"such as {unmatched[0][2]} ({unmatched[0][1]})")
                end_differences = sorted(((replay_ends[key] - signoff_ends[key]) * 1000, key) for key in keys
                                         if key not in unmatched)
                end_worst = max((abs(difference) for difference, _ in end_differences), default=0.0)
                beyond = [key for difference, key in end_differences if abs(difference) > arguments.tolerance_ps]
                if beyond:
                    faults.append(f"{mode} {corner} {check}: {len(beyond)} endpoints differ by more than "
                                  f"{arguments.tolerance_ps:g} ps, such as {beyond[0][2]} ({beyond[0][1]})")
                worst_ends.append(end_worst)
                lines.append(f"{mode:<6} {corner:<16} {check:<6} {signoff:9.4f} {slack:9.4f} {difference:8.2f} "
                             f"{len(end_differences):9d} {end_worst:8.2f} {kit_slack:9.4f} {(kit_slack - signoff) * 1000:8.1f}")

    lines.append("")
    lines.append(f"Largest difference between sign-off and replay: {worst_difference:.2f} ps in worst slack, "
                 f"{max(worst_ends, default=0.0):.2f} ps at an endpoint.")
    if kit_revision != signoff_revision:
        lines.append(f"The release (revision {kit_revision}) is not the cell Liberty that the block was signed off "
                     f"with (revision {signoff_revision}).")
        lines.append("Its columns show what the chip will see with it.")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"Result: FAIL, {len(faults)} faults" if faults else
                 f"Result: PASS, every mode, corner and endpoint within {arguments.tolerance_ps:g} ps of sign-off, "
                 "and positive with the release")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


main()
