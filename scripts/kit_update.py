#!/usr/bin/env python3
"""Kit update for the ECO"""

import argparse
import collections
import gzip
import os
import re
import sys

KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
CAPACITANCE_KINDS = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
CELL = re.compile(r"^(?P<base>\S+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<family>[A-Za-z0-9]*?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?(?P<tail>[A-Za-z]*)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLOP_ATTRIBUTES = ("clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2")


class Failure(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


# Extraction rules

class RulesTable:
    def __init__(self, layer, kind, header):
        self.layer = layer
        self.kind = kind
        self.header = header


def scale_rules(path, layers, scale):
    """Rules text with the coupling and fringe columns of the given layers scaled, and the counts per layer and kind."""
    text = read_text(path)
    lines = text[:-1].split("\n") if text.endswith("\n") else text.split("\n")
    if not lines or lines[0].strip() != "Extraction Rules for OpenRCX":
        raise Failure(f"{path}: first line is not 'Extraction Rules for OpenRCX'")

    out = []
    changed = collections.Counter()
    zeros = collections.Counter()
    seen = set()
    samples = {}
    layer_count = None
    kind = None
    section_layer = None
    table = None
    rows_left = 0
    density_open = None
    density_models = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path}:{number}"

        # Rows of a DIST table
        if rows_left:
            if len(words) != 4:
                raise Failure(f"{where}: DIST row with {len(words)} columns, 4 expected: '{line.strip()}'")
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise Failure(f"{where}: unread DIST row '{line.strip()}'")
            rows_left -= 1

            # Scale coupling and fringe of the capacitance tables
            # RESOVER rows hold two spacings, a width and the resistance, so they carry no capacitance.
            if table.kind in CAPACITANCE_KINDS and table.layer in layers:
                for column in (1, 2):
                    if values[column] == 0:
                        zeros[(table.layer, table.kind)] += 1
                        continue
                    after = f"{values[column] * scale:.6g}"
                    samples.setdefault((table.layer, table.kind, column), (table.header, words[0], words[column], after))
                    words[column] = after
                    changed[(table.layer, table.kind)] += 1
                out.append(" ".join(words))
            else:
                out.append(line)
            continue
        if table is not None and words[:2] == ["END", "DIST"]:
            out.append(line)
            continue

        out.append(line)
        if not words:
            continue

        # Header and density model
        if number == 1 or words[0] in ("DIAGMODEL", "DensityRate"):
            continue
        if words[0] == "LayerCount" and len(words) == 2 and words[1].isdigit():
            layer_count = int(words[1])
            continue
        if words[0] == "DensityModel" and len(words) == 2:
            if density_open is not None:
                raise Failure(f"{where}: DensityModel {words[1]} inside DensityModel {density_open}")
            density_open = words[1]
            continue
        if words[:2] == ["END", "DensityModel"]:
            if density_open is None or words[2:] != [density_open]:
                raise Failure(f"{where}: '{line.strip()}' closes no open DensityModel")
            density_open = None
            density_models += 1
            continue

        # Section and table headers
        if words[0] == "Metal":
            if density_open is None:
                raise Failure(f"{where}: Metal line outside a DensityModel")
            if len(words) < 3 or not words[1].isdigit():
                raise Failure(f"{where}: unread header '{line.strip()}'")
            layer = int(words[1])
            if len(words) == 3:
                if words[2] not in KINDS:
                    raise Failure(f"{where}: unknown section kind {words[2]}")
                kind, section_layer, table = words[2], layer, None
                seen.add(layer)
                continue
            if layer != section_layer:
                raise Failure(f"{where}: table of Metal {layer} in the section of Metal {section_layer}")
            if kind == "OVERUNDER":
                fits = len(words) == 6 and words[2] == "OVER" and words[4] == "UNDER" and words[3].isdigit() and words[5].isdigit()
            else:
                fits = len(words) == 4 and words[2] == kind and words[3].isdigit()
            if not fits:
                raise Failure(f"{where}: table header '{line.strip()}' does not fit section {kind}")
            table = RulesTable(layer, kind, line.strip())
            continue
        if words[0] == "WIDTH" and kind is not None:
            continue
        if words[:2] == ["DIST", "count"] and table is not None:
            if len(words) != 5 or not words[2].isdigit() or words[3] != "width":
                raise Failure(f"{where}: unread DIST header '{line.strip()}'")
            rows_left = int(words[2])
            continue
        raise Failure(f"{where}: unread line '{line.strip()}'")

    # Whole file read
    if rows_left:
        raise Failure(f"{path}: ends inside a DIST table of '{table.header}', {rows_left} rows missing")
    if density_open is not None or density_models == 0:
        raise Failure(f"{path}: ends without 'END DensityModel'")
    if layer_count is None:
        raise Failure(f"{path}: no LayerCount")
    missing = [layer for layer in range(1, layer_count + 1) if layer not in seen]
    if missing:
        raise Failure(f"{path}: no sections for Metal {', '.join(map(str, missing))} of {layer_count} layers")
    for layer in layers:
        if not any(changed[(layer, section)] for section in CAPACITANCE_KINDS):
            raise Failure(f"{path}: no capacitance term of Metal {layer} changed")
    return "\n".join(out) + "\n", changed, zeros, samples


# Layer RC

def scale_set_rc(path, layers, scale):
    """set_rc text with the capacitance of the given layers and of set_wire_rc scaled."""
    out = []
    changed = []
    found = set()
    for number, line in enumerate(read_text(path).split("\n"), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            out.append(line)
            continue
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise Failure(f"{where}: unread command '{line.strip()}'")

        # Read the options
        options = {}
        index = 1
        while index < len(words):
            option = words[index]
            if not option.startswith("-"):
                raise Failure(f"{where}: unread word '{option}'")
            if option in ("-signal", "-clock"):
                options[option] = True
                index += 1
                continue
            if index + 1 >= len(words):
                raise Failure(f"{where}: option {option} has no value")
            options[option] = words[index + 1]
            index += 2

        # Pick the capacitance to scale
        if words[0] == "set_wire_rc":
            target = "signal wires" if "-signal" in options else "clock wires" if "-clock" in options else None
            if target is None:
                raise Failure(f"{where}: set_wire_rc without -signal or -clock")
        elif "-layer" in options and options["-layer"] in layers:
            target = options["-layer"]
        else:
            out.append(line)
            continue
        if "-capacitance" not in options:
            raise Failure(f"{where}: {target} has no -capacitance")
        try:
            before = float(options["-capacitance"])
        except ValueError:
            raise Failure(f"{where}: unread capacitance '{options['-capacitance']}'")
        after = f"{before * scale:.5E}"
        words[words.index("-capacitance") + 1] = after
        out.append(" ".join(words))
        changed.append((target, options["-capacitance"], after))
        found.add(target)

    # Every layer and both averages found
    missing = [name for name in list(layers) + ["signal wires", "clock wires"] if name not in found]
    if missing:
        raise Failure(f"{path}: no capacitance changed for {', '.join(missing)}")
    return "\n".join(out), changed


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}():;,]|[^\s{}():;,"]+', re.S)
KEEP_DEPTH = 3


def read_liberty(path):
    """Library group with its cells, their pins and their ff, latch and statetable groups; deeper groups are read and dropped."""
    text = read_text(path)
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\"]
    stack = []
    names = []
    library = None
    index = 0
    count = len(tokens)

    def fail(message):
        raise Failure(f"{path}: {message} near token {index} of {count}")

    while index < count:
        token = tokens[index]
        if token == "}":
            if not stack:
                fail("'}' without a group")
            stack.pop()
            names.pop()
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if token in "{}():;,":
            fail(f"unexpected '{token}'")
        name = token
        index += 1
        if index >= count:
            fail(f"statement {name} ends the file")

        # Simple attribute
        if tokens[index] == ":":
            index += 1
            value = []
            while index < count and tokens[index] not in (";", "}") and not (value and index + 1 < count and tokens[index + 1] in (":", "(")):
                value.append(tokens[index])
                index += 1
            if index < count and tokens[index] == ";":
                index += 1
            if not value:
                fail(f"attribute {name} without a value")
            if stack and len(stack) <= KEEP_DEPTH and stack[-1] is not None:
                stack[-1].attributes[name] = " ".join(value).strip('"')
            continue

        # Group or complex attribute
        if tokens[index] != "(":
            fail(f"'{name}' is followed by '{tokens[index]}'")
        index += 1
        args = []
        while index < count and tokens[index] != ")":
            if tokens[index] != ",":
                args.append(tokens[index].strip('"'))
            index += 1
        if index >= count:
            fail(f"unclosed argument list of {name}")
        index += 1
        if index < count and tokens[index] == "{":
            index += 1
            names.append(f"{name} ({', '.join(args)})")
            if not stack:
                if name != "library" or library is not None:
                    fail(f"top group {name}, one library expected")
                library = Group(name, args)
                stack.append(library)
            elif len(stack) < KEEP_DEPTH and stack[-1] is not None:
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack.append(None)
            continue
        if index < count and tokens[index] == ";":
            index += 1

    if stack:
        raise Failure(f"{path}: ends inside group {names[-1]}")
    if library is None or not library.find("cell"):
        raise Failure(f"{path}: no library group with cells")
    return library


def normal(function):
    return re.sub(r"[\s()]", "", function or "")


class Cell:
    def __init__(self, group, path):
        self.name = group.args[0] if group.args else ""
        self.path = path
        match = CELL.match(self.name)
        if not match:
            raise Failure(f"{path}: cell name {self.name} has no _ASAP7_75t_<Vt> suffix")
        self.base, self.vt = match.group("base"), match.group("vt")
        drive = DRIVE.match(self.base)
        self.family = (drive.group("family"), drive.group("tail")) if drive else (self.base, "")
        self.drive = float(f"{drive.group('whole') or 0}.{drive.group('fraction') or 0}") if drive else None
        self.pins = {}
        for pin in group.find("pin"):
            for name in pin.args:
                self.pins[name] = (pin.attributes.get("direction", ""), normal(pin.attributes.get("function")),
                                   normal(pin.attributes.get("state_function")))
        self.gating = group.attributes.get("clock_gating_integrated_cell")
        self.flops = [(tuple(ff.args), tuple(normal(ff.attributes.get(key)) for key in FLOP_ATTRIBUTES)) for ff in group.find("ff")]
        self.latches = [(tuple(latch.args), normal(latch.attributes.get("enable")), normal(latch.attributes.get("data_in")))
                        for latch in group.find("latch")]

    def inverter(self):
        inputs = [name for name, pin in self.pins.items() if pin[0] == "input"]
        outputs = [name for name, pin in self.pins.items() if pin[0] == "output"]
        return len(self.pins) == 2 and len(inputs) == 1 and len(outputs) == 1 and self.pins[outputs[0]][1] == "!" + inputs[0]

    def signature(self):
        return (tuple(sorted(self.pins.items())), self.gating, tuple(self.flops), tuple(self.latches))


def read_cells(paths):
    cells = {}
    for path in paths:
        print(f"kit update: reading {path}")
        for group in read_liberty(path).find("cell"):
            cell = Cell(group, path)
            if cell.name in cells and cells[cell.name].signature() != cell.signature():
                raise Failure(f"{cell.name} differs between {cells[cell.name].path} and {path}")
            cells[cell.name] = cell
    return cells


def ban(cells, limit):
    """Banned cells with their group: inverters and clock gates below drive limit, and every SLVT flip-flop."""
    banned = {}
    for cell in cells.values():
        if cell.vt == "SL" and cell.flops:
            banned[cell.name] = "SLVT flip-flop"
        elif cell.drive is None:
            continue
        elif cell.inverter() and cell.drive < limit:
            banned[cell.name] = "inverter"
        elif cell.gating and cell.drive < limit:
            banned[cell.name] = "clock gate"
    return banned


def replace(cells, banned):
    """Like-for-like replacement of each banned cell, checked for function and pin names."""
    replacements = {}
    for name, group in sorted(banned.items()):
        cell = cells[name]
        if group == "SLVT flip-flop":
            twin = f"{cell.base}_ASAP7_75t_L"
            if twin not in cells:
                raise Failure(f"{name} has no LVT twin {twin}")
            choice = cells[twin]
        else:
            candidates = [other for other in cells.values() if other.vt == cell.vt and other.family == cell.family
                          and other.drive is not None and other.drive > cell.drive and other.name not in banned
                          and other.signature() == cell.signature()]
            if not candidates:
                raise Failure(f"{name} has no larger {VT_NAMES[cell.vt]} cell of its function that is allowed")
            choice = min(candidates, key=lambda other: other.drive)

        # Check the choice
        if choice.name in banned:
            raise Failure(f"replacement {choice.name} of {name} is banned too")
        if sorted(choice.pins) != sorted(cell.pins):
            raise Failure(f"replacement {choice.name} of {name} has pins {sorted(choice.pins)}, not {sorted(cell.pins)}")
        if choice.signature() != cell.signature():
            raise Failure(f"replacement {choice.name} of {name} differs in function")
        replacements[name] = choice.name
    return replacements


# Outputs

def parse_layers(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match or int(match.group(1)) > int(match.group(2)):
        raise argparse.ArgumentTypeError(f"layer range {text}, M2-M7 expected")
    return list(range(int(match.group(1)), int(match.group(2)) + 1))


def main():
    parser = argparse.ArgumentParser(description="Write the kit update: extraction rules, layer RC and banned cells.")
    parser.add_argument("--rules", required=True, help="kit extraction rules (OpenRCX)")
    parser.add_argument("--set-rc", required=True, help="kit layer RC script")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--layers", type=parse_layers, default=parse_layers("M2-M7"))
    parser.add_argument("--scale", type=float, default=1.10)
    parser.add_argument("--drive", type=float, default=2.0, help="drive below which inverters and clock gates are banned")
    parser.add_argument("--expect", default="", help="cell base names that must be banned in every Vt read")
    args = parser.parse_args()
    layer_names = [f"M{layer}" for layer in args.layers]
    percent = (args.scale - 1) * 100

    try:
        if not args.lib:
            raise Failure("no Liberty file given")

        # Extraction rules
        print(f"kit update: scaling {layer_names[0]} to {layer_names[-1]} capacitance by {args.scale:g} in {args.rules}")
        rules, rule_counts, rule_zeros, samples = scale_rules(args.rules, args.layers, args.scale)
        print(f"kit update: {sum(rule_counts.values())} capacitance terms changed")

        # Layer RC
        print(f"kit update: scaling {layer_names[0]} to {layer_names[-1]} capacitance by {args.scale:g} in {args.set_rc}")
        set_rc, rc_changes = scale_set_rc(args.set_rc, layer_names, args.scale)

        # Banned cells and their replacements
        cells = read_cells(args.lib)
        banned = ban(cells, args.drive)
        replacements = replace(cells, banned)
        vts = sorted({cell.vt for cell in cells.values()})
        for base in args.expect.split():
            for vt in vts:
                name = f"{base}_ASAP7_75t_{vt}"
                if name not in banned:
                    raise Failure(f"{name} is named by the kit update but was not found by the query")
    except Failure as error:
        print(f"FAIL: kit update: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    sources = " ".join(os.path.basename(path) for path in args.lib)

    # Write the rules and the layer RC
    with open(os.path.join(args.out, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules)
    with open(os.path.join(args.out, "set_rc.tcl"), "w") as handle:
        handle.write(f"# Layer RC of the kit update, written by scripts/kit_update.py from {args.set_rc}\n")
        handle.write(f"# {layer_names[0]} to {layer_names[-1]} capacitance is raised by {percent:.0f}%. The set_wire_rc "
                     f"averages are raised by the same {percent:.0f}%, since most wire lies on these layers.\n")
        handle.write(set_rc)

    # Write the banned cells
    groups = collections.Counter(banned.values())
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        handle.write("# Banned cells of the kit update, written by scripts/kit_update.py from the Liberty files\n")
        handle.write(f"# {sources}\n")
        handle.write("# Inverters (one input, one output whose function is the inverted input) and integrated clock gates\n")
        handle.write(f"# (clock_gating_integrated_cell) whose drive in the cell name (x1, xp33) is below {args.drive:g}, in every Vt,\n")
        handle.write("# and every cell with an ff group in the SLVT libraries\n")
        for name in sorted(banned):
            handle.write(f"{name}\n")
    with open(os.path.join(args.out, "replacements.txt"), "w") as handle:
        handle.write("# Like-for-like replacements of the banned cells, written by scripts/kit_update.py\n")
        handle.write("# Inverters and clock gates take the next allowed drive of the same function and Vt, SLVT flip-flops\n")
        handle.write("# their LVT twin. Each replacement has the same pins and Liberty function as the banned cell.\n")
        for name in sorted(replacements):
            handle.write(f"{name} {replacements[name]}\n")

    # Write the summary
    lines = [f"Kit update: {layer_names[0]} to {layer_names[-1]} capacitance raised by {percent:.0f}%", ""]
    lines.append(f"Extraction rules {args.rules}")
    lines.append("Coupling and fringe columns of the OVER, UNDER, DIAGUNDER and OVERUNDER tables of each layer are scaled.")
    lines.append("RESOVER tables hold no capacitance and resistance is unchanged, as is every other layer.")
    lines.append(f"{'Layer':<7}" + "".join(f"{kind:>11}" for kind in CAPACITANCE_KINDS) + f"{'Total':>9}{'Zero':>7}")
    for layer in args.layers:
        counts = [rule_counts[(layer, kind)] for kind in CAPACITANCE_KINDS]
        zeros = sum(rule_zeros[(layer, kind)] for kind in CAPACITANCE_KINDS)
        lines.append(f"{'M' + str(layer):<7}" + "".join(f"{count:>11}" for count in counts) + f"{sum(counts):>9}{zeros:>7}")
    lines.append(f"Terms changed: {sum(rule_counts.values())} (zero terms stay zero)")
    lines.append("")
    lines.append("Samples, the first non-zero term of each layer's OVER and UNDER tables:")
    for layer in args.layers:
        for kind in ("OVER", "UNDER"):
            for column, term in ((1, "coupling"), (2, "fringe")):
                if (layer, kind, column) in samples:
                    header, distance, before, after = samples[(layer, kind, column)]
                    lines.append(f"  {header}, spacing {distance}, {term}: {before} -> {after}")
    lines.append("")
    lines.append(f"Layer RC {args.set_rc}")
    for target, before, after in rc_changes:
        lines.append(f"  {target}: capacitance {before} -> {after}")
    lines.append("")
    lines.append(f"Banned cells: {len(banned)} ({', '.join(f'{count} {group}s' for group, count in sorted(groups.items()))})")
    for group in sorted(groups):
        for vt in vts:
            names = sorted(name for name, kind in banned.items() if kind == group and cells[name].vt == vt)
            if names:
                lines.append(f"  {group}, {VT_NAMES[vt]}: {len(names)}: {' '.join(names)}")
    lines.append(f"Replacements: {len(replacements)}, each with the same pins and function")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"kit update: {len(banned)} banned cells, {len(replacements)} replacements")
    print(f"PASS: kit update: {sum(rule_counts.values())} rule terms and {len(rc_changes)} RC values raised by "
          f"{percent:.0f}% on {layer_names[0]} to {layer_names[-1]}, {len(banned)} banned cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
