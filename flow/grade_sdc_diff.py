#!/usr/bin/env python3
# Difference of two grades' resolved constraints

import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(\.\d+)?")

# Lines that the core period may change, and what follows from it on each
CORE_SCAN_PORTS = r"\{?(scan_en|test_mode|scan_in\[[0-6]\]|scan_out\[[0-6]\])(?=[\s}])"
FOLLOWS = [
    ("core clock", re.compile(r"^create_clock -name clk_core ")),
    ("bound of one core period", re.compile(r"^set_max_delay ")),
    ("half-period budget", re.compile(r"^set_(input|output)_delay -clock clk_core -max \S+ \[get_ports " + CORE_SCAN_PORTS)),
]


def commands(path):
    if not path.is_file():
        sys.exit(f"grade_sdc_diff: FAIL  missing {path}")
    lines = [line.strip() for line in path.read_text().splitlines()]
    found = [line for line in lines if line and not line.startswith("#")]
    if not found:
        sys.exit(f"grade_sdc_diff: FAIL  no commands in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade_sdc_diff.py BASE.sdc GRADE.sdc")
    base_path, grade_path = Path(sys.argv[1]), Path(sys.argv[2])
    base, grade = commands(base_path), commands(grade_path)
    print(f"grade_sdc_diff: {base_path} against {grade_path}, {len(base)} and {len(grade)} commands")
    if len(base) != len(grade):
        sys.exit("grade_sdc_diff: FAIL  the two sets have different numbers of commands")

    # Pair the commands in order: each pair must agree in all but its figures
    changed = 0
    failed = 0
    for base_line, grade_line in zip(base, grade):
        if base_line == grade_line:
            continue
        changed += 1
        if NUMBER.sub("#", base_line) != NUMBER.sub("#", grade_line):
            print(f"  - {base_line}\n  + {grade_line}")
            print("grade_sdc_diff: FAIL  the commands differ in more than their figures")
            failed += 1
            continue
        kinds = [kind for kind, pattern in FOLLOWS if pattern.match(base_line)]
        figures = [(a.group(0), b.group(0)) for a, b in zip(NUMBER.finditer(base_line), NUMBER.finditer(grade_line))
                   if a.group(0) != b.group(0)]
        moves = ", ".join(f"{a} to {b}" for a, b in figures)
        if kinds:
            print(f"  - {base_line}\n  + {grade_line}\n    {kinds[0]}: {moves}")
        else:
            print(f"  - {base_line}\n  + {grade_line}")
            print(f"grade_sdc_diff: FAIL  a figure that does not follow from the core period changed: {moves}")
            failed += 1
    if not changed:
        sys.exit("grade_sdc_diff: FAIL  the two sets are the same")
    if failed:
        sys.exit(f"grade_sdc_diff: FAIL  {failed} of {changed} changed commands do not follow from the core period")
    print(f"grade_sdc_diff: {changed} of {len(base)} commands differ, each in a figure that follows from the core period")


if __name__ == "__main__":
    main()
