#!/usr/bin/env python3
"""Writes a variant's design JSON: the released design.json with the variant's defines.

JSON holds no comment, so the variant's make settings and sign-off configuration say that the
file is generated here.

Every key but "defines" is the released design's, so both variants read the same RTL files,
bench runs, clocks and resets. The committed copy is compared with this output by the
variant's sign-off configuration ([[rebuilt]]), and make design-json renews it.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the released design JSON")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a design define of the variant (repeat for more)")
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
    design["defines"] = list(args.define)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"variant_design: {args.out} is {args.base} with defines {design['defines']}")


if __name__ == "__main__":
    main()
