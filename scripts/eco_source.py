#!/usr/bin/env python3
"""Patched copy of the design for an ECO or a derivative.

Copies the sources that design.json names (the RTL and the bench) and design.json itself into
OUT, applies the patches in order with patch -p1, and rewrites the copy's design.json so that
its RTL and bench files point into OUT. A derivative's own units (--unit, under --overlay)
replace whole files, and its --then patches follow them. Specification, model and bench data stay where
they are. The frozen sources in the checkout are never touched.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys


def apply_patch(patch, out):
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-",
                             "-d", out, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_source: {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    print(f"eco_source: applied {patch}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--overlay", action="append", default=[],
                        help="folder of a derivative's units, laid out as the checkout")
    parser.add_argument("--unit", action="append", default=[], help="unit file in the overlay folder")
    parser.add_argument("--then", action="append", default=[], help="patch applied after the overlay")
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
        apply_patch(patch, args.out)

    # Derivative units: whole files under the overlay folders, each named, and a new file joins the
    # RTL list ahead of the top. A later overlay's unit replaces an earlier one's.
    if args.overlay:
        present = sorted(os.path.join(root, name) for overlay in args.overlay for root, _, names in os.walk(overlay)
                         for name in names if name.endswith(".sv"))
        # Without --unit every unit in the folders is taken, for a working copy; make names them
        units = args.unit or present
        if not units:
            sys.exit(f"eco_source: no unit in {', '.join(args.overlay)}")
        unnamed = [path for path in present if os.path.normpath(path) not in map(os.path.normpath, units)]
        if unnamed:
            sys.exit(f"eco_source: {', '.join(unnamed)} in {', '.join(args.overlay)} is not a named unit")
        design_path = os.path.join(args.out, args.design)
        copied = json.load(open(design_path))
        for unit in units:
            if not os.path.isfile(unit):
                sys.exit(f"eco_source: the unit {unit} does not exist")
            homes = [overlay for overlay in args.overlay
                     if not os.path.relpath(unit, overlay).startswith("..")]
            if not homes:
                sys.exit(f"eco_source: the unit {unit} is not in {', '.join(args.overlay)}")
            path = os.path.relpath(unit, homes[0])
            shutil.copyfile(unit, os.path.join(args.out, path))
            state = "replaced"
            if path not in copied["files"]:
                copied["files"].insert(len(copied["files"]) - 1, path)
                state = "added"
            print(f"eco_source: {state} {path} from {unit}")
        with open(design_path, "w") as handle:
            json.dump(copied, handle, indent=2)
            handle.write("\n")
    for patch in args.then:
        apply_patch(patch, args.out)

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
