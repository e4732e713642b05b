#!/usr/bin/env python3
"""Pin order of a final layout."""

import argparse
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGES = ("south", "east", "north", "west")
TOLERANCE = 0.001


class Failure(Exception):
    pass


def read_pins(path):
    """Die, signal pins as (name, [(layer, x1, y1, x2, y2)]) in microns, and the names of the supply pins."""
    units = die = None
    statements = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*", line)
                if not corners:
                    raise Failure(f"{path}: DIEAREA is not one rectangle: {line.strip()}")
                die = [int(value) for value in corners.groups()]
            elif re.match(r"PINS \d+ ;", line):
                break
        else:
            raise Failure(f"{path} has no PINS section")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise Failure(f"{path}: PINS section has no end")
    if units is None or die is None:
        raise Failure(f"{path} has no UNITS or no DIEAREA ahead of its pins")
    statements = [part.strip() for part in re.split(r";\s*\n", "".join(text)) if part.strip()]

    pins, supplies = [], []
    for statement in statements:
        if not statement.startswith("- "):
            raise Failure(f"{path}: unread pin statement: {statement[:80]}")
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement):
            supplies.append(name)
            continue
        shapes = []
        ports = re.split(r"\+\s+PORT\b", statement)
        for port in ports[1:] if len(ports) > 1 else ports:
            rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*\s+"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not rects or not placed:
                raise Failure(f"pin {name} has a port without a shape or a placement")
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orient not in ORIENT:
                raise Failure(f"pin {name} has the unknown orientation {orient}")
            for layer, *corners in rects:
                a = ORIENT[orient](int(corners[0]), int(corners[1]))
                b = ORIENT[orient](int(corners[2]), int(corners[3]))
                shapes.append((layer, (x + min(a[0], b[0])) / units, (y + min(a[1], b[1])) / units,
                               (x + max(a[0], b[0])) / units, (y + max(a[1], b[1])) / units))
        pins.append((name, shapes))
    return [value / units for value in die], pins, supplies


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    touched = []
    if abs(y1 - die[1]) < TOLERANCE:
        touched.append("south")
    if abs(x2 - die[2]) < TOLERANCE:
        touched.append("east")
    if abs(y2 - die[3]) < TOLERANCE:
        touched.append("north")
    if abs(x1 - die[0]) < TOLERANCE:
        touched.append("west")
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", help="the DEF's path as the manifest names it")
    args = parser.parse_args()

    try:
        die, pins, supplies = read_pins(args.def_file)
    except (Failure, OSError) as error:
        print(f"FAIL: pin order: {error}")
        return 1
    if not pins:
        print(f"FAIL: pin order: no signal pins in {args.def_file}")
        return 1

    # Place each pin on one edge
    rows, faults = [], []
    for name, shapes in pins:
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
            continue
        touched = edge_of(shapes[0], die)
        if len(touched) != 1:
            faults.append(f"{name} touches {'/'.join(touched) or 'no edge'}")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        rows.append((touched[0], name, layer, (x1 + x2) / 2, (y1 + y2) / 2))
    if faults:
        for fault in faults[:10]:
            print(f"Pin order: {fault}")
        print(f"FAIL: pin order: {len(faults)} of {len(pins)} pins of {args.design} on no single edge")
        return 1

    # Sort south and north from west to east, east and west from south to north
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[3] if row[0] in ("south", "north") else row[4], row[1]))
    with open(args.output, "w") as output:
        output.write(f"# {args.design} signal pins in order along each edge, written by scripts/handoff/pin_order.py\n")
        output.write(f"# from {args.source or args.def_file}\n")
        output.write(f"# die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um; centres in um\n")
        output.write("# south and north edges run west to east, east and west edges south to north\n")
        if supplies:
            output.write(f"# supply pins, left out: {' '.join(supplies)}\n")
        output.write("# pin edge layer x y\n")
        for edge, name, layer, x, y in rows:
            output.write(f"{name} {edge} {layer} {x:.3f} {y:.3f}\n")

    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in EDGES}
    print(f"Pin order: {args.design}, {len(rows)} pins ("
          + ", ".join(f"{count} {edge}" for edge, count in counts.items() if count) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
