#!/usr/bin/env python3
"""Lists the cells of the routed layout that the netlist leaves out, which must all be physical only."""

import argparse
import collections
import re
import sys

PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST",
                    "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT", "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def def_masters(path):
    counts = collections.Counter()
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return counts
        elif inside and words[0] == "-":
            if len(words) < 3:
                raise ValueError(f"{path}: cannot read the component line '{line.strip()}'")
            counts[words[2]] += 1
    raise ValueError(f"{path}: no COMPONENTS section")


def netlist_masters(path):
    counts = collections.Counter()
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] not in VERILOG_WORDS and re.fullmatch(r"[A-Za-z_]\w*", words[0]) \
                and (words[1].startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", words[1])):
            counts[words[0]] += 1
    return counts


def lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name:
                classes[name] = " ".join(words[1:])
                name = None
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist written from the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        layout = def_masters(arguments.def_file)
        netlist = netlist_masters(arguments.netlist)
        classes = lef_classes(arguments.lef)
    except (OSError, ValueError) as error:
        print(f"physical_cells: FAIL {error}")
        return 1

    failures = []
    left_out = []
    for master in sorted(set(layout) | set(netlist)):
        missing = layout[master] - netlist[master]
        if missing == 0:
            continue
        kind = classes.get(master)
        if netlist[master] > 0 or missing < 0:
            failures.append(f"{master} has {layout[master]} instances in the layout and {netlist[master]} in the netlist")
        elif kind is None:
            failures.append(f"the netlist leaves out {missing} {master}, which no LEF defines")
        elif kind not in PHYSICAL_CLASSES:
            failures.append(f"the netlist leaves out {missing} {master}, a cell of class {kind}")
        else:
            left_out.append((master, kind, missing))
    for failure in failures:
        print(f"physical_cells: FAIL {failure}")
    if failures:
        return 1

    with open(arguments.out, "w") as report:
        report.write(f"# Cells of the layout that {arguments.netlist.split('/')[-1]} leaves out, "
                     "written by scripts/physical_cells.py\n")
        report.write(f"{'cell':<28} {'LEF class':<14} {'instances':>9}\n")
        for master, kind, count in left_out:
            report.write(f"{master:<28} {kind:<14} {count:>9}\n")
    total = sum(count for _, _, count in left_out)
    print(f"physical_cells: the netlist leaves out {total} physical-only cells of {len(left_out)} kinds "
          f"and holds every other cell of the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
