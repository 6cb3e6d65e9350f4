#!/usr/bin/env python3
"""Writes a variant's design JSON: the released design.json with the variant's defines, clocks and macro.

JSON holds no comment, so the variant's make settings and sign-off configuration say that the
file is generated here.

Every key but "defines", the periods given by --clock and the macro given by --macro is the
released design's, so all variants read the same RTL files, bench runs and resets. An ECO's
design JSON (--copy) reads them from the ECO's patched copy instead, with the files that only
the copy has. The committed copy is compared with this output by the variant's sign-off
configuration ([[rebuilt]]), and make design-json renews it.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the released design JSON")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a design define of the variant (repeat for more)")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD_NS",
                        help="a clock whose period and target the variant sets (repeat for more)")
    parser.add_argument("--macro", metavar="NAME",
                        help="the bank memory, which replaces the released design's one macro")
    parser.add_argument("--copy", metavar="DIR",
                        help="a folder that holds a patched copy of rtl/ and tb/ (an ECO's): the RTL"
                             " files, the bench files and the model are read from there")
    parser.add_argument("--add-file", action="append", default=[], metavar="NEW:BEFORE",
                        help="an RTL file that only the copy has, listed before the file BEFORE"
                             " (repeat for more)")
    parser.add_argument("--out", required=True, help="the variant's design JSON")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    if design.get("defines"):
        sys.exit(f"variant_design: {args.base} already has defines {design['defines']}")
    for define in args.define:
        name, _, value = define.partition("=")
        if not name.isidentifier() or not value:
            sys.exit(f"variant_design: '{define}' is not NAME=VALUE")
    if args.define:
        design["defines"] = list(args.define)
    if args.macro:
        if len(design.get("macros") or []) != 1:
            sys.exit(f"variant_design: {args.base} has macros {design.get('macros')}, not one to replace")
        design["macros"] = [args.macro]
    for added in args.add_file:
        new, _, before = added.partition(":")
        if not args.copy or not new or before not in design["files"] or new in design["files"]:
            sys.exit(f"variant_design: '{added}' is not NEW:BEFORE with BEFORE among the files and a --copy")
        design["files"].insert(design["files"].index(before), new)
    if args.copy:
        prefix = args.copy.rstrip("/") + "/"
        design["files"] = [prefix + name for name in design["files"]]
        design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
        design["model"] = prefix + design["model"]
    for clock in args.clock:
        port, _, period = clock.partition("=")
        try:
            period_ns = float(period)
        except ValueError:
            sys.exit(f"variant_design: '{clock}' is not PORT=PERIOD_NS")
        entries = [entry for entry in design["clocks"] if entry["port"] == port]
        if len(entries) != 1 or period_ns <= 0:
            sys.exit(f"variant_design: '{clock}' names no single clock of {args.base} with a positive period")
        entries[0]["period_ns"] = period_ns
        entries[0]["target_ns"] = period_ns
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"variant_design: {args.out} is {args.base} with defines {design.get('defines', [])},"
          f" clocks {[(entry['port'], entry['period_ns']) for entry in design['clocks']]}"
          f" and macros {design['macros']}"
          + (f", its sources in {args.copy}" if args.copy else ""))


if __name__ == "__main__":
    main()
