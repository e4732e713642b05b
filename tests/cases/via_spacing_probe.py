#!/usr/bin/env python3
"""Write a copy of a GDS with two V4 cuts added too close to cuts of its own, for check_via_spacing_gap.sh.

One added cut stands 32 nm above an isolated V4 cut of the layout, the same width and aligned with it, so that
only their short facing edges are 32 nm apart. The other stands diagonally off the corner of a second isolated
cut, 22 nm away in x and in y (31.1 nm corner to corner), with no projection on either axis. Both break the
33 nm of V4.S.1-2-3, and neither comes within 1 um of any other cut.
"""

import argparse
import sys

import klayout.db as db

V4 = (45, 0)
CLEAR_UM = 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*V4)
    if layer is None:
        print(f"no V4 layer in {args.gds}")
        return 1
    nm = int(round(0.001 / layout.dbu))
    clear = int(round(CLEAR_UM / layout.dbu))

    # Cuts of 24 nm square, hashed by grid cell of the clearance
    cuts = []
    iterator = top.begin_shapes_rec(layer)
    while not iterator.at_end():
        box = iterator.shape().bbox().transformed(iterator.trans())
        if box.width() == 24 * nm and box.height() == 24 * nm:
            cuts.append(box)
        iterator.next()
    grid = {}
    for box in cuts:
        grid.setdefault((box.left // clear, box.bottom // clear), []).append(box)

    def isolated(box):
        gx, gy = box.left // clear, box.bottom // clear
        reach = box.enlarged(2 * clear, 2 * clear)
        for dx in (-2, -1, 0, 1, 2):
            for dy in (-2, -1, 0, 1, 2):
                for other in grid.get((gx + dx, gy + dy), []):
                    if other != box and other.overlaps(reach):
                        return False
        return True

    chosen = []
    for box in sorted(cuts, key=lambda b: (b.left, b.bottom)):
        if isolated(box) and all(box.center().distance(c.center()) > 10 * clear for c in chosen):
            chosen.append(box)
        if len(chosen) == 2:
            break
    if len(chosen) < 2:
        print("no two isolated V4 cuts")
        return 1

    above = chosen[0].moved(0, 24 * nm + 32 * nm)
    corner = chosen[1].moved(24 * nm + 22 * nm, 24 * nm + 22 * nm)
    top.shapes(layer).insert(above)
    top.shapes(layer).insert(corner)
    layout.write(args.out)
    for box in (above, corner):
        print(f"added V4 cut at ({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
