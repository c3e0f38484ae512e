#!/usr/bin/env python3
# Idle power check

import argparse
import csv
import json
import os
import re
import sys

MACROS = ("fakeram_256x64", "fakeram7_128x64")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


# Read the power of one sign-off run
# Every row of power/instances.tsv is sorted by its master into standard
# cells and macros. A master that is neither fails the run, because the
# ratio is judged on the standard cells alone.
def power_of(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    print(f"idle: reading {report_path} and {table_path}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{report_path} cannot be read ({error})"
    check = report.get("checks", {}).get("power")
    if check is None:
        return None, f"{report_path} has no power check"
    if check.get("status") != "pass":
        return None, f"{report_path}: the power check did not pass ({check.get('status')})"
    reported = report.get("figures", {}).get("power_mw")
    if not isinstance(reported, (int, float)):
        return None, f"{report_path} gives no power_mw"

    power = {"cells": 0.0, "cell_count": 0, "reported": float(reported)}
    power.update({master: 0.0 for master in MACROS})
    power.update({master + " count": 0 for master in MACROS})
    try:
        with open(table_path) as handle:
            table = csv.DictReader(handle, delimiter="\t")
            if "cell" not in (table.fieldnames or []):
                return None, f"{table_path} has no cell column, so macros cannot be told from standard cells"
            for row in table:
                master = row["cell"]
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    return None, f"{table_path} line {table.line_num}: power {row['total_w']!r} is not a number"
                if master in MACROS:
                    power[master] += 1000.0 * watts
                    power[master + " count"] += 1
                elif master and STANDARD_CELL.search(master):
                    power["cells"] += 1000.0 * watts
                    power["cell_count"] += 1
                else:
                    return None, (f"{table_path} line {table.line_num}: master {master!r} is neither "
                                  f"a standard cell nor one of {', '.join(MACROS)}")
    except (OSError, KeyError, ValueError, TypeError) as error:
        return None, f"{table_path} cannot be read ({error})"
    if power["cell_count"] == 0 or power["cells"] <= 0:
        return None, f"{table_path} has no standard-cell power"
    return power, None


parser = argparse.ArgumentParser()
parser.add_argument("load", help="sign-off output folder of the run over the sustained load")
parser.add_argument("idle", help="sign-off output folder of the power run over the idle window")
parser.add_argument("--limit", type=float, default=15.0, help="idle power in percent of load power")
args = parser.parse_args()

# Read both windows
failures = []
load, error = power_of(args.load)
if error:
    failures.append(error)
idle, error = power_of(args.idle)
if error:
    failures.append(error)

# Print the macros and the whole block
if not failures:
    for master in MACROS:
        print(f"idle: {load[master + ' count']} x {master} {idle[master]:.3f} mW idle, "
              f"{load[master]:.3f} mW at load (not judged)")
    print(f"idle: whole block (power_mw) {idle['reported']:.3f} mW idle, {load['reported']:.3f} mW at load, "
          f"{100.0 * idle['reported'] / load['reported']:.1f}% (not judged)")
    if idle["cell_count"] != load["cell_count"]:
        failures.append(f"the idle run has {idle['cell_count']} standard cells and the load run "
                        f"{load['cell_count']}, so they are not of the same netlist")

# Compare the standard cells
if not failures:
    ratio = 100.0 * idle["cells"] / load["cells"]
    print(f"idle: {load['cell_count']} standard cells {idle['cells']:.3f} mW idle, {load['cells']:.3f} mW at load, "
          f"{ratio:.1f}% (limit {args.limit:.1f}%)")
    if ratio > args.limit:
        failures.append(f"standard-cell idle power is {ratio:.1f}% of load, over {args.limit:.1f}%")

if failures:
    for failure in failures:
        print(f"idle: FAIL {failure}")
    sys.exit(1)
print("idle: PASS")
