#!/usr/bin/env python3
"""Scan shift log against the chain lists"""

import argparse
import re
import sys


def read_chains(path, first, copies, stride, names=None):
    """Length of each scan port's chain, from a scan_chains.txt of the flow"""
    lengths = {}
    pattern = re.compile(r"^(\d+) (\d+) (\S+)( \S+)? (same|inverted)$")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unreadable line: {line}")
            chain, position = int(match.group(1)), int(match.group(2))
            if names is not None:
                names.append(match.group(3).replace("\\", ""))
            for copy in range(copies):
                port = first + copy * stride + chain
                if position != lengths.get(port, 0):
                    sys.exit(f"{path}:{number}: chain {chain} position {position} out of order")
                lengths[port] = position + 1
    if not lengths:
        sys.exit(f"{path}: no chains")
    return lengths


def netlist_flops(path):
    """Names of the scan flops and of the plain flops in a netlist"""
    scan, plain = set(), set()
    cell = re.compile(r"^\s*((SDF[HL])|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(")
    with open(path) as text:
        for line in text:
            match = cell.match(line)
            if match:
                (scan if match.group(2) else plain).add(match.group(3).replace("\\", ""))
    return scan, plain


def read_log(path):
    """Bits driven into and seen at every scan port, cycle by cycle"""
    driven, seen = [], []
    chains = None
    ended = False
    with open(path) as text:
        for line in text:
            if line.startswith("SHIFT START"):
                chains = int(re.search(r"chains=(\d+)", line).group(1))
            elif line.startswith("SHIFT END"):
                ended = True
            elif line.startswith("SHIFT "):
                fields = line.split()
                if len(fields) != 4 or int(fields[1]) != len(driven):
                    sys.exit(f"{path}: unreadable shift line: {line.strip()}")
                # Bit 0 is printed last
                driven.append(fields[2][::-1].lower())
                seen.append(fields[3][::-1].lower())
    if chains is None or not ended:
        sys.exit(f"{path}: the shift log has no start or no end, so the simulation did not finish")
    if any(len(bits) != chains for bits in driven + seen):
        sys.exit(f"{path}: a shift line does not hold {chains} bits")
    return chains, driven, seen


def delay_of(driven, seen, chain, most):
    """Smallest delay at which the output repeats the input, plain or inverted, from its first known bit on"""
    cycles = len(driven)
    for delay in range(most + 1):
        for inverted in (False, True):
            matched = True
            for cycle in range(delay, cycles):
                bit = driven[cycle - delay][chain]
                if inverted:
                    bit = "1" if bit == "0" else "0"
                if seen[cycle][chain] != bit:
                    matched = False
                    break
            if matched:
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--name", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="FILE:FIRST[:COPIES:STRIDE], a chain list and the scan port of its chain 0")
    parser.add_argument("--netlist", action="append", default=[],
                        help="NETLIST=FILE, a netlist whose scan flops must be exactly those of the chain list FILE")
    parser.add_argument("--margin", type=int, default=64)
    arguments = parser.parse_args()

    # Expected lengths of every scan port
    expected = {}
    for entry in arguments.chains:
        parts = entry.split(":")
        path, first = parts[0], int(parts[1])
        copies, stride = (int(parts[2]), int(parts[3])) if len(parts) == 4 else (1, 0)
        for port, length in read_chains(path, first, copies, stride).items():
            if port in expected:
                sys.exit(f"scan port {port} is listed twice")
            expected[port] = length

    # Every scan flop of each netlist on its chain list, and nothing else
    for entry in arguments.netlist:
        netlist, path = entry.split("=", 1)
        listed = []
        read_chains(path, 0, 1, 0, listed)
        scan, plain = netlist_flops(netlist)
        missing = sorted(scan - set(listed))
        extra = sorted(set(listed) - scan)
        print(f"netlist {netlist}: {len(scan)} scan flops, {len(listed)} listed in {path}, "
              f"{len(plain)} plain flops out of scan")
        if missing or extra or len(listed) != len(set(listed)):
            for name in missing[:10]:
                print(f"netlist {netlist}: scan flop {name} is on no chain")
            for name in extra[:10]:
                print(f"netlist {netlist}: listed flop {name} is no scan flop")
            print(f"FAIL: scan shift {arguments.name}, the chain list {path} does not match {netlist} "
                  f"({len(missing)} scan flops unlisted, {len(extra)} listed flops missing)")
            return 1

    chains, driven, seen = read_log(arguments.log)
    longest = max(expected.values())
    pattern = longest + arguments.margin
    if len(driven) < longest + pattern:
        sys.exit(f"{arguments.log}: {len(driven)} cycles shifted, but a pattern of {pattern} bits through "
                 f"{longest} flops needs {longest + pattern}")
    if sorted(expected) != list(range(chains)):
        sys.exit(f"the chain lists name ports {min(expected)} to {max(expected)} ({len(expected)} in all), "
                 f"the netlist has {chains}")

    # Judge each chain: exact length, no inversion, unknown until the pattern arrives
    failed = 0
    for chain in range(chains):
        delay, inverted = delay_of(driven, seen, chain, len(driven) - pattern)
        length = expected[chain]
        first_known = next((cycle for cycle in range(len(seen)) if seen[cycle][chain] in "01"), None)
        problems = []
        if delay is None:
            problems.append("the pattern never comes out")
        else:
            if delay != length:
                problems.append(f"length {delay}, not {length}")
            if inverted:
                problems.append("inverted")
            if first_known != delay:
                problems.append(f"first known bit in cycle {first_known}, not {delay}")
        observed = "-" if delay is None else str(delay)
        polarity = "-" if delay is None else ("inverted" if inverted else "same")
        verdict = "FAIL " + ", ".join(problems) if problems else "PASS"
        print(f"chain {chain:3d}  expected {length:4d}  observed {observed:>4s}  {polarity:8s}  {verdict}")
        failed += bool(problems)

    lengths = sorted(expected.values())
    figures = f"{lengths[0]} to {lengths[-1]} flops a chain, pattern of {pattern} bits over {len(driven)} cycles"
    if failed:
        print(f"FAIL: scan shift {arguments.name}, {failed} of {chains} chains wrong, {figures}")
        return 1
    print(f"PASS: scan shift {arguments.name}, {chains} of {chains} chains, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
