#!/usr/bin/env python3
import argparse
import json
import statistics
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Sign-off's bound on the registers of port paths in a block with macros: the larger of a share
# of the period and a floor, about the mean arrival.
PORT_SKEW_SHARE = 0.03
PORT_SKEW_FLOOR_NS = 0.5


def fail(message):
    print(f"handoff_clock_report: FAIL {message}")
    sys.exit(1)


def read_records(path):
    sinks, ports, delayed = [], [], set()
    ended = False
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            sinks.append(dict(clock=fields[1], kind=fields[2], pin=fields[3],
                              arrival=(float(fields[4]) + float(fields[5])) / 2))
        elif fields[0] == "port_register":
            ports.append((fields[1], fields[2]))
        elif fields[0] == "delay":
            delayed.update(fields[12].split())
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{path} is cut short")
    return sinks, ports, delayed


def spread(values):
    return f"{min(values):7.3f} {statistics.mean(values):7.3f} {max(values):7.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", required=True, nargs=3, help="functional-mode clock records in corner order")
    parser.add_argument("--report-json", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    figures = json.loads(Path(arguments.report_json).read_text()).get("figures", {})
    insertion = [
        f"{'Clock':<9} {'Corner':<16} {'Registers':>9} {'Min':>7} {'Mean':>7} {'Max':>7}   "
        f"{'SRAM pins':>9} {'Min':>7} {'Mean':>7} {'Max':>7}",
    ]
    skew = [
        f"{'Clock':<9} {'Corner':<16} {'Registers':>9} {'Below mean':>10} {'Above mean':>10} {'Skew':>7} {'Limit':>7}",
    ]
    worst_skew = 0.0
    for corner, path in zip(CORNERS, arguments.records):
        sinks, ports, delayed = read_records(path)
        clocks = sorted({sink["clock"] for sink in sinks}, key=lambda name: (name != "core_clk", name))
        by_pin = {sink["pin"]: sink for sink in sinks}
        for clock in clocks:
            registers = [sink["arrival"] for sink in sinks if sink["clock"] == clock and sink["kind"] == "register"]
            srams = [sink["arrival"] for sink in sinks if sink["clock"] == clock and sink["kind"] == "sram"]
            if not registers:
                fail(f"{clock} reaches no register at {corner}")
            sram_columns = f"{len(srams):9d} {spread(srams)}" if srams else f"{0:9d} {'-':>7} {'-':>7} {'-':>7}"
            insertion.append(f"{clock:<9} {corner:<16} {len(registers):9d} {spread(registers)}   {sram_columns}")

            mean = statistics.mean(registers)
            period = figures.get(f"period_{clock}_ns")
            if period is None:
                fail(f"report.json has no period for {clock}")
            limit = max(PORT_SKEW_SHARE * period, PORT_SKEW_FLOOR_NS)
            offsets = sorted({pin: by_pin[pin]["arrival"] - mean for port, pin in ports
                              if port in delayed and by_pin[pin]["clock"] == clock}.values())
            if not offsets:
                fail(f"no port register on {clock} at {corner}")
            worst = max(-offsets[0], offsets[-1])
            worst_skew = max(worst_skew, worst)
            skew.append(f"{clock:<9} {corner:<16} {len(offsets):9d} {offsets[0]:10.3f} {offsets[-1]:10.3f} "
                        f"{worst:7.3f} {limit:7.3f}")

    signoff_skew = figures.get("port_skew_ns")
    lines = [
        "Clock insertion delay and port-register skew, functional mode, final layout with the sign-off parasitics",
        "",
        "Arrival of the rising clock edge at the sinks in ns, counted from the edge at the clock port. Each",
        "arrival is the midpoint of the early and late arrival with the 5% derates, which is the arrival",
        "without them. Clock gates are not sinks. The mean arrival at the registers is the origin of the",
        "port budgets.",
        "",
        *insertion,
        "",
        "Registers on port paths: those that an input with a port delay reaches, or that reach such an",
        "output, through logic alone. Offsets in ns from the mean arrival at all registers of the clock.",
        "The limit is the larger of 3% of the period and 0.5 ns, as sign-off allows in a block with macros.",
        "",
        *skew,
        "",
        f"Largest port-register skew here {worst_skew:.3f} ns; sign-off reported "
        + (f"{signoff_skew:.3f} ns (port_skew_ns)." if signoff_skew is not None else "no port_skew_ns figure."),
    ]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
