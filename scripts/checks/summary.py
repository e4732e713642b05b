#!/usr/bin/env python3
"""Verdicts of both sign-off runs and of the project's own checks."""

import argparse
import json
import os
import sys


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verdicts", required=True, help="folder of KEY.verdict files")
    parser.add_argument("--keys", nargs="+", required=True, help="every own check of make signoff")
    parser.add_argument("--pending", required=True, help="the pending list")
    parser.add_argument("--report", action="append", default=[], metavar="NAME=REPORT", help="a sign-off run's report.json")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failed = 0
    print(f"{'check':<28} verdict")

    # Read the sign-off runs, whose own pending rows they have applied already
    for entry in args.report:
        name, _, path = entry.partition("=")
        verdict = "missing"
        if os.path.isfile(path):
            with open(path) as handle:
                verdict = json.load(handle).get("verdict", "unread")
        good = verdict in ("PASS", "OPEN")
        failed += not good
        print(f"{'signoff ' + name:<28} {verdict if good else 'FAIL'} ({verdict} in {path})")

    # Judge the own checks against their pending rows
    for key in args.keys:
        path = os.path.join(args.verdicts, f"{key}.verdict")
        if os.path.isfile(path):
            with open(path) as handle:
                verdict, _, figure = handle.read().strip().partition(" ")
        else:
            verdict, figure = "FAIL", "did not run"
        if verdict not in ("PASS", "FAIL"):
            verdict, figure = "FAIL", f"unread verdict file {path}"
        if verdict == "FAIL" and key in pending:
            print(f"{key:<28} OPEN {figure} (pending: {pending[key]})")
        elif verdict == "PASS" and key in pending:
            failed += 1
            print(f"{key:<28} FAIL passes, so its pending row must be removed: {figure}")
        else:
            failed += verdict == "FAIL"
            print(f"{key:<28} {verdict} {figure}")

    for key in pending:
        if ":" not in key and key not in args.keys:
            print(f"note: the pending row {key} names no check of make signoff")
    print(f"make signoff: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
