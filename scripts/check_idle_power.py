#!/usr/bin/env python3
# Idle power check

import argparse
import csv
import json
import os
import sys


# Read the power of one sign-off run
# The ratio is taken over power/instances.tsv, which gives every cell and
# macro as its Liberty model does. Sign-off's power_mw also holds the
# locked per-macro powers, a constant added to every window for the IR
# check, which would make any idle window look like 40% of load.
def power_of(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    print(f"idle: reading {report_path} and {table_path}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, None, f"{report_path} cannot be read ({error})"
    check = report.get("checks", {}).get("power")
    if check is None:
        return None, None, f"{report_path} has no power check"
    if check.get("status") != "pass":
        return None, None, f"{report_path}: the power check did not pass ({check.get('status')})"
    reported = report.get("figures", {}).get("power_mw")
    if not isinstance(reported, (int, float)):
        return None, None, f"{report_path} gives no power_mw"
    total = 0.0
    rows = 0
    try:
        with open(table_path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                total += float(row["total_w"])
                rows += 1
    except (OSError, KeyError, ValueError, TypeError) as error:
        return None, None, f"{table_path} cannot be read ({error})"
    if rows == 0 or total <= 0:
        return None, None, f"{table_path} has no power"
    return 1000.0 * total, float(reported), None


parser = argparse.ArgumentParser()
parser.add_argument("load", help="sign-off output folder of the run over the sustained load")
parser.add_argument("idle", help="sign-off output folder of the power run over the idle window")
parser.add_argument("--limit", type=float, default=15.0, help="idle power in percent of load power")
args = parser.parse_args()

# Compare idle with load
failures = []
load, load_reported, error = power_of(args.load)
if error:
    failures.append(error)
idle, idle_reported, error = power_of(args.idle)
if error:
    failures.append(error)
if not failures:
    ratio = 100.0 * idle / load
    print(f"idle: cells and macros {idle:.3f} mW idle, {load:.3f} mW at load, {ratio:.1f}% (limit {args.limit:.1f}%)")
    print(f"idle: with the locked macro powers {idle_reported:.3f} mW idle, {load_reported:.3f} mW at load, "
          f"{100.0 * idle_reported / load_reported:.1f}% (not judged)")
    if ratio > args.limit:
        failures.append(f"idle power is {ratio:.1f}% of load, over {args.limit:.1f}%")

if failures:
    for failure in failures:
        print(f"idle: FAIL {failure}")
    sys.exit(1)
print("idle: PASS")
