#!/usr/bin/env python3
"""Worst setup and hold of each mode from sign-off reports, as a table for the run records."""

import argparse
import json
import re
import sys


def worst(report, mode):
    """Worst setup and hold over every corner of one mode, each with its corner and path."""
    checks = report.get("checks", {})
    if "slack" not in checks:
        sys.exit(f"slack_table: {report.get('name')} has no slack check")
    result = {}
    for item in checks["slack"]["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[1] != mode:
            continue
        kind = "hold" if parts[0].endswith("hold") else "setup" if parts[0].endswith("setup") else None
        if kind is None:
            continue
        match = re.match(r"^(-?[0-9.]+) ns", item["text"])
        if not match:
            sys.exit(f"slack_table: unread item {item['name']}: {item['text']}")
        value = 1000.0 * float(match.group(1))
        if kind not in result or value < result[kind][0]:
            result[kind] = (value, parts[2], item["text"].split(", ", 1)[-1])
    if set(result) != {"setup", "hold"}:
        sys.exit(f"slack_table: {report.get('name')} lacks setup or hold items in mode {mode}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=report.json")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    rows = []
    for entry in args.reports:
        label, path = entry.split("=", 1)
        with open(path) as handle:
            report = json.load(handle)
        for mode in args.modes.split(","):
            figures = worst(report, mode)
            for kind in ("setup", "hold"):
                value, corner, path_text = figures[kind]
                rows.append((label, mode, kind, f"{value:+.1f} ps", corner, path_text))
    widths = [max(len(row[i]) for row in rows + [("Layout", "Mode", "Check", "Worst", "Corner", "Path")])
              for i in range(6)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(("Layout", "Mode", "Check", "Worst", "Corner", "Path"), widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
