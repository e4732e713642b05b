#!/usr/bin/env python3
"""Own cell count of the top from a gate netlist or placed DEF."""

import argparse
import collections
import re
import sys

MACROS = re.compile(r"^(rlc_bank|fakeregfile_\w+|fakeram\w*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB\d)")),
    ("inverters", re.compile(r"^INV")),
    ("ties", re.compile(r"^TIE")),
]


def cells_from_verilog(text):
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) != "module":
            yield match.group(1), match.group(2)


def cells_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("cell_count: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match.group(2), match.group(1)


def owner(name):
    """Top-level instance that a register belongs to, or None for a flattened gate."""
    match = re.match(r"^\\?(u_[a-z_]+?)(_\d+)?\.", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--max-logic", type=int, default=48000,
                        help="largest count of own cells without buffers and ties")
    args = parser.parse_args()

    with open(args.layout) as handle:
        text = handle.read()
    cells = cells_from_def(text) if args.layout.endswith(".def") else cells_from_verilog(text)

    counts = collections.Counter()
    flops_by_owner = collections.Counter()
    for master, name in cells:
        if MACROS.match(master):
            counts["macros"] += 1
            continue
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        counts["total"] += 1
        for kind, pattern in KINDS:
            if pattern.match(master):
                counts[kind] += 1
                if kind == "flops":
                    flops_by_owner[owner(name) or "(other)"] += 1
                break
    if not counts["total"]:
        sys.exit(f"cell_count: no standard cells found in {args.layout}")

    logic = counts["total"] - counts["buffers"] - counts["ties"]
    print(f"{'cells':<36}{'count':>8}")
    print(f"{'macros (banks, register files)':<36}{counts['macros']:>8}")
    print(f"{'own standard cells':<36}{counts['total']:>8}")
    for kind, _ in KINDS:
        print(f"{'  ' + kind:<36}{counts[kind]:>8}")
    print(f"{'own cells without buffers and ties':<36}{logic:>8}")
    print(f"{'  of them not flops':<36}{logic - counts['flops']:>8}")
    print("flops by top-level instance:")
    for name, count in flops_by_owner.most_common(8):
        print(f"  {name:<34}{count:>8}")
    if logic > args.max_logic:
        print(f"FAIL: {logic} own cells without buffers and ties, over {args.max_logic}")
        return 1
    print(f"PASS: {logic} own cells without buffers and ties, within {args.max_logic}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
