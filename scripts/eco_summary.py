#!/usr/bin/env python3
"""Summarize the ECO stage's timing sessions"""
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("FF", "SS", "TT")


def read_table(path):
    figures = {"done": False}
    if not os.path.exists(path):
        sys.exit(f"eco: FAIL {path} is missing")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                figures[fields[1]] = float(fields[2])
            elif fields[0] == "electrical":
                figures[fields[1]] = int(fields[2])
            elif fields[0] == "done":
                figures["done"] = True
    missing = [key for key in ("setup", "hold", "slew", "capacitance", "fanout") if key not in figures]
    if not figures["done"] or missing:
        sys.exit(f"eco: FAIL {path} is incomplete ({', '.join(missing) or 'no done line'})")
    return figures


def read_dir(folder):
    return {(mode, corner): read_table(os.path.join(folder, f"{mode}_{corner}.tsv"))
            for mode in MODES for corner in CORNERS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", help="tables of the base, for a before-and-after table")
    parser.add_argument("folder")
    args = parser.parse_args()

    after = read_dir(args.folder)
    before = read_dir(args.before) if args.before else None

    # Print the table
    keys = ("setup", "hold", "slew", "capacitance", "fanout")
    header = "%-11s" % "mode" + "".join("%14s" % key for key in keys)
    print("eco: " + header)
    for (mode, corner), figures in after.items():
        cells = []
        for key in keys:
            value = figures[key]
            text = "%.1f" % value if isinstance(value, float) else str(value)
            if before:
                old = before[(mode, corner)][key]
                text = ("%.1f" % old if isinstance(old, float) else str(old)) + " > " + text
            cells.append("%14s" % text)
        print("eco: " + "%-11s" % f"{mode}/{corner}" + "".join(cells))

    # Name the repairs still needed
    needed = []
    if any(figures[key] > 0 for figures in after.values() for key in ("slew", "capacitance", "fanout")):
        needed.append("slew")
    if any(figures["setup"] < 0 for figures in after.values()):
        needed.append("setup")
    if any(figures["hold"] < 0 for figures in after.values()):
        needed.append("hold")
    print("eco: repair " + (",".join(needed) if needed else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
