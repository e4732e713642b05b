#!/usr/bin/env python3
"""Faulty copies of a final DEF for the seen-to-fail cases of the own checks."""

import argparse
import re
import sys


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"def_edit: {what} not found")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move-pin", nargs=3, metavar=("PIN", "X", "Y"), help="new origin of a pin, in DEF units")
    parser.add_argument("--mirror-pin", metavar="PIN", help="move a pin to the same place on the opposite x edge")
    parser.add_argument("--pin-layer", nargs=2, metavar=("PIN", "LAYER"), help="new layer of a pin's shape")
    parser.add_argument("--shift-component", nargs=2, action="append", default=[], metavar=("NAME", "DX"),
                        help="move a placed component along x, in DEF units")
    parser.add_argument("--die", nargs=2, type=int, metavar=("WIDTH", "HEIGHT"), help="new die size, in DEF units")
    parser.add_argument("--wire", metavar="LAYER", help="give the first routed signal net a wire on this layer")
    parser.add_argument("--swap-vt", nargs=3, metavar=("FROM", "TO", "EVERY"),
                        help="turn every EVERY-th component of flavour FROM (R, L) into flavour TO (SL)")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    if args.move_pin:
        pin, x, y = args.move_pin
        text = replace_once(text, rf"(^\s*- {re.escape(pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \))",
                            rf"\g<1>{x} {y}\g<2>", f"pin {pin}")
        print(f"def_edit: {pin} moved to ({x}, {y})")
    if args.mirror_pin:
        width = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text, re.M).group(1))
        match = re.search(rf"^\s*- {re.escape(args.mirror_pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
        if not match:
            sys.exit(f"def_edit: pin {args.mirror_pin} not found")
        x = width - int(match.group(1))
        text = replace_once(text, rf"(^\s*- {re.escape(args.mirror_pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+( -?\d+ \))",
                            rf"\g<1>{x}\g<2>", f"pin {args.mirror_pin}")
        print(f"def_edit: {args.mirror_pin} moved to x = {x}")
    if args.pin_layer:
        pin, layer = args.pin_layer
        text = replace_once(text, rf"(^\s*- {re.escape(pin)} \+ NET .*?\+ LAYER )\S+", rf"\g<1>{layer}", f"pin {pin}")
        print(f"def_edit: {pin} on {layer}")
    for name, dx in args.shift_component:
        pattern = rf"(^\s*- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))"
        match = re.search(pattern, text, re.M)
        if not match:
            sys.exit(f"def_edit: component {name} not found")
        text = replace_once(text, pattern, rf"\g<1>{int(match.group(2)) + int(dx)}\g<3>", f"component {name}")
        print(f"def_edit: {name} moved by {dx} along x")
    if args.die:
        text = replace_once(text, r"^DIEAREA \( (-?\d+) (-?\d+) \) \( -?\d+ -?\d+ \)",
                            rf"DIEAREA ( \g<1> \g<2> ) ( {args.die[0]} {args.die[1]} )", "DIEAREA")
        print(f"def_edit: die {args.die[0]} by {args.die[1]}")
    if args.wire:
        nets = re.search(r"^NETS \d+ ;", text, re.M)
        if not nets:
            sys.exit("def_edit: no NETS section")
        match = re.compile(r"\+ ROUTED (\S+) \( (-?\d+) (-?\d+) \)").search(text, nets.end())
        if not match:
            sys.exit("def_edit: no routed signal net")
        x, y = int(match.group(2)), int(match.group(3))
        text = (text[:match.start()] + f"+ ROUTED {args.wire} ( {x} {y} ) ( {x + 2000} * )\n      NEW {match.group(1)} ( {x} {y} )"
                + text[match.end():])
        print(f"def_edit: a {args.wire} wire at ({x}, {y})")
    if args.swap_vt:
        source, target, every = args.swap_vt
        count = 0

        def swap(match):
            nonlocal count
            count += 1
            if count % int(every):
                return match.group(0)
            return f"{match.group(1)}_ASAP7_75t_{target} "

        section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S)
        body = re.sub(rf"(\S+)_ASAP7_75t_{source} ", swap, section.group(0))
        text = text[:section.start()] + body + text[section.end():]
        print(f"def_edit: {count // int(every)} of {count} {source} cells turned into {target}")

    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
