#!/usr/bin/env python3
"""Bank floorplan and scan check on a placed DEF."""

import argparse
import fnmatch
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    """Exported variables of a flow configuration, with $(NAME) references to earlier ones expanded."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                value = re.sub(r"\$\(([A-Z0-9_]+)\)", lambda ref: settings.get(ref.group(1), ""), match.group(2))
                settings[match.group(1)] = value.replace("\\\\", "\\")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {name} section")
    return match.group(1)


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}: {name}: {detail}")
        self.failed += not passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="the bank's flow configuration")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--utilization", type=float, nargs=2, default=(45.0, 60.0), metavar=("LOW", "HIGH"))
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    check = Check()
    print(f"Checking {args.def_file} against {args.config}")

    # Read the components
    cells = []
    for line in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line, re.S)
        if not match:
            raise SystemExit(f"check_floorplan: unplaced or unread component: {line[:80]}")
        name, master, _, x, y, orient = match.groups()
        if master not in sizes:
            raise SystemExit(f"check_floorplan: no LEF size for {master}")
        width, height, kind = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells.append({"name": plain(name), "master": master, "x": int(x) / dbu, "y": int(y) / dbu,
                      "width": width, "height": height, "orient": orient, "block": kind == "BLOCK"})

    # Utilization and aspect
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    used = sum(cell["width"] * cell["height"] for cell in cells if not cell["master"].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / (core_width * core_height)
    low, high = args.utilization
    check.item("utilization", low <= utilization <= high,
               f"{utilization:.1f}% of the core (cells, taps and macros), expected {low:g} to {high:g}%")
    aspect = core_width / core_height
    check.item("aspect", abs(aspect - 2.0) <= 0.01, f"core {core_width:.2f} um by {core_height:.2f} um, ratio {aspect:.3f} to 1")
    check.item("outline", [round(value, 3) for value in die] == [round(value, 3) for value in core],
               f"die {die}, core {core}")

    # Macro rows
    macros = [cell for cell in cells if cell["block"]]
    data = [cell for cell in macros if cell["master"] == "fakeram_256x128"]
    column = [cell for cell in macros if cell["master"] == "fakeram7_128x64"]
    check.item("macro count", len(data) == 8 and len(column) == 3, f"{len(data)} data and {len(column)} tag column SRAMs")
    for cell in macros:
        inside = (core[0] <= cell["x"] and cell["x"] + cell["width"] <= core[2] + 1e-6
                  and core[1] <= cell["y"] and cell["y"] + cell["height"] <= core[3] + 1e-6)
        check.item(f"macro inside core {cell['name']}", inside, f"at ({cell['x']:.3f}, {cell['y']:.3f})")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            overlap = (first["x"] < second["x"] + second["width"] - 1e-6 and second["x"] < first["x"] + first["width"] - 1e-6
                       and first["y"] < second["y"] + second["height"] - 1e-6 and second["y"] < first["y"] + first["height"] - 1e-6)
            if overlap:
                check.item("macro overlap", False, f"{first['name']} and {second['name']}")

    slice_pattern = re.compile(settings["BANK_DATA_SLICE"])
    group_pattern = re.compile(settings["BANK_DATA_GROUP"])
    pairs = {}
    for cell in data:
        slice_match, group_match = slice_pattern.search(cell["name"]), group_pattern.search(cell["name"])
        if not slice_match or not group_match:
            check.item("data SRAM name", False, f"{cell['name']} gives no slice or group")
            continue
        pairs.setdefault(int(slice_match.group(1)), {})[int(group_match.group(1))] = cell
    channel = float(settings["BANK_PAIR_CHANNEL"])
    for slice_index in range(4):
        pair = pairs.get(slice_index, {})
        if set(pair) != {0, 1}:
            check.item(f"slice {slice_index} pair", False, f"groups {sorted(pair)}")
            continue
        left, right = pair[0], pair[1]
        facing = ORIENTATIONS[left["orient"]] == "MY" and ORIENTATIONS[right["orient"]] == "R0"
        gap = right["x"] - (left["x"] + left["width"])
        check.item(f"slice {slice_index} pair", facing and abs(gap - channel) < 1e-3,
                   f"{ORIENTATIONS[left['orient']]} and {ORIENTATIONS[right['orient']]}, channel {gap:.3f} um")
        for cell in (left, right):
            check.item(f"slice {slice_index} top edge {cell['name']}", abs(cell["y"] + cell["height"] - core[3]) < 1e-3,
                       f"top at {cell['y'] + cell['height']:.3f} um")
    if len(pairs) == 4 and all(set(pairs[index]) == {0, 1} for index in range(4)):
        slice_1_right = max(cell["x"] + cell["width"] for cell in pairs[1].values())
        slice_2_left = min(cell["x"] for cell in pairs[2].values())
        for cell in column:
            between = slice_1_right - 1e-6 <= cell["x"] and cell["x"] + cell["width"] <= slice_2_left + 1e-6
            check.item(f"tag column {cell['name']}", between and ORIENTATIONS[cell["orient"]] == "MY",
                       f"{ORIENTATIONS[cell['orient']]} at x {cell['x']:.3f} um, slices 1 and 2 end and start at "
                       f"{slice_1_right:.3f} and {slice_2_left:.3f} um")

    # Keep-outs: macro halos and reserved M6 tracks
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    crowded = [cell["name"] for cell in cells if not cell["block"] and any(
        macro["x"] - halo < cell["x"] + cell["width"] - 1e-6 and cell["x"] < macro["x"] + macro["width"] + halo - 1e-6
        and macro["y"] - halo < cell["y"] + cell["height"] - 1e-6 and cell["y"] < macro["y"] + macro["height"] + halo - 1e-6
        for macro in macros)]
    check.item("macro halos", not crowded, f"{len(crowded)} cells within {halo:g} um of a macro {crowded[:3]}")

    reserved = [track / 1000.0 for track in range(144, int(round(die[3] * 1000)), 192)]
    blocked = set()
    for match in re.finditer(r"-\s+LAYER\s+M6\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES")):
        x1, y1, x2, y2 = (int(value) / dbu for value in match.groups())
        if x1 <= die[0] and x2 >= die[2]:
            blocked.update(track for track in reserved if y1 <= track - 0.016 + 1e-6 and track + 0.016 <= y2 + 1e-6)
    check.item("reserved M6 blockages", len(blocked) == len(reserved),
               f"{len(blocked)} of {len(reserved)} reserved tracks blocked over the whole width")

    m6_shapes = []
    for block_name in ("SPECIALNETS", "NETS"):
        body = section(text, block_name)
        for match in re.finditer(r"M6\s+(\d+)?\s*(?:\+\s+SHAPE\s+\w+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)", body):
            width = int(match.group(1)) / dbu if match.group(1) else 0.032
            y1 = int(match.group(3)) / dbu
            y2 = y1 if match.group(5) == "*" else int(match.group(5)) / dbu
            m6_shapes.append((min(y1, y2) - width / 2, max(y1, y2) + width / 2))
    for match in re.finditer(r"\+\s+LAYER\s+M6\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)(?:\s+\+\s+LAYER[^+]*)*\s*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)", section(text, "PINS")):
        y1, y2, origin = int(match.group(2)), int(match.group(4)), int(match.group(6))
        m6_shapes.append(((origin + y1) / dbu, (origin + y2) / dbu))
    hits = [shape for shape in m6_shapes for track in reserved if shape[0] < track + 0.016 - 1e-6 and track - 0.016 < shape[1] - 1e-6]
    check.item("reserved M6 tracks", not hits and bool(m6_shapes),
               f"{len(m6_shapes)} M6 shapes, {len(hits)} on a reserved track {hits[:3]}")

    # Pins on the spine edge
    pins = []
    for line in statements(section(text, "PINS")):
        name = plain(line.split()[1])
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", line):
            continue
        placed = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not placed or not shape:
            check.item(f"pin {name}", False, "not placed")
            continue
        y_low = (int(placed.group(2)) + int(shape.group(3))) / dbu
        x = int(placed.group(1)) / dbu
        pins.append((name, x, y_low, shape.group(1)))
    off_edge = [pin for pin in pins if abs(pin[2] - die[1]) > 1e-3]
    check.item("pin sides", not off_edge and bool(pins),
               f"{len(pins) - len(off_edge)} of {len(pins)} signal pins on the bottom edge {[pin[0] for pin in off_edge[:5]]}")

    # Routing layers
    max_layer = settings.get("MAX_ROUTING_LAYER", "")
    high_pins = [pin[0] for pin in pins if pin[3] in ("M7", "M8", "M9", "Pad")]
    high_wires = re.findall(r"(?:NEW\s+|ROUTED\s+)(M7|M8|M9|Pad)\b", section(text, "NETS"))
    check.item("routing layers", max_layer == "M6" and not high_pins and not high_wires,
               f"MAX_ROUTING_LAYER {max_layer}, {len(high_pins)} pins and {len(high_wires)} wires above M6")

    # Scan chains, traced from scan_in to scan_out through the SI pins and any buffers between
    nets = {}
    output_of = {}
    for line in statements(section(text, "NETS")):
        name = plain(line.split()[1])
        terms = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0])]
        nets[name] = terms
        for inst, pin in terms:
            if pin in ("QN", "Y"):
                output_of[inst] = name
    by_name = {cell["name"]: cell for cell in cells}
    port_net = {pin: name for name, terms in nets.items() for inst, pin in terms if inst == "PIN"}

    def reach(net):
        """SI pins and ports that a net reaches through buffers and inverters, with the inversions on the way."""
        found, ports, queue, seen = [], [], [(net, 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    ports.append((pin, inversions))
                elif pin == "SI":
                    found.append((inst, inversions))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", by_name.get(inst, {}).get("master", "")) and inst in output_of:
                    queue.append((output_of[inst], inversions + by_name[inst]["master"].startswith("INV")))
        return found, ports

    scan_flops = {cell["name"] for cell in cells if cell["master"].startswith("SDF")}
    exclude = settings.get("BANK_SCAN_EXCLUDE", "")
    chains = int(settings.get("BANK_SCAN_CHAINS", "16"))
    limit = int(settings.get("BANK_SCAN_CHAIN_LIMIT", "700"))
    chained = set()
    lengths = []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        order, problem, ends_at_port, extra_inversions = [], "", False, 0
        while net is not None and not problem:
            found, ports = reach(net)
            if len(found) > 1:
                problem = f"net {net} reaches {len(found)} SI pins"
            elif found:
                flop, inversions = found[0]
                extra_inversions += inversions
                if flop in chained or flop in order:
                    problem = f"{flop} is stitched twice"
                order.append(flop)
                net = output_of.get(flop)
            else:
                outputs = [port for port in ports if port[0] == f"scan_out[{chain}]"]
                ends_at_port = bool(outputs)
                if outputs and (len(order) + outputs[0][1] + extra_inversions) % 2:
                    problem = "scan_out is the complement of scan_in"
                net = None
        chained.update(order)
        lengths.append(len(order))
        ends = [order[0], order[-1]] if order else []
        at_sync = [end for end in ends if exclude and fnmatch.fnmatch(end, exclude)]
        check.item(f"scan chain {chain}", bool(order) and ends_at_port and len(order) <= limit and not at_sync and not problem,
                   f"{len(order)} flops, {'reaches' if ends_at_port else 'does not reach'} scan_out[{chain}]"
                   + (f", ends on synchronizer {at_sync}" if at_sync else "") + (f", {problem}" if problem else ""))
    unchained = sorted(scan_flops - chained)
    check.item("scan coverage", not unchained, f"{len(chained)} of {len(scan_flops)} scan flops in {chains} chains "
               f"of {min(lengths, default=0)} to {max(lengths, default=0)} {unchained[:3]}")

    print(f"check_floorplan: {'FAIL' if check.failed else 'PASS'} ({check.failed} failed)")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
