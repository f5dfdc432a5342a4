#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or a netlist, against the specification's cap."""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def def_masters(path):
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return
        elif in_components and words[0] == "-" and len(words) > 2:
            yield words[2]


def netlist_masters(path):
    for line in open(path):
        words = line.split()
        if len(words) > 1 and STANDARD_CELL.match(words[0]):
            yield words[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed DEF, or a gate-level netlist (.v)")
    parser.add_argument("--max-share", type=float, default=32.0, help="highest SLVT share allowed, in percent")
    arguments = parser.parse_args()

    masters = netlist_masters if arguments.design.endswith(".v") else def_masters
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    for master in masters(arguments.design):
        match = STANDARD_CELL.match(master)
        if not match:
            continue
        # Tap, fill and decap cells carry no logic and would only dilute the share
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL no standard cells in {arguments.design}")
        return 1
    share = 100.0 * counts["SL"] / total
    mix = ", ".join(f"{FLAVOURS[vt]} {counts[vt]} ({100.0 * counts[vt] / total:.1f} %)" for vt in ("L", "R", "SL"))
    print(f"vt_share: {total} standard cells ({physical} tap, fill and decap cells not counted): {mix}")
    if share > arguments.max_share:
        print(f"vt_share: FAIL SLVT is {share:.1f} % of the cells, above {arguments.max_share:g} %")
        return 1
    print(f"vt_share: pass, SLVT {share:.1f} % against {arguments.max_share:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
