#!/usr/bin/env python3
"""Writes a copy of a SPEF with every capacitance, to ground and coupling, times a factor.

The sign-off run takes the extraction rules' nominal capacitance times 1.12 at the slow
corner and 0.88 at the fast one, and the ECO stage scales the router's extraction alike.
"""
import argparse
import sys


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    nets = 0
    values = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"scale_spef: unread net line: {line.strip()}")
                    line = f"*D_NET {words[1]} {scale_value(words[2], args.factor)}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                    section = keyword
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"scale_spef: unread capacitance line: {line.strip()}")
                words[-1] = scale_value(words[-1], args.factor)
                line = " ".join(words) + "\n"
                values += 1
            target.write(line)
    if nets == 0 or values == 0:
        sys.exit(f"scale_spef: no net or capacitance found in {args.source}")
    print(f"scale_spef: {args.target}, {nets} nets and {values} capacitances times {args.factor}")


if __name__ == "__main__":
    main()
