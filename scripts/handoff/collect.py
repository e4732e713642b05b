#!/usr/bin/env python3
"""Hand-off folder with its manifest."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise SystemExit(f"FAIL: handoff: git rev-parse HEAD: {head.stderr.strip()}")
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if changes.returncode != 0:
        raise SystemExit(f"FAIL: handoff: git status: {changes.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "ORIGIN"),
                        help="copy SOURCE to NAME in the folder")
    parser.add_argument("--pins", nargs=4, action="append", default=[], metavar=("NAME", "DEF", "DESIGN", "ORIGIN"),
                        help="write the pin order of DESIGN from its DEF to NAME")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("HANDED", "READ"),
                        help="a handed-off source and the copy that the top was built on, which must be equal")
    args = parser.parse_args()

    # Find every source before anything is written
    # A hand-off must be whole, so the old folder goes first and a missing file stops the target.
    shutil.rmtree(args.out, ignore_errors=True)
    names = [entry[0] for entry in args.file + args.pins]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        print(f"FAIL: handoff: two sources for {', '.join(twice)}")
        return 1
    sources = [(name, source) for name, source, _ in args.file] + [(name, source) for name, source, _, _ in args.pins]
    missing = [(name, source) for name, source in sources if not os.path.isfile(source) or os.path.getsize(source) == 0]
    for name, source in missing:
        print(f"Handoff: missing or empty {source} (for {name})")
    if missing:
        print(f"FAIL: handoff: {len(missing)} of {len(sources)} sources missing, nothing written")
        return 1
    print(f"Handoff: {len(sources)} sources found")

    # Compare the views that the top was built on
    differ = []
    for handed, read in args.same:
        if not os.path.isfile(read):
            differ.append(f"{read} is missing")
        elif sha256(handed) != sha256(read):
            differ.append(f"{read} differs from {handed}")
    for line in differ:
        print(f"Handoff: {line}")
    if differ:
        print(f"FAIL: handoff: the top was not built on the handed-off bank views ({len(differ)} of {len(args.same)})")
        return 1
    if args.same:
        print(f"Handoff: the top was built on the handed-off bank views, {len(args.same)} of {len(args.same)} equal")

    # Copy into a new folder, which replaces the old one only when whole
    stamp = commit()
    building = args.out + ".tmp"
    shutil.rmtree(building, ignore_errors=True)
    rows = []
    for name, source, origin in args.file:
        target = os.path.join(building, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((name, source, sha256(target), origin))
        print(f"Handoff: {name}")
    for name, source, design, origin in args.pins:
        target = os.path.join(building, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        result = subprocess.run([sys.executable, os.path.join(HERE, "pin_order.py"), source, target,
                                 "--design", design, "--source", source])
        if result.returncode != 0:
            print(f"FAIL: handoff: no pin order for {design}")
            shutil.rmtree(building, ignore_errors=True)
            return 1
        rows.append((name, source, sha256(target), origin))

    # Write the manifest
    with open(os.path.join(building, "MANIFEST.txt"), "w") as manifest:
        manifest.write("# Frascati-RLC hand-off, written by make handoff (flow/handoff.mk, scripts/handoff/collect.py)\n")
        manifest.write(f"# commit {stamp}\n")
        manifest.write("# Paths count from the repository's root. Columns are separated by tabs.\n")
        manifest.write("file\tsha256\tsource\torigin\n")
        for name, source, digest, origin in rows:
            manifest.write(f"{name}\t{digest}\t{source}\t{origin}\n")
    os.rename(building, args.out)
    print(f"PASS: handoff: {len(rows)} files in {args.out}, commit {stamp}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
