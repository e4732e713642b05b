#!/usr/bin/env python3
"""Source files for the layout tool's drop analysis, from the bump sources of a sign-off configuration."""

import argparse
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="TOML file with [power.sources]")
    parser.add_argument("out", help="folder for NET.csv")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--size", type=float, default=1.6, help="size of each source point in um")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net, points in sources.items():
        volts = 0.0 if net.startswith("VSS") else args.volts
        with open(f"{args.out}/{net}.csv", "w") as handle:
            for _, x, y in points:
                handle.write(f"{x}, {y}, {args.size}, {volts}\n")
        print(f"bump_vsrc: {net}, {len(points)} points")


if __name__ == "__main__":
    main()
