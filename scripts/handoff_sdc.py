#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
HELPER_LINE = re.compile(r"^[ \t]*source\s+\S*/opt/signoff/sdc\.tcl[ \t]*\n", re.MULTILINE)
HELPER_CALL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
# The functional constraints take the core period from the environment; the hand-off set states
# its own period instead, since the chip's session has no such variable.
# The block is its comment and the if/else that reads the variable.
PERIOD_BLOCK = re.compile(r"^# The core period is the configuration's.*?^if \{\[info exists ::env\(PLUMBAGO_CORE_PERIOD\)\]\} \{\n.*?^\}\n",
                          re.MULTILINE | re.DOTALL)


def fail(message):
    print(f"handoff_sdc: FAIL {message}")
    sys.exit(1)


def unescape(word):
    return re.sub(r"\\(.)", lambda match: {"t": "\t", "n": "\n", "\\": "\\"}[match.group(1)], word)


def read_records(path):
    delays = []
    sinks = []
    ended = False
    for line in Path(path).read_text().splitlines():
        fields = [unescape(field) for field in line.split("\t")]
        if fields[0] == "delay":
            command, file, number, text, side, clock, value, reference, arrival, resolved, sides, ports = fields[1:]
            delays.append(dict(command=command, file=file, line=int(number), text=text, side=side, clock=clock,
                               value=float(value), reference=reference, arrival=float(arrival),
                               resolved=float(resolved), sides=int(sides), ports=ports))
        elif fields[0] == "sink":
            clock, kind, pin, early, late = fields[1:]
            sinks.append(dict(clock=clock, kind=kind, pin=pin, early=float(early), late=float(late)))
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path} is cut short")
    return delays, sinks


# Replaces the delay word after -max or -min in one command's text.
def replace_delay(text, side, replacement):
    match = re.search(rf"(?<!\S)-{side}\s+", text)
    if not match:
        return None
    start = match.end()
    if text[start] == "[":
        depth = 0
        for end in range(start, len(text)):
            depth += {"[": 1, "]": -1}.get(text[end], 0)
            if depth == 0:
                break
        end += 1
    else:
        end = start + len(re.match(r"\S+", text[start:]).group(0))
    return text[:start] + replacement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's committed constraints")
    parser.add_argument("--core-period", type=float, help="the variant's core period in ns, written into the set")
    parser.add_argument("--records", required=True, nargs=3, help="clock records, one per corner, in corner order")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    source = Path(arguments.sdc)
    text = source.read_text()
    delays = {}
    means = {}
    for corner, path in zip(CORNERS, arguments.records):
        records, sinks = read_records(path)
        delays[corner] = records
        for clock in sorted({sink["clock"] for sink in sinks}):
            middles = [(sink["early"] + sink["late"]) / 2 for sink in sinks
                       if sink["clock"] == clock and sink["kind"] == "register"]
            means[corner, clock] = statistics.mean(middles)

    # Every corner must have set the same delays from the same lines.
    shapes = {corner: [(record["line"], record["side"], record["clock"], record["value"]) for record in records]
              for corner, records in delays.items()}
    if len({tuple(shape) for shape in shapes.values()}) != 1:
        fail("the corners read different port delays")
    first = delays[CORNERS[0]]
    if not first:
        fail(f"{source} sets no port delay")
    for record in first:
        if Path(record["file"]).resolve() != source.resolve():
            fail(f"a port delay is set in {record['file']}, outside {source}; give it in the mode's own file")
        if record["sides"] != 1 and record["reference"]:
            fail(f"{source}:{record['line']} gives no -max or -min; set them apart, since they count from different arrivals")

    # PORT DELAYS
    # The commands are replaced from the last line up, so earlier offsets stay valid.
    lines = text.splitlines(keepends=True)
    offsets = [0]
    for line in lines:
        offsets.append(offsets[-1] + len(line))
    rewritten = {}
    for index, record in enumerate(first):
        values = " ".join(f"{corner} {delays[corner][index]['resolved']:.4f}" for corner in CORNERS)
        replacement = f"[dict get {{{values}}} $::plumbago_corner]"
        start = offsets[record["line"] - 1]
        if start in rewritten:
            fail(f"{source}:{record['line']} sets several port delays; give each its own command")
        command = record["text"]
        if not text.startswith(record["text"], start):
            fail(f"{source}:{record['line']} does not hold the command that was read there")
        command = replace_delay(command, record["side"], replacement)
        if command is None:
            fail(f"{source}:{record['line']}: no -{record['side']} delay to replace")
        rewritten[start] = command
    for start in sorted(rewritten, reverse=True):
        length = len(next(record["text"] for record in first if offsets[record["line"] - 1] == start))
        text = text[:start] + rewritten[start] + text[start + length:]

    # ARRIVAL STATEMENT
    table = [f"#   {'Corner':<17} {'Clock':<10} {'Mean':>7} {'Early':>7} {'Late':>7}   Register"]
    for corner in CORNERS:
        seen = set()
        for record in delays[corner]:
            if not record["reference"] or record["clock"] in seen:
                continue
            seen.add(record["clock"])
            early = next(other["arrival"] for other in delays[corner]
                         if other["clock"] == record["clock"] and other["side"] == "min")
            late = next(other["arrival"] for other in delays[corner]
                        if other["clock"] == record["clock"] and other["side"] == "max")
            table.append(f"#   {corner:<17} {record['clock']:<10} {means[corner, record['clock']]:7.4f} "
                         f"{early:7.4f} {late:7.4f}   {record['reference']}")
    statement = "\n".join([
        "",
        "# PORT DELAY ORIGIN",
        "# The budgets count from the mean clock arrival at the registers, which sign-off takes at the",
        "# register nearest that mean at each corner. That register's arrival on the final layout, with",
        "# the sign-off parasitics and the derates, is added to every input delay and taken off every",
        "# output delay below, the late arrival for -max and the early one for -min. The delays",
        "# therefore count from the clock edge at the clock port, and hold only with propagated clocks.",
        "# Arrivals in ns:",
        "#",
        *table,
        f"if {{![info exists ::plumbago_corner] || $::plumbago_corner ni {{{' '.join(CORNERS)}}}}} {{",
        f"  error \"set plumbago_corner to one of {', '.join(CORNERS)} before reading this file\"",
        "}",
        "set_propagated_clock [all_clocks]",
        "",
    ])
    blocks = PERIOD_BLOCK.findall(text)
    if blocks or "PLUMBAGO_CORE_PERIOD" in text:
        if len(blocks) != 1 or "set core_period" not in blocks[0]:
            fail(f"{source} has {len(blocks)} core period blocks, one expected")
        if arguments.core_period is None or arguments.core_period <= 0:
            fail(f"{source} takes the core period from the environment, and no --core-period was given")
        text = PERIOD_BLOCK.sub(f"# The core period of this set, in ns.\nset core_period {arguments.core_period:g}\n", text)
    text, count = HELPER_LINE.subn(statement, text)
    if count != 1:
        fail(f"{source} does not source the arrival helper exactly once")
    text, count = HELPER_CALL.subn(r"[list -clock \1]", text)
    if count == 0:
        fail(f"{source} asks for no mean arrival")
    for word in ("/opt/", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "PLUMBAGO_CORE_PERIOD"):
        if word in text:
            fail(f"the hand-off constraints still name {word}")

    header = (f"# Written by scripts/handoff_sdc.py for mode {arguments.mode} from {arguments.sdc} and the final layout;"
              " not for editing.\n")
    Path(arguments.out).write_text(header + text)
    print(f"handoff_sdc: {arguments.out}, {len(first)} port delays resolved at {len(CORNERS)} corners")


main()
