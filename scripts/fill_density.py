#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout"
RUN_DRC = KIT / "tech" / "drc" / "run_drc.py"
RULE_VALUES = [KIT / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json",
               KIT / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"]

# LAYERS
# Drawn and fill datatypes of the layers that the density rules read.
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWN, FILL = 0, 22
FILLED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
WINDOW, STEP = 800.0, 400.0

# RULES
# Name, kind, layer, JSON key of the limit, min or max, and whose rule it is. The block's rules
# decide the verdict. The chip's rules count over the whole chip, or on TopMetal2, which the
# block leaves free. Activ and GatPoly are not filled, and their rules are reported as they are.
RULES = [
    ("AFil.g", "global", "Activ", "AFil_g", "min", "chip"),
    ("AFil.g1", "global", "Activ", "AFil_g1", "max", "chip"),
    ("AFil.g2", "window", "Activ", "AFil_g2", "min", "reported"),
    ("AFil.g3", "window", "Activ", "AFil_g3", "max", "reported"),
    ("GFil.g", "global", "GatPoly", "GFil_g", "min", "chip"),
    ("M1.j", "global", "Metal1", "M1_j", "min", "chip"),
    ("M1.k", "global", "Metal1", "M1_k", "max", "chip"),
]
for number in range(2, 6):
    RULES += [(f"M{number}.j", "global", f"Metal{number}", "Mn_j", "min", "chip"),
              (f"M{number}.k", "global", f"Metal{number}", "Mn_k", "max", "chip")]
for number in range(1, 6):
    RULES += [(f"M{number}Fil.h", "window", f"Metal{number}", "MFil_h", "min", "block"),
              (f"M{number}Fil.k", "window", f"Metal{number}", "MFil_k", "max", "block")]
RULES += [
    ("TM1.c", "global", "TopMetal1", "TM1_c", "min", "block"),
    ("TM1.d", "global", "TopMetal1", "TM1_d", "max", "block"),
    ("TM2.c", "global", "TopMetal2", "TM2_c", "min", "chip"),
    ("TM2.d", "global", "TopMetal2", "TM2_d", "max", "chip"),
    ("LBE.i", "global", "LBE", "LBE_i", "max", "chip"),
]
for metal in ("M1", "M2", "M3", "M4", "M5", "TM1"):
    RULES.append((f"Slt.i_{metal}", "slit", None, "Slt_i", "min", "block"))
RULES.append(("Slt.i_TM2", "slit", None, "Slt_i", "min", "chip"))
DENSITY_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                  "TopMetal1", "TopMetal2", "LBE"]


class FillError(Exception):
    pass


running = []


def start(command, log_path):
    log = open(log_path, "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
    running.append(process)
    return process, time.time(), log


def finish(started):
    process, begin, log = started
    _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    running.remove(process)
    log.close()
    return time.time() - begin, usage.ru_maxrss / 1024 / 1024, process.returncode


def rule_limits():
    values = {}
    for path in RULE_VALUES:
        if path.is_file():
            values.update(json.load(open(path))["drc_rules"])
    limits = {}
    for name, _, _, key, _, _ in RULES:
        if key not in values:
            raise FillError(f"no value for {key} in the kit's rule files")
        limits[name] = float(values[key]) * 100
    for key in ("MFil_h_w", "AFil_g_w"):
        if float(values.get(key, 0)) != WINDOW:
            raise FillError(f"the kit's {key} is {values.get(key)}, not the {WINDOW} um window read here")
    return limits


# FILL IN THE GDS AND THE DEF
def fill_counts_in_def(def_path):
    counts = {}
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("FILLS "):
                inside = True
            elif line.startswith("END FILLS"):
                inside = False
            elif inside:
                match = re.match(r"\s*- LAYER (\S+)", line)
                if match:
                    counts[match.group(1)] = counts.get(match.group(1), 0) + line.count("RECT")
    return counts


def check_gds_fill(gds, def_path):
    """Fill only in the top cell, only on the filled layers, and as many shapes as the DEF has."""
    layout = db.Layout()
    layout.read(str(gds))
    if len(layout.top_cells()) != 1:
        raise FillError(f"{gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    faults, rows = [], []
    def_counts = fill_counts_in_def(def_path)
    for info in layout.layer_infos():
        if info.datatype != FILL:
            continue
        index = layout.find_layer(info)
        name = next((name for name, number in LAYERS.items() if number == info.layer), f"{info.layer}")
        in_top = top.shapes(index).size()
        below = sum(cell.shapes(index).size() for cell in layout.each_cell() if cell.cell_index() != top.cell_index())
        if name not in FILLED and in_top + below > 0:
            faults.append(f"{in_top + below} fill shapes on {name} ({info.layer}/{info.datatype})")
        if below:
            faults.append(f"{below} {name} fill shapes below the top cell")
        if name in FILLED and in_top != def_counts.get(name, 0):
            faults.append(f"{name}: {in_top} fill shapes in the GDS, {def_counts.get(name, 0)} in the DEF")
        rows.append((name, in_top))
    missing = [name for name in FILLED if name not in dict(rows)]
    if missing:
        faults.append(f"no fill on {' '.join(missing)}")
    return top.name, top.dbbox(), rows, faults


# DENSITY BY THE KIT'S RULES
def start_density(gds, top, run_dir, threads):
    shutil.rmtree(run_dir, ignore_errors=True)
    run_dir.mkdir(parents=True)
    command = [sys.executable, str(RUN_DRC), f"--path={gds}", f"--topcell={top}", "--density_only",
               f"--density_thr={threads}", f"--run_dir={run_dir}"]
    return start(command, run_dir / "run.log"), gds, top, run_dir


def finish_density(started):
    process, gds, top, run_dir = started
    seconds, memory, status = finish(process)

    # The runner exits 1 on markers and on a crash alike, so its own logs decide.
    run_log = (run_dir / "run.log").read_text()
    if status not in (0, 1) or "Completed running Density checks" not in run_log:
        raise FillError(f"density run on {gds} did not finish (exit {status}), see {run_dir}/run.log")
    stem = f"{gds.stem}_{top}_density"
    deck_log = run_dir / f"{stem}.log"
    report = run_dir / f"{stem}.lyrdb"
    if not deck_log.is_file() or not report.is_file():
        raise FillError(f"density run on {gds} left no log or marker database in {run_dir}")
    return read_density(deck_log, report), seconds, memory


def read_density(deck_log, report):
    text = deck_log.read_text()
    if "completed in" not in text:
        raise FillError(f"{deck_log} has no end line")
    found = {}
    for match in re.finditer(r"(\w+)\s+Density % =\s*([\d.]+)%", text):
        found[match.group(1)] = float(match.group(2))
    missing = [layer for layer in DENSITY_LAYERS if layer not in found]
    if missing:
        raise FillError(f"{deck_log} gives no density for {' '.join(missing)}")

    database = rdb.ReportDatabase("")
    database.load(str(report))
    known = {rule[0] for rule in RULES}
    markers = {}
    for category in database.each_category():
        name = category.name()
        if name not in known:
            raise FillError(f"{report}: unknown rule {name}")
        windows = []
        for item in database.each_item_per_category(category.rdb_id()):
            box = ratio = None
            for value in item.each_value():
                if value.is_string() and value.string().startswith("window_bbox_um"):
                    box = [float(number) for number in re.findall(r"-?\d+\.\d+", value.string())]
                elif value.is_string() and value.string().startswith("ratio_percent"):
                    ratio = float(value.string().split(":")[1])
            windows.append((box, ratio))
        markers[name] = windows
    return found, markers


def judge(rule, result, limit):
    name, kind, layer, _, bound, _ = rule
    found, markers = result
    marked = markers.get(name, [])
    if kind == "global":
        value = found[layer]
        failed = value < limit if bound == "min" else value > limit
        if failed != bool(marked):
            raise FillError(f"{name}: the log's {value}% and the marker database disagree")
        return failed, f"{'FAIL' if failed else 'pass'} {value:.1f}%"
    if kind == "slit":
        return bool(marked), (f"FAIL {len(marked)} plates" if marked else "pass")
    if not marked:
        return False, "pass"
    if any(box is None or ratio is None or len(box) != 4 for box, ratio in marked):
        raise FillError(f"{name}: a marker without window or ratio")
    ratios = [ratio for _, ratio in marked]
    worst = min(ratios) if bound == "min" else max(ratios)
    return True, f"FAIL {len(marked)} ({worst:.1f}%)"


# WINDOW FIGURES
# The deck marks only failing windows. The lowest and highest window of each layer are taken
# here on the deck's grid, 800 um windows stepped by 400 um with the last row and column moved
# in to the die's top and right edges.
def window_boxes(die):
    def starts(low, high):
        values = [low]
        while values[-1] + WINDOW < high - 1e-6:
            values.append(min(values[-1] + STEP, high - WINDOW))
        return values
    return [db.DBox(x, y, x + WINDOW, y + WINDOW) for x in starts(die.left, die.right)
            for y in starts(die.bottom, die.top)]


def layer_windows(job):
    gds, layer_name, die = job
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    region = db.Region()
    for datatype in (DRAWN, FILL):
        index = layout.find_layer(LAYERS[layer_name], datatype)
        if index is not None:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    region.merge()
    die_box = db.DBox(*die)
    ratios = []
    for window in window_boxes(die_box):
        clipped = (window & die_box).to_itype(layout.dbu)
        ratios.append((100 * (region & db.Region(clipped)).area() / clipped.area(), window))
    return layer_name, min(ratios, key=lambda item: item[0]), max(ratios, key=lambda item: item[0]), len(ratios)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the filled GDS that sign-off read")
    parser.add_argument("--def", dest="def_path", required=True, help="its DEF, with the fill")
    parser.add_argument("--unfilled-gds", help="the same layout without fill, for a second column")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    filled = Path(arguments.gds)
    copies = {"filled": filled}
    if arguments.unfilled_gds:
        copies["unfilled"] = Path(arguments.unfilled_gds)
    for path in list(copies.values()) + [Path(arguments.def_path)]:
        if not path.is_file() or path.stat().st_size == 0:
            raise FillError(f"no file at {path}")
    limits = rule_limits()
    steps = []

    # Fill in the GDS
    top, die, fill_rows, gds_faults = check_gds_fill(filled, arguments.def_path)

    # The kit's density runs share the threads with the window figures.
    deck_threads = max(arguments.threads // (2 * len(copies)), 1)
    started = {state: start_density(path, top, out / f"density_{state}", deck_threads)
               for state, path in copies.items()}
    begin = time.time()
    jobs = [(str(filled), name, (die.left, die.bottom, die.right, die.top)) for name in LAYERS]
    with ProcessPoolExecutor(max_workers=max(arguments.threads // 2, 1)) as pool:
        windows = {name: (low, high, count) for name, low, high, count in pool.map(layer_windows, jobs)}
    steps.append(("window figures, filled", time.time() - begin, None))
    results = {}
    for state, run in started.items():
        results[state], seconds, memory = finish_density(run)
        steps.append((f"kit density rules, {state}", seconds, memory))

    # Rules
    states = [state for state in ("unfilled", "filled") if state in results]
    rows, failed_block = [], []
    for rule in RULES:
        name, kind, layer, _, bound, scope = rule
        cells = []
        for state in states:
            failed, cell = judge(rule, results[state], limits[name])
            cells.append(cell)
            if failed and state == "filled" and scope == "block":
                failed_block.append(name)
        sign = ">=" if bound == "min" else "<="
        over = {"global": "block", "window": "800 um windows", "slit": "plates over 35 um"}[kind]
        rows.append([name, layer or "slits", over, f"{sign} {limits[name]:.0f}%", scope, *cells])

    found = results["filled"][0]
    lines = [f"Density of {filled} ({top}) by the kit's density rules", ""]
    lines += table(["rule", "layer", "over", "limit", "rule of", *states], rows)
    lines += ["", "The block's rules decide the verdict. The chip's count over the whole chip or on",
              "TopMetal2, and the Activ and GatPoly windows are reported as they are.", ""]

    # Windows
    window_rows = []
    for name, (low, high, count) in windows.items():
        window_rows.append([name, f"{low[0]:.1f}", "({:.0f}, {:.0f})".format(low[1].left, low[1].bottom),
                            f"{high[0]:.1f}", "({:.0f}, {:.0f})".format(high[1].left, high[1].bottom), count])
    lines += ["Lowest and highest 800 um window of the filled GDS, drawn and fill together", ""]
    lines += table(["layer", "lowest %", "at um", "highest %", "at um", "windows"], window_rows)

    # Totals against the chip-wide minimum
    chip_minimum = {"Activ": limits["AFil.g"], "GatPoly": limits["GFil.g"], "Metal1": limits["M1.j"],
                    "Metal2": limits["M2.j"], "Metal3": limits["M3.j"], "Metal4": limits["M4.j"],
                    "Metal5": limits["M5.j"], "TopMetal1": limits["TM1.c"], "TopMetal2": limits["TM2.c"]}
    total_rows = []
    for name, minimum in chip_minimum.items():
        short = max(minimum - found[name], 0.0)
        total_rows.append([name, f"{found[name]:.1f}", f"{minimum:.0f}",
                           f"{short:.1f} points" if short else "none"])
    lines += ["", "Layer totals over the block against the chip-wide minimum", ""]
    lines += table(["layer", "block %", "chip minimum %", "short over the block"], total_rows)

    lines += ["", "Fill shapes in the GDS's top cell", ""]
    lines += table(["layer", "shapes"], [[name, count] for name, count in fill_rows])
    lines += [""] + table(["step", "wall s", "peak GB"],
                          [[name, f"{seconds:.0f}", "-" if memory is None else f"{memory:.1f}"]
                           for name, seconds, memory in steps])
    verdict = "PASS" if not failed_block and not gds_faults else "FAIL"
    lines += [""] + [f"fault: {fault}" for fault in gds_faults]
    lines += [f"fill density: {verdict}" + (f", failing: {' '.join(failed_block)}" if failed_block else "")]
    (out / "fill_density.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FillError, OSError, ValueError, AttributeError, RuntimeError, KeyError) as error:
        for process in running:
            process.kill()
        print(f"fill density: {error}")
        sys.exit(1)
