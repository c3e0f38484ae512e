#!/usr/bin/env python3
# Macro power check

import argparse
import csv
import json
import os
import re
import sys

# Least power and count of each macro master
# The IR drop is judged with the SRAMs at their Liberty power alone, so
# every macro must draw at least what the specification assumes for it.
MACROS = {
    "fakeram_256x64": (2.5, 16),
    "fakeram7_128x64": (1.5, 2),
}
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")

parser = argparse.ArgumentParser()
parser.add_argument("load", help="sign-off output folder of the run over the sustained load")
args = parser.parse_args()

report_path = os.path.join(args.load, "report.json")
table_path = os.path.join(args.load, "power", "instances.tsv")
failures = []


# Stop on a run that cannot be judged
def give_up(message):
    print(f"macro: FAIL {message}")
    sys.exit(1)


# Check the power run itself
print(f"macro: reading {report_path}")
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    give_up(f"{report_path} cannot be read ({error})")
check = report.get("checks", {}).get("power")
if check is None:
    give_up(f"{report_path} has no power check")
if check.get("status") != "pass":
    give_up(f"{report_path}: the power check did not pass ({check.get('status')})")

# Collect the macro rows
print(f"macro: reading {table_path}")
macros = []
try:
    with open(table_path) as handle:
        table = csv.DictReader(handle, delimiter="\t")
        if "cell" not in (table.fieldnames or []):
            give_up(f"{table_path} has no cell column, so macros cannot be told from standard cells")
        for row in table:
            master = row["cell"]
            if master in MACROS:
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    give_up(f"{table_path} line {table.line_num}: power {row['total_w']!r} is not a number")
                macros.append((row["instance"], master, 1000.0 * watts))
            elif not (master and STANDARD_CELL.search(master)):
                give_up(f"{table_path} line {table.line_num}: master {master!r} is neither "
                        f"a standard cell nor one of {', '.join(MACROS)}")
except (OSError, KeyError, ValueError, TypeError) as error:
    give_up(f"{table_path} cannot be read ({error})")

# Compare every macro with its minimum
def bank_order(macro):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", macro[0])]


for instance, master, power in sorted(macros, key=bank_order):
    minimum = MACROS[master][0]
    verdict = "ok" if power >= minimum else "LOW"
    print(f"macro: {instance:36s} {master:16s} {power:7.3f} mW, at least {minimum:.3f} mW  {verdict}")
    if power < minimum:
        failures.append(f"{instance} ({master}) draws {power:.3f} mW, under {minimum:.3f} mW")

# Count the macros of each master
for master, (minimum, expected) in MACROS.items():
    count = sum(1 for macro in macros if macro[1] == master)
    print(f"macro: {count} x {master} (expected {expected})")
    if count != expected:
        failures.append(f"{count} x {master}, not {expected}")

if failures:
    for failure in failures:
        print(f"macro: FAIL {failure}")
    sys.exit(1)
print("macro: PASS")
