#!/usr/bin/env python3
"""Setup slack lost per endpoint between two timing runs of one layout."""

import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2:
                continue
            slacks[fields[0]] = (float(fields[1]), fields[2] if len(fields) > 2 else "")
    if not slacks:
        sys.exit(f"slack_cost: no endpoints in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=8)
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit("slack_cost: no endpoint in both runs")
    losses = sorted(((before[name][0] - after[name][0], name) for name in common), reverse=True)
    mean = sum(loss for loss, _ in losses) / len(losses)
    print(f"{len(common)} endpoints in both runs, mean loss {mean:.1f} ps, largest {losses[0][0]:.1f} ps")
    print(f"worst before {min(v[0] for v in before.values()):.1f} ps, after {min(v[0] for v in after.values()):.1f} ps")
    for loss, name in losses[:args.show]:
        print(f"  {loss:5.1f} ps  {before[name][0]:7.1f} -> {after[name][0]:7.1f}  {before[name][1]} -> {name}")


if __name__ == "__main__":
    main()
