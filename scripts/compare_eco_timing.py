#!/usr/bin/env python3
"""Compare the ECO stage's timing with sign-off's"""
import argparse
import csv
import sys


def stage_table(path):
    worst, ends, done = {}, {}, False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "end":
                kind, value, endpoint = fields[1], float(fields[2]), fields[3]
                table = ends.setdefault(kind, {})
                table[endpoint] = min(value, table.get(endpoint, value))
            elif fields[0] == "done":
                done = True
    if not done:
        sys.exit(f"compare: FAIL {path} has no done line")
    return worst, ends


def signoff_table(path):
    worst, slack = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000
            elif fields[0] == "slack":
                kind = "setup" if fields[1] == "max" else "hold"
                value = float(fields[4]) * 1000
                key = (kind, fields[5])
                slack[key] = min(value, slack.get(key, value))
    if not worst:
        sys.exit(f"compare: FAIL {path} has no worst line")
    return worst, slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="stage table (eco_time.tcl)")
    parser.add_argument("--signoff", required=True, help="sign-off sta.tsv of the same corner and mode")
    parser.add_argument("--label", default="")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--csv", help="append the rows here")
    args = parser.parse_args()

    stage_worst, stage_ends = stage_table(args.stage)
    signoff_worst, signoff_slack = signoff_table(args.signoff)
    rows, worst_gap = [], 0.0
    for kind in ("setup", "hold"):
        gap = stage_worst[kind] - signoff_worst[kind]
        rows.append((args.label, kind, "WNS", stage_worst[kind], signoff_worst[kind], gap))
        worst_gap = max(worst_gap, abs(gap))
        worst_ends = sorted((slack, endpoint) for endpoint, slack in stage_ends.get(kind, {}).items())
        for slack, endpoint in worst_ends[: args.count]:
            other = signoff_slack.get((kind, endpoint))
            if other is None:
                print(f"compare: FAIL {args.label} {kind} {endpoint} has no sign-off slack")
                worst_gap = float("inf")
                continue
            rows.append((args.label, kind, endpoint, slack, other, slack - other))
            worst_gap = max(worst_gap, abs(slack - other))
    for row in rows:
        print("%-12s %-5s %-60s %9.2f %9.2f %7.2f" % row)
    if args.csv:
        with open(args.csv, "a", newline="") as handle:
            csv.writer(handle).writerows(
                [label, kind, endpoint, "%.2f" % stage, "%.2f" % other, "%.2f" % gap]
                for label, kind, endpoint, stage, other, gap in rows)
    verdict = "PASS" if worst_gap <= args.tolerance else "FAIL"
    print(f"compare: {verdict} {args.label} largest gap {worst_gap:.2f} ps over {len(rows)} rows"
          f" (tolerance {args.tolerance} ps)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
