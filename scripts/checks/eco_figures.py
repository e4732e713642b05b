#!/usr/bin/env python3
"""ECO figures of a level"""

import argparse
import collections
import os
import re
import sys

PLACEMENT = ("PLACED", "FIXED", "COVER", "UNPLACED")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class Failure(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return open(path)


# DEF

class Component:
    def __init__(self, name, master, status, place):
        self.name = name
        self.master = master
        self.status = status
        self.place = place


class Def:
    """Design, units, outline, components and pins of a DEF; routing is skipped."""

    def __init__(self, path, pins=False):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {} if pins else None
        self.sections = set()
        section, expected, statement, ended = None, 0, [], False
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    if not line or line[0] in " \t-":
                        continue
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DESIGN" and len(words) >= 2:
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = self.read_die(words, number)
                    elif words[0] == "COMPONENTS" or (words[0] == "PINS" and pins):
                        if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
                            raise Failure(f"{path}:{number}: unread section header '{line.strip()}'")
                        section, expected, found = words[0], int(words[1]), 0
                        self.sections.add(section)
                    elif words[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue

                # Statements of COMPONENTS or PINS
                words = line.split()
                if words[:2] == ["END", section]:
                    if statement:
                        raise Failure(f"{path}:{number}: statement without ';' before END {section}")
                    if found != expected:
                        raise Failure(f"{path}: {section} declares {expected} entries and holds {found}")
                    section = None
                    continue
                for word in words:
                    if word == ";":
                        if section == "COMPONENTS":
                            self.read_component(statement, number)
                        else:
                            self.read_pin(statement, number)
                        found += 1
                        statement = []
                    else:
                        statement.append(word)

        # Whole file read
        if section is not None:
            raise Failure(f"{path}: ends inside {section}, {found} of {expected} entries read")
        if not ended:
            raise Failure(f"{path}: no END DESIGN, the file may be cut short")
        if self.design is None or self.units is None or self.die is None:
            raise Failure(f"{path}: no DESIGN, UNITS or DIEAREA line")
        if "COMPONENTS" not in self.sections:
            raise Failure(f"{path}: no COMPONENTS section")
        if pins and "PINS" not in self.sections:
            raise Failure(f"{path}: no PINS section")

    def read_die(self, words, number):
        text = " ".join(words)
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if len(points) < 2 or not text.rstrip().endswith(";"):
            raise Failure(f"{self.path}:{number}: unread DIEAREA '{text}'")
        return tuple((int(x), int(y)) for x, y in points)

    def read_component(self, words, number):
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"{self.path}:{number}: unread component '{' '.join(words[:8])}'")
        name, master, status, place = words[1], words[2], None, None
        index = 3
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENT:
                status = words[index + 1]
                if status != "UNPLACED":
                    point = words[index + 2:index + 7]
                    if len(point) != 5 or point[0] != "(" or point[3] != ")":
                        raise Failure(f"{self.path}:{number}: unread placement of {name}")
                    try:
                        place = (int(point[1]), int(point[2]), point[4])
                    except ValueError:
                        raise Failure(f"{self.path}:{number}: unread placement of {name}")
            index += 1
        if name in self.components:
            raise Failure(f"{self.path}:{number}: component {name} given twice")
        self.components[name] = Component(name, master, status, place)

    def read_pin(self, words, number):
        if len(words) < 2 or words[0] != "-":
            raise Failure(f"{self.path}:{number}: unread pin '{' '.join(words[:8])}'")
        name = words[1]

        # Split into clauses: attributes, and the shapes and placement of each port
        attributes, ports = [], []
        clause = None
        for word in words[2:] + ["+"]:
            if word != "+":
                if clause is None:
                    raise Failure(f"{self.path}:{number}: pin {name} has '{word}' outside a '+' clause")
                clause.append(word)
                continue
            if clause:
                key = clause[0]
                if key == "PORT":
                    ports.append([])
                elif key in ("LAYER", "POLYGON", "VIA") or key in PLACEMENT:
                    if not ports:
                        ports.append([])
                    ports[-1].append(" ".join(clause))
                else:
                    attributes.append(" ".join(clause))
            clause = []
        if name in self.pins:
            raise Failure(f"{self.path}:{number}: pin {name} given twice")
        self.pins[name] = (tuple(attributes), tuple(tuple(port) for port in ports))


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) >= 2:
                    macro = words[1]
                    classes[macro] = None
                elif macro and words[:1] == ["CLASS"]:
                    if classes[macro] is None:
                        classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[:2] == ["END", macro]:
                    if classes[macro] is None:
                        raise Failure(f"{path}: macro {macro} has no CLASS")
                    macro = None
    if not classes:
        raise Failure("no MACRO read from the LEF files")
    return classes


def classify(layout, classes):
    """Class of every master of a DEF; a master in no LEF fails."""
    masters = {}
    for component in layout.components.values():
        if component.master not in classes:
            raise Failure(f"{layout.path}: master {component.master} of {component.name} is in no LEF given")
        masters[component.master] = classes[component.master]
    return masters


def read_list(path, columns):
    rows = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != columns:
                raise Failure(f"{path}:{number}: {len(words)} words, {columns} expected")
            rows.append(words)
    if not rows:
        raise Failure(f"{path}: no entries")
    return rows


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def microns(layout, place):
    if place is None:
        return "unplaced"
    return f"({place[0] / layout.units:.3f}, {place[1] / layout.units:.3f}) {place[2]}"


def outline(layout):
    return " ".join(f"({x / layout.units:.3f}, {y / layout.units:.3f})" for x, y in layout.die) + " um"


# Sub-commands

def banned(args):
    cells = {row[0] for row in read_list(args.banned, 1)}
    print(f"banned: {len(cells)} banned cells from {args.banned}")
    print(f"banned: reading {args.def_file}")
    layout = Def(args.def_file)
    counts = collections.Counter(component.master for component in layout.components.values() if component.master in cells)
    total = sum(counts.values())
    print(f"banned: {layout.design}, {len(layout.components)} components")
    for master, number in sorted(counts.items()):
        print(f"  {master:<28} {number:>7}")
    figure = f"{count(total, 'instance')} of {count(len(counts), 'banned cell')} in {layout.design} ({len(layout.components)} components)"
    if args.report_only:
        print(f"PASS: banned: {figure}, report only")
        return 0
    if total:
        print(f"FAIL: banned: {figure}, 0 allowed")
        return 1
    print(f"PASS: banned: {figure}")
    return 0


def changed(args):
    replacements = dict(read_list(args.replacements, 2))
    classes = read_lef_classes(args.lef)
    print(f"changed: reading {args.start} and {args.final}")
    start, final = Def(args.start), Def(args.final)
    if start.design != final.design or start.units != final.units:
        raise Failure(f"start is {start.design} at {start.units} units, final is {final.design} at {final.units}")
    start_classes, final_classes = classify(start, classes), classify(final, classes)

    # Logic instances of each side, without fill, tap and decap cells
    def logic(layout, masters):
        return {name: component for name, component in layout.components.items()
                if masters[component.master] not in PHYSICAL_CLASSES}
    before, after = logic(start, start_classes), logic(final, final_classes)
    print(f"changed: {len(before)} of {len(start.components)} start components and {len(after)} of "
          f"{len(final.components)} final components are not fill, tap or decap cells")
    if not before:
        raise Failure(f"{args.start} has no instance to compare")

    # Compare by instance name
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    # A banned cell that takes its replacement is a swap wherever legalizing puts it, since the replacement
    # (INVx2 for INVx1) can be a site wider than the cell it replaces.
    resized, moved, swapped, swapped_moved, changed_names = [], [], [], [], []
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        same_place = old.place == new.place
        if old.master != new.master and replacements.get(old.master) == new.master:
            swapped.append(name)
            if not same_place:
                swapped_moved.append(name)
            continue
        if old.master != new.master:
            resized.append(name)
        if not same_place:
            moved.append(name)
        if old.master != new.master or not same_place:
            changed_names.append(name)
    share = 100.0 * (len(added) + len(removed) + len(changed_names)) / len(before)

    # Report
    print(f"changed: like-for-like swaps of banned cells: {len(swapped)}, {len(swapped_moved)} of them moved to fit")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"changed: {label}: {len(names)}")
        for name in names[:args.show]:
            if label == "added":
                print(f"  {name} {after[name].master} at {microns(final, after[name].place)}")
            elif label == "removed":
                print(f"  {name} {before[name].master}")
            elif label == "resized":
                print(f"  {name} {before[name].master} -> {after[name].master}")
            else:
                print(f"  {name} {microns(start, before[name].place)} -> {microns(final, after[name].place)}")
    both = len(set(resized) & set(moved))
    figure = (f"{share:.2f}% of {len(before)} instances changed ({len(added)} added, {len(removed)} removed, "
              f"{len(resized)} resized, {len(moved)} moved, {both} of them both), {len(swapped)} like-for-like swaps apart")
    if share > args.max:
        print(f"FAIL: changed: {figure}, limit {args.max:g}%")
        return 1
    print(f"PASS: changed: {figure}, limit {args.max:g}%")
    return 0


def macros(args):
    classes = read_lef_classes(args.lef)
    print(f"macros: reading {args.start} and {args.final}")
    start, final = Def(args.start, pins=True), Def(args.final, pins=True)
    if start.units != final.units:
        raise Failure(f"start has {start.units} units a micron, final {final.units}")
    start_classes, final_classes = classify(start, classes), classify(final, classes)
    differences = []

    # Macros
    def blocks(layout, masters):
        return {name: component for name, component in layout.components.items() if masters[component.master] == "BLOCK"}
    before, after = blocks(start, start_classes), blocks(final, final_classes)
    print(f"macros: {len(before)} macros in the start, {len(after)} in the final layout")
    for name in sorted(set(before) | set(after)):
        if name not in after:
            differences.append(f"macro {name} {before[name].master} removed")
        elif name not in before:
            differences.append(f"macro {name} {after[name].master} added")
        elif before[name].master != after[name].master:
            differences.append(f"macro {name} master {before[name].master} -> {after[name].master}")
        elif before[name].place != after[name].place:
            differences.append(f"macro {name} moved {microns(start, before[name].place)} -> {microns(final, after[name].place)}")

    # Outline
    print(f"macros: outline {outline(start)} and {outline(final)}")
    if start.die != final.die:
        differences.append(f"DIEAREA {outline(start)} -> {outline(final)}")

    # Pins
    print(f"macros: {len(start.pins)} pins in the start, {len(final.pins)} in the final layout")
    for name in sorted(set(start.pins) | set(final.pins)):
        if name not in final.pins:
            differences.append(f"pin {name} removed")
        elif name not in start.pins:
            differences.append(f"pin {name} added")
        elif start.pins[name][0] != final.pins[name][0]:
            differences.append(f"pin {name} attributes {' + '.join(start.pins[name][0])} -> {' + '.join(final.pins[name][0])}")
        elif start.pins[name][1] != final.pins[name][1]:
            old, new = start.pins[name][1], final.pins[name][1]
            if len(old) != len(new):
                differences.append(f"pin {name} has {len(old)} ports, then {len(new)}")
            else:
                index = next(index for index in range(len(old)) if old[index] != new[index])
                differences.append(f"pin {name} port {index + 1}: {' + '.join(old[index])} -> {' + '.join(new[index])}")

    for line in differences[:args.show]:
        print(f"  {line}")
    figure = f"{count(len(before), 'macro')}, outline and {count(len(start.pins), 'pin')} of {start.design}"
    if differences:
        print(f"FAIL: macros: {count(len(differences), 'difference')} in {figure}, first: {differences[0]}")
        return 1
    print(f"PASS: macros: {figure} unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser(description="ECO figures of a level from its start and final DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("banned", help="count instances of banned cells")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--banned", required=True, help="banned cells, one a line")
    command.add_argument("--report-only", action="store_true", help="report the counts without failing on them")
    command.set_defaults(run=banned)

    command = commands.add_parser("changed", help="share of instances changed between two DEFs")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--replacements", required=True, help="banned cell and its replacement, one pair a line")
    command.add_argument("--lef", action="append", required=True, help="LEF with the masters' CLASS, repeated")
    command.add_argument("--max", type=float, default=5.0, help="largest share in percent")
    command.add_argument("--show", type=int, default=10, help="instances listed per kind of change")
    command.set_defaults(run=changed)

    command = commands.add_parser("macros", help="macros, outline and pins unchanged between two DEFs")
    command.add_argument("--start", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--lef", action="append", required=True, help="LEF with the masters' CLASS, repeated")
    command.add_argument("--show", type=int, default=20, help="differences listed")
    command.set_defaults(run=macros)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"FAIL: {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
