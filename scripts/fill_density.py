#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import klayout.rdb as rdb

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout"
FILLER = KIT / "tech" / "scripts" / "filler.py"
RUN_DRC = KIT / "tech" / "drc" / "run_drc.py"
RULE_VALUES = [KIT / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json",
               KIT / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"]

# Layers drawn only for the kit's fill and taken out again afterwards
SEAL_FRAME = (39, 0)
TOPMETAL2_NOFILL = (134, 23)

# RULES
# Name, kind, layer as the density log names it, JSON key of the limit, min or max.
RULES = [
    ("AFil.g", "global", "Activ", "AFil_g", "min"),
    ("AFil.g1", "global", "Activ", "AFil_g1", "max"),
    ("AFil.g2", "window", "Activ", "AFil_g2", "min"),
    ("AFil.g3", "window", "Activ", "AFil_g3", "max"),
    ("GFil.g", "global", "GatPoly", "GFil_g", "min"),
    ("M1.j", "global", "Metal1", "M1_j", "min"),
    ("M1.k", "global", "Metal1", "M1_k", "max"),
]
for number in range(2, 6):
    RULES += [(f"M{number}.j", "global", f"Metal{number}", "Mn_j", "min"),
              (f"M{number}.k", "global", f"Metal{number}", "Mn_k", "max")]
for number in range(1, 6):
    RULES += [(f"M{number}Fil.h", "window", f"Metal{number}", "MFil_h", "min"),
              (f"M{number}Fil.k", "window", f"Metal{number}", "MFil_k", "max")]
RULES += [
    ("TM1.c", "global", "TopMetal1", "TM1_c", "min"),
    ("TM1.d", "global", "TopMetal1", "TM1_d", "max"),
    ("TM2.c", "global", "TopMetal2", "TM2_c", "min"),
    ("TM2.d", "global", "TopMetal2", "TM2_d", "max"),
    ("LBE.i", "global", "LBE", "LBE_i", "max"),
]
for metal in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2"):
    RULES.append((f"Slt.i_{metal}", "slit", None, "Slt_i", "min"))
DENSITY_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                  "TopMetal1", "TopMetal2", "LBE"]


class FillError(Exception):
    pass


running = []


def start(command, log_path, environment=None):
    log = open(log_path, "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    running.append(process)
    return process, time.time(), log


def finish(started):
    """Waits for a started command; returns wall seconds, peak memory in GB and the exit status."""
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
    for name, _, _, key, _ in RULES:
        if key not in values:
            raise FillError(f"no value for {key} in the kit's rule files")
        limits[name] = float(values[key]) * 100
    return limits


# FLOORPLAN
def read_floorplan(def_path, lef_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    lef = Path(lef_path).read_text()
    master = re.search(r"^MACRO (\S+)", lef, re.M).group(1)
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
    macros = []
    pattern = r"- (\S+) " + re.escape(master) + r" .*?(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        across, up = (height, width) if match.group(4) in ("E", "W", "FE", "FW") else (width, height)
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", match.group(1))
        macros.append((int(bank.group(1)) if bank else len(macros), (x, y, x + across, y + up)))
    if not macros:
        raise FillError(f"no {master} in {def_path}")
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    strips = {}
    for match in re.finditer(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins):
        x, y = float(match.group(1)) / units, float(match.group(2)) / units
        edge = "south" if y - die[1] < 1 else "north" if die[3] - y < 1 else None
        if edge:
            low, high = strips.get(edge, (x, x))
            strips[edge] = (min(low, x), max(high, x))
    return die, sorted(macros), strips


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def locate(window, die, macros, strips):
    area = (window[2] - window[0]) * (window[3] - window[1])
    sram = sum(overlap(window, box) for _, box in macros)
    banks = [str(bank) for bank, box in macros if overlap(window, box) > 0]
    edges = []
    for edge, (low, high) in strips.items():
        at_edge = window[1] <= die[1] + 1 if edge == "south" else window[3] >= die[3] - 1
        if at_edge and window[0] < high and window[2] > low:
            edges.append(edge)
    return 100 * sram / area, ",".join(banks) or "-", ",".join(edges) or "-"


# GDS EDITS
def add_fill_frame(source, target, margin):
    """The kit's fill works inside a seal ring only. A bare EdgeSeal frame, inset by the margin,
    stands in for one, and a TopMetal2 no-fill box keeps TopMetal2 free for the chip."""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    for layer in (SEAL_FRAME, TOPMETAL2_NOFILL):
        if layout.find_layer(*layer) is not None and not top.begin_shapes_rec(layout.find_layer(*layer)).at_end():
            raise FillError(f"{source} already holds layer {layer[0]}/{layer[1]}")
    die = top.dbbox()
    outer = die.enlarged(5, 5)
    frame = db.DPolygon(outer)
    frame.insert_hole(die.enlarged(-margin, -margin))
    top.shapes(layout.layer(*SEAL_FRAME)).insert(frame)
    top.shapes(layout.layer(*TOPMETAL2_NOFILL)).insert(outer)
    layout.write(str(target))
    return top.name, die


def remove_fill_frame(source, target, reference):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    for layer in (SEAL_FRAME, TOPMETAL2_NOFILL):
        top.shapes(layout.layer(*layer)).clear()
        layout.delete_layer(layout.find_layer(*layer))
    before = db.Layout()
    before.read(str(reference))
    old_layers = {(info.layer, info.datatype) for info in before.layer_infos()}
    added = sorted((info.layer, info.datatype) for info in layout.layer_infos()
                   if (info.layer, info.datatype) not in old_layers)
    if any(datatype != 22 for _, datatype in added):
        raise FillError(f"the fill added layers other than fill: {added}")
    if top.name != before.top_cell().name or top.dbbox() != before.top_cell().dbbox():
        raise FillError("the filled copy has another top cell or outline")
    layout.write(str(target))
    return added


# DENSITY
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
    globals_found = {}
    for match in re.finditer(r"(\w+)\s+Density % =\s*([\d.]+)%", text):
        globals_found[match.group(1)] = float(match.group(2))
    missing = [layer for layer in DENSITY_LAYERS if layer not in globals_found]
    if missing:
        raise FillError(f"{deck_log} gives no density for {' '.join(missing)}")

    database = rdb.ReportDatabase("")
    database.load(str(report))
    known = {name for name, *_ in RULES}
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
    return globals_found, markers


def judge(rule, result, limit):
    """One cell of the table: PASS or FAIL with the figure, and the failing windows."""
    name, kind, layer, _, bound = rule
    globals_found, markers = result
    found = markers.get(name, [])
    if kind == "global":
        value = globals_found[layer]
        failed = value < limit if bound == "min" else value > limit
        if failed != bool(found):
            raise FillError(f"{name}: the log's {value}% and the marker database disagree")
        return ("FAIL" if failed else "pass") + f" {value:.1f}%", []
    if kind == "slit":
        return (f"FAIL {len(found)} plates" if found else "pass"), []
    windows = []
    for box, ratio in found:
        if box is None or ratio is None or len(box) != 4:
            raise FillError(f"{name}: a marker without window or ratio")
        windows.append((box, ratio))
    if not windows:
        return "pass", []
    worst = min(ratio for _, ratio in windows) if bound == "min" else max(ratio for _, ratio in windows)
    return f"FAIL {len(windows)} ({worst:.1f}%)", windows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# PICTURE
def draw(path, die, macros, strips, failures):
    """One panel for each window rule that fails, unfilled on the left and filled on the right."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fill_density")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "sram", "pins", "window", "label"], start=1)}
    width, height = die[2] - die[0], die[3] - die[1]
    gap_x, gap_y = 0.12 * width, 0.35 * height
    for row, rule in enumerate(sorted(failures)):
        for column, state in enumerate(("unfilled", "filled")):
            shift = db.DVector(column * (width + gap_x), -row * (height + gap_y))
            def box(x0, y0, x1, y1):
                return db.DBox(x0, y0, x1, y1).moved(shift)
            top.shapes(layers["die"]).insert(box(*die))
            for _, sram in macros:
                top.shapes(layers["sram"]).insert(box(*sram))
            for edge, (low, high) in strips.items():
                y = die[1] if edge == "south" else die[3] - 25
                top.shapes(layers["pins"]).insert(box(low, y, high, y + 25))
            for window, _ in failures[rule][state]:
                top.shapes(layers["window"]).insert(box(*window).enlarged(-4, -4))
            count = len(failures[rule][state])
            label = db.DText(f"{rule} {state}: {count} failing", db.DTrans(shift + db.DVector(die[0], die[3] + 40)))
            top.shapes(layers["label"]).insert(label)

    legend = "blue: SRAM outlines, green: pin strips, orange: failing 800 um windows"
    top.shapes(layers["label"]).insert(db.DText(legend, db.DTrans(db.DVector(die[0], -len(failures) * (height + gap_y) + height))))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.clear_layers()
    styles = {"label": (0x000000, 1), "die": (0x000000, 1), "pins": (0x31a354, 0),
              "sram": (0x6baed6, 0), "window": (0xe6550d, 5)}
    for name, (color, pattern) in styles.items():
        info = layout.get_info(layers[name])
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = 2 if name == "window" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "60")
    view.max_hier()
    view.zoom_fit()
    rows = max(len(failures), 1)
    pixels_x = 1000
    pixels_y = int(pixels_x * rows * (height + gap_y) / (2 * width + gap_x)) + 20
    view.save_image_with_options(str(path), pixels_x, pixels_y, 0, 0, 0, db.DBox(), False)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF, for its outline")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=float, default=1.0, help="um kept free of fill inside the outline")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    source = Path(arguments.gds)
    unfilled = out / f"{source.stem}_unfilled.gds"
    framed = out / "fill_input.gds"
    raw = out / "fill_output.gds"
    filled = out / f"{source.stem}_filled.gds"
    steps = []

    # Copy, and refuse a GDS that changed meanwhile
    if not source.is_file() or source.stat().st_size == 0:
        raise FillError(f"no GDS at {source}")
    before = source.stat()
    shutil.copyfile(source, unfilled)
    after = source.stat()
    if (before.st_size, before.st_mtime) != (after.st_size, after.st_mtime) or unfilled.stat().st_size != after.st_size:
        raise FillError(f"{source} was being written during the copy")

    die, macros, strips = read_floorplan(arguments.def_path, arguments.lef)
    limits = rule_limits()

    # Fill
    top, outline = add_fill_frame(unfilled, framed, arguments.margin)
    if abs(outline.width() - (die[2] - die[0])) > 0.01 or abs(outline.height() - (die[3] - die[1])) > 0.01:
        raise FillError(f"the GDS outline {outline} is not the DEF's die {die}")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT))

    # The two density runs share the threads, and the first one starts beside the fill, which
    # takes one thread.
    density_threads = max(arguments.threads // 2, 1)
    unfilled_density = start_density(unfilled, top, out / "density_unfilled", density_threads)

    # Activ and GatPoly are not filled. That step puts Activ inside the SRAM outlines, which the
    # block's GDS must not have, and it needs over 12 GB on this die.
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(FILLER), "-rd", f"output_file={raw}",
               "-rd", "no_activ", str(framed)]
    seconds, memory, status = finish(start(command, out / "fill.log", environment))
    steps.append(("fill (Metal1 to Metal5, TopMetal1)", seconds, memory))
    fill_log = (out / "fill.log").read_text()
    if status != 0 or not raw.is_file() or "Filling M5" not in fill_log:
        raise FillError(f"the kit's fill failed (exit {status}), see {out}/fill.log")
    added = remove_fill_frame(raw, filled, unfilled)
    framed.unlink()
    raw.unlink()

    filled_density = start_density(filled, top, out / "density_filled", density_threads)
    results = {}
    for state, started in (("unfilled", unfilled_density), ("filled", filled_density)):
        results[state], seconds, memory = finish_density(started)
        steps.append((f"density, {state}", seconds, memory))

    # Tables
    rows, window_rows, failures = [], [], {}
    for rule in RULES:
        name, kind, layer, _, bound = rule
        cells = []
        for state in ("unfilled", "filled"):
            cell, windows = judge(rule, results[state], limits[name])
            cells.append(cell)
            if windows:
                failures.setdefault(name, {"unfilled": [], "filled": []})[state] = windows
            for box, ratio in sorted(windows):
                sram, banks, pins = locate(box, die, macros, strips)
                window_rows.append([name, state, "({:.0f}, {:.0f}) ({:.0f}, {:.0f})".format(*box),
                                    f"{ratio:.1f}", f"{sram:.0f}", banks, pins])
        sign = ">=" if bound == "min" else "<="
        scope = {"global": "block", "window": "800 um window", "slit": "plate over 35 um"}[kind]
        rows.append([name, layer or "slits", scope, f"{sign} {limits[name]:.0f}%", *cells])

    lines = [f"Density of {source} ({top}), unfilled and filled with the kit's fill", ""]
    lines += table(["rule", "layer", "over", "limit", "unfilled", "filled"], rows)
    lines += ["", "Global figures are the block's own. Window cells give the failing windows and the worst one.",
              "", "Failing windows (SRAM: share of the window over SRAMs; banks: SRAMs it overlaps;",
              "pins: pin strip at the edge it reaches)", ""]
    if window_rows:
        lines += table(["rule", "copy", "window um", "%", "SRAM %", "banks", "pins"], window_rows)
    else:
        lines += ["none"]
    lines += ["", f"Fill layers added: {' '.join(f'{layer}/{datatype}' for layer, datatype in added)}",
              "Not filled: Activ and GatPoly (no_activ), TopMetal2 (left to the chip)", ""]
    lines += table(["step", "wall s", "peak GB"], [[name, f"{seconds:.0f}", f"{memory:.1f}"]
                                                   for name, seconds, memory in steps])
    (out / "fill_density.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    draw(out / "fill_density.png", die, macros, strips, failures)
    print(f"fill_density: wrote {out}/fill_density.txt and {out}/fill_density.png")


if __name__ == "__main__":
    try:
        main()
    except (FillError, OSError, ValueError, AttributeError, RuntimeError) as error:
        for process in running:
            process.kill()
        print(f"fill_density: {error}")
        sys.exit(1)
