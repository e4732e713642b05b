#!/usr/bin/env python3
"""Faulty copies of a netlist for the gate-level checks' own tests"""

import argparse
import re
import sys


def plain(name):
    """Instance name without Verilog or layout escapes"""
    return name.replace("\\", "").strip()


def instances(text):
    """Span of every instance statement, by plain instance name"""
    found = {}
    for match in re.finditer(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        found[plain(match.group(1))] = (match.start(2), match.end(2))
    return found


def pin_span(text, span, pin):
    """Span of the net on one pin of an instance"""
    start, end = span
    match = re.compile(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin)).search(text, start, end)
    if not match:
        sys.exit(f"no pin {pin} in instance at offset {start}")
    return match.start(1), match.end(1)


def find(table, name):
    if plain(name) not in table:
        sys.exit(f"no instance {plain(name)}")
    return table[plain(name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--open", metavar="INSTANCE:PIN", help="leave one pin unconnected")
    parser.add_argument("--swap", nargs=2, metavar="INSTANCE:PIN", help="exchange the nets of two pins")
    parser.add_argument("--feedback", metavar="INSTANCE",
                        help="drive a flop's D from its own QN, so that it never takes its reset")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    table = instances(text)
    edits = []

    # Collect the new net of every pin that changes
    if arguments.open:
        name, pin = arguments.open.rsplit(":", 1)
        edits.append((pin_span(text, find(table, name), pin), ""))
    if arguments.swap:
        spans = [pin_span(text, find(table, name), pin) for name, pin in (entry.rsplit(":", 1) for entry in arguments.swap)]
        nets = [text[start:end] for start, end in spans]
        if nets[0] == nets[1]:
            sys.exit("the two pins are on one net")
        edits.extend([(spans[0], nets[1]), (spans[1], nets[0])])
    if arguments.feedback:
        span = find(table, arguments.feedback)
        output_start, output_end = pin_span(text, span, "QN")
        edits.append((pin_span(text, span, "D"), text[output_start:output_end]))
    if not edits:
        sys.exit("no edit asked for")

    # Apply them from the end of the text back
    for (start, end), net in sorted(edits, reverse=True):
        print(f"netlist_edit: {text[start:end] or '(open)'} -> {net or '(open)'}")
        text = text[:start] + net + text[end:]
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
