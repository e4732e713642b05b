#!/usr/bin/env python3
"""Check that every supply source point lies on a strap of its own net in a placed DEF."""

import argparse
import re
import sys
import tomllib

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_straps(path):
    """Rectangles of the special wires of each net and layer, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"check_sources: {path} has no UNITS or SPECIALNETS section")
    scale = float(units.group(1))
    straps = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for layer, width, x1, y1, x2, y2 in WIRE.findall(block):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            straps.setdefault((net, layer), []).append(tuple(value / scale for value in box))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("sources", help="TOML file with a [power.sources] table")
    args = parser.parse_args()

    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources")
    if not sources:
        sys.exit(f"check_sources: {args.sources} has no [power.sources] table")
    straps = read_straps(args.layout)

    failed = 0
    for net, points in sources.items():
        missed = []
        for layer, x, y in points:
            boxes = straps.get((net, layer), [])
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
                missed.append((layer, x, y))
        status = "PASS" if not missed else "FAIL"
        print(f"{status}: {net}: {len(points) - len(missed)} of {len(points)} points on a {net} strap")
        for layer, x, y in missed[:5]:
            print(f"  off the grid: {layer} ({x:g}, {y:g})")
        failed += bool(missed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
