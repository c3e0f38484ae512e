#!/usr/bin/env python3
"""Check that the 1.1 GHz grade's files differ from revision A's only where
the grade's definition allows.

The grade's design file may differ from design.json only in clk_core's
period and target (0.909 ns) and in the flow entry. The grade's functional
SDC may differ from constraints/func.sdc, comments aside, only in the
clk_core period (909) and in the set_max_delay bounds that are one clk_core
period (1000 there, 909 here). Usage:

    check_grade_files.py [DESIGN DESIGN_GRADE SDC SDC_GRADE]
"""
import json
import re
import sys

PERIOD_PS = 909
failures = []


def fail(message):
    failures.append(message)
    print(f"grade-files: FAIL {message}")


def check_design(base_path, grade_path):
    base = json.load(open(base_path))
    grade = json.load(open(grade_path))
    expected = json.loads(json.dumps(base))
    expected["clocks"][0]["period_ns"] = PERIOD_PS / 1000
    expected["clocks"][0]["target_ns"] = PERIOD_PS / 1000
    expected["flow"] = grade.get("flow")
    if base["clocks"][0]["port"] != "clk_core":
        fail(f"{base_path}: the first clock is {base['clocks'][0]['port']}, not clk_core")
    if grade.get("flow") != {"config": "flow/reva_1100/config.mk", "sdc": ["constraints/func_1100.sdc"]}:
        fail(f"{grade_path}: flow entry is {grade.get('flow')}")
    for key in sorted(set(expected) | set(grade)):
        if expected.get(key) != grade.get(key):
            fail(f"{grade_path}: '{key}' differs from {base_path} beyond the grade's period")
    print(f"grade-files: {grade_path} against {base_path} checked")


def code_lines(path):
    lines = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def check_sdc(base_path, grade_path):
    base = code_lines(base_path)
    grade = code_lines(grade_path)
    if len(base) != len(grade):
        fail(f"{grade_path} has {len(grade)} command lines, {base_path} {len(base)}")
        return
    changed = 0
    for number, (old, new) in enumerate(zip(base, grade), 1):
        if old == new:
            continue
        allowed = None
        if re.match(r"create_clock -name clk_core -period 1000 ", old):
            allowed = old.replace("-period 1000 ", f"-period {PERIOD_PS} ", 1)
        elif re.match(r"set_max_delay 1000 ", old):
            allowed = old.replace("set_max_delay 1000 ", f"set_max_delay {PERIOD_PS} ", 1)
        if new != allowed:
            fail(f"{grade_path}: command {number} '{new}' differs from '{old}' beyond the grade's period")
        else:
            changed += 1
    if changed != 4:
        fail(f"{grade_path}: {changed} commands carry the grade's period, not 4 (clock, two crossings, rst_core_n)")
    print(f"grade-files: {grade_path} against {base_path}: {changed} commands at {PERIOD_PS} ps, the rest equal")


def main():
    args = sys.argv[1:] or ["design.json", "design_1100.json", "constraints/func.sdc", "constraints/func_1100.sdc"]
    if len(args) != 4:
        print("grade-files: FAIL usage: check_grade_files.py [DESIGN DESIGN_GRADE SDC SDC_GRADE]")
        return 1
    try:
        check_design(args[0], args[1])
        check_sdc(args[2], args[3])
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read the files: {error}")
    print(f"grade-files: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
