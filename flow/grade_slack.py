#!/usr/bin/env python3
# Slack of each clock at both grades, side by side

import sys
from pathlib import Path

GROUPS = ("clk_core", "clk_fabric", "path delay")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")


def read_slack(path):
    if not path.is_file():
        sys.exit(f"grade_slack: FAIL  missing {path}")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"grade_slack: FAIL  unread line in {path}: {line}")
        _, check, group, value = fields
        worst[check, group] = min(float(value), worst.get((check, group), float(value)))
    return worst


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grade_slack.py FOLDER BASE GRADE")
    folder, base, grade = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    print(f"Clock\tMode\tCheck\t{base} (ps)\t{grade} (ps)\tChange (ps)")
    for mode in MODES:
        base_slack = read_slack(folder / f"slack_{mode}_{base}.tsv")
        grade_slack = read_slack(folder / f"slack_{mode}_{grade}.tsv")
        for group in GROUPS:
            for check in CHECKS:
                key = (check, group)
                if key not in base_slack and key not in grade_slack:
                    continue
                if key not in base_slack or key not in grade_slack:
                    sys.exit(f"grade_slack: FAIL  {group} {check} in {mode} is timed at one grade only")
                change = grade_slack[key] - base_slack[key]
                name = "crossings and reset bound" if group == "path delay" else group
                print(f"{name}\t{mode}\t{check}\t{base_slack[key]:+.1f}\t{grade_slack[key]:+.1f}\t{change:+.1f}")


if __name__ == "__main__":
    main()
