#!/usr/bin/env python3
"""Floorplan, pin, layer and Vt rules of a final layout."""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import vt_share  # noqa: E402

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGE_TOLERANCE = 0.001


class Failure(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


class Def:
    def __init__(self, path):
        self.path = path
        self.text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text, re.M)
        if not units or not die:
            raise Failure(f"{path} has no UNITS or no two-point DIEAREA")
        self.dbu = float(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]

    def section(self, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", self.text, re.M | re.S)
        if not match:
            raise Failure(f"{self.path} has no {name} section")
        return match.group(1)

    def statements(self, name):
        return [part.strip() for part in re.split(r";\s*\n", self.section(name)) if part.strip().startswith("-")]

    def components(self):
        cells = []
        for line in self.statements("COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?", line, re.S)
            if not match:
                raise Failure(f"unread component: {line[:80]}")
            name, master, x, y, orient = match.groups()
            place = (int(x) / self.dbu, int(y) / self.dbu, orient) if x is not None else None
            cells.append((name.replace("\\", ""), master, place))
        return cells

    def pins(self):
        """Signal pins as (name, [(layer, x1, y1, x2, y2)]), in microns on the die."""
        pins = []
        for line in self.statements("PINS"):
            name = line.split()[1].replace("\\", "")
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", line):
                continue
            shapes = []
            for port in re.split(r"\+\s+PORT\b", line):
                placed = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
                rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if not rects:
                    continue
                if not placed:
                    raise Failure(f"pin {name} has a shape but no placement")
                x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                for layer, *corners in rects:
                    a = ORIENT[orient](int(corners[0]), int(corners[1]))
                    b = ORIENT[orient](int(corners[2]), int(corners[3]))
                    shapes.append((layer, (x + min(a[0], b[0])) / self.dbu, (y + min(a[1], b[1])) / self.dbu,
                                   (x + max(a[0], b[0])) / self.dbu, (y + max(a[1], b[1])) / self.dbu))
            pins.append((name, shapes))
        return pins


def lef_macros(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def lef_layers(paths):
    """Routing layers in order, and the metal layers of each fixed via."""
    layers, vias = [], {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(2)))
    return layers, vias


def side_of(shape, die):
    layer, x1, y1, x2, y2 = shape
    sides = []
    if abs(x1 - die[0]) < EDGE_TOLERANCE:
        sides.append("west")
    if abs(x2 - die[2]) < EDGE_TOLERANCE:
        sides.append("east")
    if abs(y1 - die[1]) < EDGE_TOLERANCE:
        sides.append("south")
    if abs(y2 - die[3]) < EDGE_TOLERANCE:
        sides.append("north")
    return sides


# Checks: each returns (passed, figure)

def check_slvt(args):
    """SLVT share of the bank, the top's own cells, or the design with every bank copy."""
    def counts(path):
        layout = Def(path)
        found = collections.Counter()
        for master in vt_share.masters_from_def(layout.text):
            cell = vt_share.CELL.match(master)
            if cell and not vt_share.PHYSICAL.match(cell.group(1)):
                found[vt_share.FLAVOURS[cell.group(2)]] += 1
        return found, layout

    print(f"Counting cells of {args.bank_def}")
    bank, _ = counts(args.bank_def)
    if args.level == "bank":
        total = bank
    else:
        print(f"Counting cells of {args.top_def}")
        top, layout = counts(args.top_def)
        copies = sum(1 for _, master, _ in layout.components() if master == args.block)
        if args.level == "top":
            total = top
        else:
            if not copies:
                raise Failure(f"no {args.block} in {args.top_def}")
            total = top + collections.Counter({flavour: copies * count for flavour, count in bank.items()})
            print(f"Design: top and {copies} copies of {args.block}")
    cells = sum(total.values())
    if not cells:
        raise Failure("no standard cells counted")
    shares = ", ".join(f"{flavour} {100.0 * total[flavour] / cells:.1f}%" for flavour in ("LVT", "RVT", "SLVT", "SRAM") if total[flavour])
    share = 100.0 * total["SLVT"] / cells
    return share <= args.max, f"SLVT {share:.1f}% of {cells} cells ({shares}), limit {args.max:g}%"


def check_utilization(args):
    """Cells and macros of the synthesized netlist over the core, and the final layout's figure beside it."""
    layout = Def(args.def_file)
    sizes = lef_macros(args.lef)
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    core = width * height

    synthesized = 0.0
    masters = [master for master in vt_share.masters_from_verilog(read(args.synth)) if master != "module"]
    if not masters:
        raise Failure(f"no cells in {args.synth}")
    for master in masters:
        if master not in sizes:
            raise Failure(f"no LEF size for {master} of {args.synth}")
        synthesized += sizes[master][0] * sizes[master][1]

    placed = 0.0
    for name, master, _ in layout.components():
        if master not in sizes:
            raise Failure(f"no LEF size for {master}")
        if not re.match(r"(FILLER|DECAP)", master):
            placed += sizes[master][0] * sizes[master][1]
    share = 100.0 * synthesized / core
    if args.target is None:
        raise Failure("no --target for the utilization")

    # Hold the target from both sides
    # The outline moves on a grid of whole rows and tracks, so the target is met when this outline is the smallest
    # one of the same ratio on that grid whose share is at most the target: one grid step lower would exceed it.
    if args.grid_height is None:
        share_ok = share <= args.target
        bounds = f"target at most {args.target:g}%"
    else:
        lower = height - args.grid_height
        smaller = 100.0 * synthesized / (lower * lower * width / height)
        share_ok = share <= args.target < smaller
        bounds = (f"target {args.target:g}% between this outline and one {args.grid_height:g} um grid step lower "
                  f"({lower * width / height:.2f} x {lower:.2f} um, {smaller:.1f}%)")
    return share_ok, (f"{share:.1f}% at synthesis ({synthesized:.1f} um2 of cells and SRAMs over {core:.1f} um2), {bounds}, "
                      f"{100.0 * placed / core:.1f}% in the final layout with taps, tree and repair")


def check_aspect(args):
    """Outline as a rectangle of the given ratio, with its long edge along x."""
    layout = Def(args.def_file)
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", layout.text, re.M)
    if not rows:
        raise Failure(f"{args.def_file} has no rows")
    heights = sorted({int(y) for _, y, _, _ in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise Failure(f"{args.def_file} has a single row")
    row_height = min(steps) / layout.dbu
    core = [min(int(x) for x, _, _, _ in rows) / layout.dbu, min(int(y) for _, y, _, _ in rows) / layout.dbu,
            max(int(x) + int(count) * int(step) for x, _, count, step in rows) / layout.dbu,
            max(int(y) for _, y, _, _ in rows) / layout.dbu + row_height]
    ratio = width / height
    core_is_die = all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(core, layout.die))
    return (abs(ratio - args.ratio) <= args.tolerance and core_is_die,
            f"die {width:.3f} by {height:.3f} um, {ratio:.3f} to 1 (expected {args.ratio:g} within {args.tolerance:g}), "
            f"rows {'fill' if core_is_die else 'do not fill'} the die")


def check_pins(args):
    """Every signal pin on its side of the die, and on the given layer if one is named."""
    layout = Def(args.def_file)
    rules = []
    for rule in args.side:
        pattern, _, side = rule.partition("=")
        rules.append((pattern, side))
    pins = layout.pins()
    if not pins:
        raise Failure(f"no signal pins in {args.def_file}")
    per_side = collections.Counter()
    faults = []
    for name, shapes in pins:
        expected = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            faults.append(f"{name} has no rule")
            continue
        if not shapes:
            faults.append(f"{name} has no shape")
            continue
        sides = {side for shape in shapes for side in side_of(shape, layout.die)}
        layers = {shape[0] for shape in shapes}
        if expected not in sides:
            faults.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, expected {expected}")
        elif args.layer and layers != {args.layer}:
            faults.append(f"{name} on {'/'.join(sorted(layers))}, expected {args.layer}")
        else:
            per_side[expected] += 1
    for fault in faults[:10]:
        print(f"Pin: {fault}")
    sides = ", ".join(f"{count} {side}" for side, count in sorted(per_side.items()))
    layer = f" on {args.layer}" if args.layer else ""
    return not faults, f"{len(pins) - len(faults)} of {len(pins)} signal pins on their edge{layer} ({sides})" + (
        f", {len(faults)} not, such as {'; '.join(faults[:3])}" if faults else "")


def check_channel(args):
    """Gaps between neighbouring blocks in each row of blocks."""
    layout = Def(args.def_file)
    sizes = lef_macros(args.lef)
    if args.block not in sizes:
        raise Failure(f"no LEF size for {args.block}")
    width, height = sizes[args.block]
    boxes = []
    for name, master, place in layout.components():
        if master != args.block:
            continue
        if place is None:
            raise Failure(f"{name} is not placed")
        x, y, orient = place
        w, h = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
        boxes.append((name, x, y, x + w, y + h))
    rows = collections.defaultdict(list)
    for box in boxes:
        rows[round(box[2], 1)].append(box)
    gaps = []
    for y, row in sorted(rows.items()):
        row.sort(key=lambda box: box[1])
        for left, right in zip(row, row[1:]):
            gaps.append((f"{left[0]} to {right[0]}", right[1] - left[3]))
    if not gaps:
        raise Failure(f"no two {args.block} copies side by side in {args.def_file}")
    widest = max(gap for _, gap in gaps)
    return widest <= args.max, ", ".join(f"{label} {gap:.3f} um" for label, gap in gaps) + f", limit {args.max:g} um"


def check_layers(args):
    """No signal wire, via or pin above the signal layer, and no shape at all above the top layer."""
    layout = Def(args.def_file)
    order, vias = lef_layers(args.lef)
    if not order:
        raise Failure("no routing layers in the LEF files")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", layout.section("VIAS") if re.search(r"^VIAS\s+\d+", layout.text, re.M) else "", re.M | re.S):
        named = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", match.group(2))
        vias[match.group(1)] = set(named.groups()) if named else set(re.findall(r"\+\s+RECT\s+(\S+)", match.group(2)))
    rank = {layer: index for index, layer in enumerate(order)}
    for limit in (args.signal_top, args.top):
        if limit not in rank:
            raise Failure(f"unknown layer {limit}")

    def used(body):
        found = collections.Counter(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\S+)", body))
        for token in re.findall(r"\)\s+([A-Za-z]\w*)", body):
            for layer in vias.get(token, ()):
                found[layer] += 1
        return found

    signal = used(layout.section("NETS"))
    signal_wires = sum(count for layer, count in signal.items() if layer in rank)
    if not signal_wires:
        raise Failure(f"no routed signal wire in {args.def_file}")
    for _, shapes in layout.pins():
        for shape in shapes:
            signal[shape[0]] += 1
    special = used(layout.section("SPECIALNETS")) if re.search(r"^SPECIALNETS\s+\d+", layout.text, re.M) else collections.Counter()
    high_signal = {layer: count for layer, count in signal.items() if layer in rank and rank[layer] > rank[args.signal_top]}
    high_special = {layer: count for layer, count in special.items() if layer in rank and rank[layer] > rank[args.top]}
    highest = lambda found: max((layer for layer in found if layer in rank), key=rank.get, default="none")
    return not high_signal and not high_special, (
        f"signals up to {highest(signal)} (limit {args.signal_top}), supply up to {highest(special)} (limit {args.top})"
        + (f", signal shapes above the limit {high_signal}" if high_signal else "")
        + (f", supply shapes above the limit {high_special}" if high_special else ""))


CHECKS = {"slvt": check_slvt, "utilization": check_utilization, "aspect": check_aspect, "pins": check_pins,
          "channel": check_channel, "layers": check_layers}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--key", required=True, help="name of the check in the verdict line")
    parser.add_argument("--def", dest="def_file", help="final layout")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--bank-def", help="the bank's final layout (slvt)")
    parser.add_argument("--top-def", help="the top's final layout (slvt)")
    parser.add_argument("--level", choices=("bank", "top", "design"), default="bank", help="what slvt counts")
    parser.add_argument("--block", default="rlc_bank", help="master of the hardened block (slvt, channel)")
    parser.add_argument("--synth", help="synthesized netlist (utilization)")
    parser.add_argument("--max", type=float, help="upper bound: percent (slvt) or um (channel)")
    parser.add_argument("--target", type=float, help="percent that the outline is sized to (utilization)")
    parser.add_argument("--grid-height", type=float, help="step of the outline's height on its grid, um (utilization)")
    parser.add_argument("--ratio", type=float, default=2.0, help="width over height (aspect)")
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed deviation of the ratio (aspect)")
    parser.add_argument("--side", action="append", default=[], help="PATTERN=SIDE for pins, first match wins (pins)")
    parser.add_argument("--layer", help="layer of every signal pin (pins)")
    parser.add_argument("--signal-top", help="highest layer of signal wires and pins (layers)")
    parser.add_argument("--top", help="highest layer of any shape (layers)")
    args = parser.parse_args()

    try:
        passed, figure = CHECKS[args.check](args)
    except Failure as failure:
        print(f"FAIL: {args.key}: {failure}")
        return 1
    print(f"{'PASS' if passed else 'FAIL'}: {args.key}: {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
