#!/usr/bin/env python3
"""Copy of a flat gate netlist with some output ports turned into wires and physical cells left out."""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop", action="append", default=[], help="pattern of cell masters to leave out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Drop the ports from the header and declare them as wires
    header_end = text.index(");")
    header = text[:header_end]
    for port in args.port:
        header, count = re.subn(rf",\s*{re.escape(port)}\b", "", header)
        if not count:
            header, count = re.subn(rf"\b{re.escape(port)}\s*,\s*", "", header)
        if not count:
            sys.exit(f"netlist_without_ports: no port {port} in {args.netlist}")
    body = text[header_end:]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"netlist_without_ports: no output declaration of {port}")

    # Leave out physical cells
    dropped = 0
    if args.drop:
        kept = []
        for statement in re.split(r"(?<=;)\n", body):
            master = re.match(r"\s*(\S+)\s+\S+\s*\(", statement)
            if master and any(fnmatch.fnmatch(master.group(1), pattern) for pattern in args.drop):
                dropped += 1
                continue
            kept.append(statement)
        body = "\n".join(kept)

    with open(args.output, "w") as handle:
        handle.write(header + body)
    print(f"netlist_without_ports: {len(args.port)} ports turned into wires, {dropped} cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
