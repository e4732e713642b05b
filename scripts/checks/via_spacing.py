#!/usr/bin/env python3
"""Via spacing over a whole GDS, every gap measured in all directions.

Measures the gap between every two cuts of each via layer, V1 to V9, over the whole layout and in the Euclidean
metric, so that a gap between two corners or two short cut edges counts as much as one between long edges, and
fails on any gap under the layer's bound. The bounds are the ASAP7 design rules' minimum via spacing: V4 and V5
33 nm, V6 and V7 45 nm, V8 and V9 57 nm (rules V4.S.1-2-3 to V9.S.1-2). V1 to V3 are held to their smallest
bound, 18 nm (V1.S.1 to V3.S.1), which any closer pair breaks whatever its alignment; their larger bounds for
unaligned cuts and end caps (27, 23 and 30 nm) are not measured here.

Run with the Python that has the klayout module:
    via_spacing.py --key via_spacing_top --gds build/.../6_final.gds [--threads N] [--layers V4,V5]
"""

import argparse
import math
import sys

try:
    import klayout.db as db
except ImportError as error:  # a check that can't run fails
    print(f"FAIL: the klayout module is missing: {error}")
    sys.exit(1)

# name: (GDS layer, bound in nm)
LAYERS = {
    "V1": ((21, 0), 18), "V2": ((25, 0), 18), "V3": ((35, 0), 18),
    "V4": ((45, 0), 33), "V5": ((55, 0), 33),
    "V6": ((65, 0), 45), "V7": ((75, 0), 45),
    "V8": ((85, 0), 57), "V9": ((95, 0), 57),
}
SHOWN = 5


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--key", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell (default: the layout's single top cell)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated via layers")
    parser.add_argument("--markers", help="write every gap under its bound to this file")
    args = parser.parse_args()

    names = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in LAYERS]
    if unknown or not names:
        print(f"FAIL: {args.key}: unknown via layers {unknown or names}")
        return 1

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL: {args.key}: can't read {args.gds}: {error}")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL: {args.key}: no cell {args.top} in {args.gds}")
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL: {args.key}: {len(tops)} top cells in {args.gds}, one expected")
            return 1
        top = tops[0]

    store = db.DeepShapeStore()
    store.threads = args.threads
    dbu_nm = layout.dbu * 1000.0
    total_cuts = 0
    failures = []
    lines = []
    for name in names:
        (number, datatype), bound = LAYERS[name]
        index = layout.find_layer(number, datatype)
        if index is None:
            lines.append(f"{name}: no shapes")
            continue
        cuts = db.Region(top.begin_shapes_rec(index), store)
        count = cuts.count()
        total_cuts += count
        distance = int(round(bound / dbu_nm))
        # Every edge pair of two different cuts (or of one cut's own notch) closer than the bound, in all directions
        pairs = cuts.space_check(distance, False, db.Metrics.Euclidian, None, None, None, False).flatten()
        # One gap can give several edge pairs (the two corner pairs of a diagonal gap): each merged marker is one gap
        gaps = {}
        for pair in pairs.each():
            a, b = pair.first.bbox(), pair.second.bbox()
            dx = max(0, b.left - a.right, a.left - b.right)
            dy = max(0, b.bottom - a.top, a.bottom - b.top)
            gaps[pair] = math.hypot(dx, dy) * dbu_nm
        markers = db.Region()
        for pair in gaps:
            markers.insert(pair.polygon(1))
        found = []
        for marker in markers.merged().each():
            box = marker.bbox()
            # Past some thousands of gaps, each marker shows the layer's smallest gap rather than its own
            near = [value for pair, value in gaps.items() if pair.bbox().enlarged(1, 1).overlaps(box)] \
                if len(gaps) <= 5000 else []
            gap = min(near or gaps.values())
            found.append((gap, box.center().x * layout.dbu, box.center().y * layout.dbu))
        found.sort(key=lambda item: (item[1], item[2]))
        lines.append(f"{name}: {count} cuts, {len(found)} gaps under {bound} nm")
        if found:
            shown = "; ".join(f"{gap:.1f} nm at ({x:.3f}, {y:.3f})" for gap, x, y in found[:SHOWN])
            failures.append(f"{name} {len(found)} under {bound} nm, such as {shown}")
        for gap, x, y in found:
            lines.append(f"  {name} {gap:.1f} nm at ({x:.3f}, {y:.3f}) um")

    for line in lines:
        print(line)
    if args.markers:
        with open(args.markers, "w") as output:
            output.write("".join(f"{line}\n" for line in lines))
    if total_cuts == 0:
        print(f"FAIL: {args.key}: no via cuts in {args.gds}")
        return 1
    if failures:
        print(f"FAIL: {args.key}: " + "; ".join(failures))
        return 1
    print(f"PASS: {args.key}: {total_cuts} cuts of {', '.join(names)}, no gap under its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
