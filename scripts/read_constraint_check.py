#!/usr/bin/env python3
"""Verdict of the constraint check."""

# Every warning from reading the SDC, and every gap that check_setup finds, fails the check.

import re
import sys

FINDING = re.compile(r"^(\[WARNING|\[ERROR|Warning:|Error)")


def read(path):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    marks = [index for index, line in enumerate(lines) if line.startswith("CHECK ")]
    if not marks or not lines[marks[0]].startswith("CHECK read_sdc") or lines[marks[-1]] != "CHECK end":
        return [f"{path}: the check did not run to its end"]
    return [f"{path}: {line}" for line in lines[marks[0]:marks[-1]] if FINDING.match(line)]


def main():
    findings = []
    for path in sys.argv[1:]:
        found = read(path)
        print(f"{path}: {len(found)} findings")
        findings += found
    for line in findings[:40]:
        print(line)
    if not sys.argv[1:] or findings:
        print("constraints: FAIL")
        return 1
    print("constraints: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
