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
    ("bound", re.compile(r"^set_max_delay ")),
    ("half-period budget", re.compile(r"^set_(input|output)_delay -clock clk_core -max \S+ \[get_ports " + CORE_SCAN_PORTS)),
]
CORE_CLOCK = re.compile(r"^create_clock -name clk_core -period (\S+) ")


def core_period(lines, path):
    for line in lines:
        match = CORE_CLOCK.match(line)
        if match:
            return float(match.group(1))
    sys.exit(f"grade_sdc_diff: FAIL  no clk_core in {path}")


def follows(kind, figures, base_period, grade_period):
    """Says whether the changed figures are the ones that the two core periods give."""
    pairs = [(float(a), float(b)) for a, b in figures]
    if kind == "core clock":
        allowed = {(base_period, grade_period), (base_period / 2, grade_period / 2)}
        return all(pair in allowed for pair in pairs) and "one core period"
    if kind == "bound":
        if pairs == [(int(base_period), int(grade_period))]:
            return "bound of one core period"
        if pairs == [(int(base_period / 2), int(grade_period / 2))]:
            return "bound of half a core period"
        return None
    shift = int(base_period / 2) - int(grade_period / 2)
    if len(pairs) == 1 and abs(pairs[0][0] - pairs[0][1] - shift) < 0.001:
        return "half-period budget"
    return None


def commands(path):
    if not path.is_file():
        sys.exit(f"grade_sdc_diff: FAIL  missing {path}")
    lines = [line.strip() for line in path.read_text().splitlines()]
    found = [line for line in lines if line and not line.startswith("#")]
    if not found:
        sys.exit(f"grade_sdc_diff: FAIL  no commands in {path}")
    return found


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: grade_sdc_diff.py BASE.sdc GRADE.sdc [BASE_FUNC.sdc GRADE_FUNC.sdc]")
    base_path, grade_path = Path(sys.argv[1]), Path(sys.argv[2])
    base, grade = commands(base_path), commands(grade_path)

    # Take the functional core periods from the functional sets, which scan shift does not hold
    period_paths = [Path(name) for name in sys.argv[3:5]] or [base_path, grade_path]
    base_period = core_period(commands(period_paths[0]), period_paths[0])
    grade_period = core_period(commands(period_paths[1]), period_paths[1])
    print(f"grade_sdc_diff: functional core periods {base_period} and {grade_period} ps")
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
        label = kinds and follows(kinds[0], figures, base_period, grade_period)
        if label:
            print(f"  - {base_line}\n  + {grade_line}\n    {label}: {moves}")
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
