#!/usr/bin/env python3
"""Placed cells of the whole design: four bank copies and the top."""

import argparse
import collections
import re
import sys

MACROS = re.compile(r"^(rlc_bank|fakeregfile_\w+|fakeram\w*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_NAMES = re.compile(r"^\\?(clkbuf|clkload|clkinv|cts|delaybuf)", re.I)
KINDS = ("logic", "buffers", "clock cells")


def components(path):
    """Yield (instance, master) of a DEF's COMPONENTS section."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"design_cells: no COMPONENTS section in {path}")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(found) != int(section.group(1)):
        sys.exit(f"design_cells: {path} declares {section.group(1)} components, {len(found)} read")
    return found


def kind(instance, master):
    """Class of one placed standard cell: logic, buffers or clock cells."""
    if master.startswith("ICG") or CLOCK_NAMES.match(instance):
        return "clock cells"
    if re.match(r"^(BUF|HB\d)", master):
        return "buffers"
    return "logic"


def census(path):
    counts = collections.Counter()
    for instance, master in components(path):
        if MACROS.match(master):
            counts["macros"] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts[kind(instance, master)] += 1
    if not sum(counts[k] for k in KINDS):
        sys.exit(f"design_cells: no standard cells in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="the bank's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--copies", type=int, default=4, help="bank copies in the top")
    parser.add_argument("--estimate", type=int, default=120000, help="the specification's estimate of placed cells")
    args = parser.parse_args()

    print(f"design cells: reading {args.bank} and {args.top}")
    bank = census(args.bank)
    top = census(args.top)
    if top["macros"] < args.copies:
        sys.exit(f"design_cells: the top holds {top['macros']} macros, fewer than {args.copies} bank copies")

    rows = [(k, bank[k], args.copies * bank[k], top[k], args.copies * bank[k] + top[k]) for k in KINDS]
    total = [sum(row[i] for row in rows) for i in range(1, 5)]
    print(f"{'Cells':<34}{'one bank':>10}{'4 banks':>10}{'top':>10}{'design':>10}")
    for name, *values in rows:
        print(f"{name:<34}" + "".join(f"{value:>10,}" for value in values))
    print(f"{'placed standard cells':<34}" + "".join(f"{value:>10,}" for value in total))
    print(f"{'fill, tap and decap (not counted)':<34}{bank['physical']:>10,}{args.copies * bank['physical']:>10,}"
          f"{top['physical']:>10,}{args.copies * bank['physical'] + top['physical']:>10,}")
    print(f"design: {total[3]:,} placed standard cells against the estimate of about {args.estimate:,} "
          f"({100.0 * total[3] / args.estimate:.0f}%)")


if __name__ == "__main__":
    main()
