#!/usr/bin/env python3
"""Worst slack of each class of path at two core periods, from the classes.tsv files of flow/path_classes.tcl."""

import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def read_sessions(folder):
    """(mode, corner, class, check) to (slack or None, startpoint, endpoint), from every session below folder."""
    rows = {}
    files = sorted(folder.glob("*/classes.tsv"))
    if not files:
        raise SystemExit(f"path_classes: no classes.tsv below {folder}")
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split("\t")
            if len(words) != 7 or words[3] not in CHECKS:
                raise SystemExit(f"path_classes: unread line {number} of {path}: {line!r}")
            mode, corner, name, check, slack, start, end = words
            rows[(mode, corner, name, check)] = (None if slack == "none" else float(slack), start, end)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="sessions at the base period")
    parser.add_argument("--grade", type=Path, required=True, help="sessions at the grade's period")
    parser.add_argument("--base-period", type=float, required=True)
    parser.add_argument("--grade-period", type=float, required=True)
    arguments = parser.parse_args()

    base = read_sessions(arguments.base)
    grade = read_sessions(arguments.grade)
    if set(base) != set(grade):
        raise SystemExit("path_classes: the two periods were not timed in the same modes, corners and classes")

    header = f"{'mode':8} {'corner':7} {'class':18} {'check':6} {arguments.base_period:>8.2f} {arguments.grade_period:>8.2f}  endpoint at {arguments.grade_period:.2f} ns"
    print(header)
    worst = {}
    for key in sorted(grade, key=lambda key: (key[0], key[1], key[3], key[2])):
        mode, corner, name, check = key
        old, new = base[key][0], grade[key][0]
        if (old is None) != (new is None):
            raise SystemExit(f"path_classes: {key} has paths at one period only")
        if new is None:
            continue
        print(f"{mode:8} {corner:7} {name:18} {check:6} {old:8.3f} {new:8.3f}  {grade[key][2]}")
        if name != "all":
            current = worst.get((check, mode, corner))
            if current is None or new < current[0]:
                worst[(check, mode, corner)] = (new, name)
    print()
    failing = [(key, value) for key, value in worst.items() if value[0] < 0]
    for (check, mode, corner), (slack, name) in sorted(worst.items()):
        print(f"worst {check} in {mode} at {corner}: {name} {slack:+.3f} ns")
    if failing:
        print(f"path_classes: {len(failing)} mode and corner pairs fail at {arguments.grade_period} ns")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
