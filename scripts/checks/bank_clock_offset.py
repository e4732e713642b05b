#!/usr/bin/env python3
"""Offset of each bank's port registers from the spine registers' mean clock arrival."""

import argparse
import os
import re
import sys

SPINE = re.compile(r"^Spine registers at the banks at (\w+): (\d+), insertion ([-\d.]+) to ([-\d.]+) ps, mean ([-\d.]+) ps, skew ([-\d.]+) ps")
BANK = re.compile(r"^(\S+) at (\w+): clock pin ([-\d.]+) ps, port registers ([-\d.]+) ps with the bank's ([-\d.]+) ps, "
                  r"([-+\d.]+) ps from the spine registers' mean")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="the top's clock report of each corner")
    parser.add_argument("--key", required=True)
    parser.add_argument("--banks", type=int, default=4, help="bank copies expected in each report")
    parser.add_argument("--bound", type=float, default=30.0, help="largest offset in ps")
    args = parser.parse_args()

    figures, faults = [], []
    for path in args.reports:
        if not os.path.isfile(path):
            print(f"FAIL: {args.key}: missing report {path}")
            return 1
        spine, banks = None, []
        with open(path) as handle:
            for line in handle:
                spine = spine or SPINE.match(line)
                bank = BANK.match(line)
                if bank:
                    banks.append(bank)
        if not spine or len(banks) != args.banks:
            print(f"FAIL: {args.key}: {path} has {'a' if spine else 'no'} spine line and {len(banks)} bank lines, "
                  f"{args.banks} expected")
            return 1

        # Compare each bank with the spine
        corner = spine.group(1)
        for bank in banks:
            offset = float(bank.group(6))
            print(f"{bank.group(1)} at {corner}: pin {float(bank.group(3)):.1f} ps, bank insertion {float(bank.group(5)):.1f} ps, "
                  f"{offset:+.1f} ps from the spine registers' mean of {float(spine.group(5)):.1f} ps")
            if abs(offset) > args.bound:
                faults.append(f"{bank.group(1)} at {corner} {offset:+.1f} ps")
        offsets = [float(bank.group(6)) for bank in banks]
        figures.append(f"{corner} {min(offsets):+.1f} to {max(offsets):+.1f} ps (spine skew {float(spine.group(6)):.1f} ps)")

    figure = f"bank port registers from the spine registers' mean: {', '.join(figures)}, bound {args.bound:g} ps"
    if faults:
        print(f"FAIL: {args.key}: {', '.join(faults)} over the bound; {figure}")
        return 1
    print(f"PASS: {args.key}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
