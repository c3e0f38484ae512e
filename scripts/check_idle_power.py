#!/usr/bin/env python3
# Idle power check

import argparse
import json
import sys


# Read the power figure of one sign-off report
def power_of(path):
    print(f"idle: reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    check = report.get("checks", {}).get("power")
    if check is None:
        return None, f"{path} has no power check"
    if check.get("status") != "pass":
        return None, f"{path}: the power check did not pass ({check.get('status')})"
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        power = check.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        return None, f"{path} gives no positive power_mw"
    return float(power), None


parser = argparse.ArgumentParser()
parser.add_argument("load", help="report.json of the sign-off run over the sustained load")
parser.add_argument("idle", help="report.json of the power run over the idle window")
parser.add_argument("--limit", type=float, default=15.0, help="idle power in percent of load power")
args = parser.parse_args()

# Compare idle with load
failures = []
load, error = power_of(args.load)
if error:
    failures.append(error)
idle, error = power_of(args.idle)
if error:
    failures.append(error)
if not failures:
    ratio = 100.0 * idle / load
    print(f"idle: load {load:.3f} mW, idle {idle:.3f} mW, ratio {ratio:.1f}% (limit {args.limit:.1f}%)")
    if ratio > args.limit:
        failures.append(f"idle power is {ratio:.1f}% of load, over {args.limit:.1f}%")

if failures:
    for failure in failures:
        print(f"idle: FAIL {failure}")
    sys.exit(1)
print("idle: PASS")
