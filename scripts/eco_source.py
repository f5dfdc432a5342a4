#!/usr/bin/env python3
"""Patched copy of the design for an ECO.

Copies the sources that design.json names (the RTL and the bench) and design.json itself into
OUT, applies the patches in order with patch -p1, and rewrites the copy's design.json so that
its RTL and bench files point into OUT. Specification, model and bench data stay where they
are. The frozen sources in the checkout are never touched.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    design = json.load(open(args.design))
    sources = list(design["files"]) + list(design["bench"]["files"])
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for path in sources + [args.design]:
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        shutil.copyfile(path, target)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-",
                                 "-d", args.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        print(f"eco_source: applied {patch}")

    # A patch may change design.json too (a new bench run), so it is read again after them
    patched = json.load(open(os.path.join(args.out, args.design)))
    for key in ("files",):
        patched[key] = [os.path.join(args.out, path) for path in patched[key]]
    patched["bench"]["files"] = [os.path.join(args.out, path) for path in patched["bench"]["files"]]
    for path in patched["files"] + patched["bench"]["files"]:
        if not os.path.exists(path):
            sys.exit(f"eco_source: the patched design.json names {path}, which no patch created")
    with open(os.path.join(args.out, args.design), "w") as handle:
        json.dump(patched, handle, indent=2)
        handle.write("\n")
    print(f"eco_source: {len(patched['files'])} RTL and {len(patched['bench']['files'])} bench files in {args.out}")


if __name__ == "__main__":
    main()
