#!/usr/bin/env python3
"""Nets of a routed DEF with wiring on the held layers.

Lists every regular net that has a wire or via on the given layers (by default V4 to M7), one
name a line, so that a metal-only change below M5 can leave them alone.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layers", default="M5,M6,M7")
    parser.add_argument("--vias", default="V4,V5,V6", help="cut layers; a via is named by its cut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    metals = set(args.layers.split(","))
    cuts = {cut.replace("V", "") for cut in args.vias.split(",")}
    # Routing vias name both metals (VIA45 joins M4 and M5); a generated via names its layers too
    via_pattern = re.compile(r"\bVIA(\d)(\d)\b|\bvia(\d)_(\d)_")
    nets = 0
    upper = []
    in_nets = False
    name = None
    hit = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                hit = False
                nets += 1
            for metal in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", line):
                if metal in metals:
                    hit = True
            for low, high, glow, ghigh in via_pattern.findall(line):
                cut = low or glow
                if cut in cuts:
                    hit = True
            if line.rstrip().endswith(";") and name is not None:
                if hit:
                    upper.append(name)
                name = None
    if nets == 0:
        sys.exit(f"upper_nets: no NETS section in {args.def_file}")
    with open(args.out, "w") as handle:
        handle.write("".join(f"{net}\n" for net in upper))
    print(f"upper_nets: {len(upper)} of {nets} nets have wiring on {args.layers} or {args.vias}")


if __name__ == "__main__":
    main()
