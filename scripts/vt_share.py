#!/usr/bin/env python3
"""Vt share of a netlist or placed DEF."""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL|SRAM)$")


def masters_from_verilog(text):
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        yield match.group(1)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("vt_share: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.layout) as handle:
        text = handle.read()
    masters = masters_from_def(text) if args.layout.endswith(".def") else masters_from_verilog(text)

    counts = collections.Counter()
    for master in masters:
        cell = CELL.match(master)
        if cell and not PHYSICAL.match(cell.group(1)):
            counts[FLAVOURS[cell.group(2)]] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"vt_share: no standard cells found in {args.layout}")

    print(f"{'Vt':<6}{'cells':>8}{'share':>9}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"{flavour:<6}{counts[flavour]:>8}{100.0 * counts[flavour] / total:>8.1f}%")
    print(f"{'total':<6}{total:>8}")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.max_slvt:g}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}% is within {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
