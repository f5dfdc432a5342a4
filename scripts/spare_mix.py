#!/usr/bin/env python3
"""Spare cells that an ECO's added cells take, by spare type, from the ECO stage's edits file."""

import argparse
import math
import re
import sys
from collections import Counter

SPARE_TYPES = ["INV", "BUF", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2", "SDFH"]
MASTER = re.compile(r"^([A-Z0-9]+?)(x\d+[a-z]?|xp\d+)(_ASAP7_75t_(L|R|SL))$")


def read_remap(path):
    remap = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].rstrip()
        if not text:
            continue
        columns = re.split(r"\s{2,}", text.strip())
        function, spares = columns[0], columns[1].split() if len(columns) > 1 else []
        unknown = [spare for spare in spares if spare not in SPARE_TYPES]
        if not spares or unknown:
            sys.exit(f"spare_mix: {path} line {number}: no spare types in '{text}'"
                     if not spares else f"spare_mix: {path} line {number}: {unknown[0]} is no spare type")
        if function in remap:
            sys.exit(f"spare_mix: {path} line {number}: {function} is listed twice")
        remap[function] = spares
    return remap


def read_added_cells(path):
    cells = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "eco_connect":
            continue
        match = re.match(r"eco_cell\s+\{([^}]*)\}\s+(\S+)\s*$", line)
        if not match:
            sys.exit(f"spare_mix: {path} line {number}: unparsed: {line.rstrip()}")
        cells.append((match.group(1), match.group(2)))
    if not cells:
        sys.exit(f"spare_mix: {path} adds no cell")
    return cells


def read_group_types(path):
    """Counts that the flow placed the spares for, cells of each type in a group, and the margin."""
    text = open(path).read()
    block = re.search(r"set\s+spare_types\s+\{([^}]*)\}", text)
    margin = re.search(r"^set\s+spare_margin\s+(\S+)\s*$", text, re.MULTILINE)
    if not block or not margin:
        sys.exit(f"spare_mix: {path} sets no {'spare_types' if not block else 'spare_margin'}")
    words = block.group(1).split()
    if len(words) % 4:
        sys.exit(f"spare_mix: {path}: spare_types is not a list of type, master, count and group count")
    types = {words[index].upper(): (int(words[index + 2]), int(words[index + 3])) for index in range(0, len(words), 4)}
    unknown = set(types) - set(SPARE_TYPES)
    if unknown:
        sys.exit(f"spare_mix: {path}: {sorted(unknown)[0]} is no spare type")
    return types, float(margin.group(1))


def groups_for(counts, types, margin):
    return max(math.ceil(margin * counts[spare] / types[spare][1]) for spare in types if counts[spare] and types[spare][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="edits file of an ECO stage (eco_cell and eco_connect lines)")
    parser.add_argument("--remap", default="scripts/spare_remap.txt")
    parser.add_argument("--types", help="spare types of the flow, whose counts are reported against the remap")
    parser.add_argument("--write-types", help="copy of --types with the remap counts, for the size report")
    arguments = parser.parse_args()
    if arguments.write_types and not arguments.types:
        parser.error("--write-types needs --types")

    remap = read_remap(arguments.remap)
    cells = read_added_cells(arguments.edits)

    functions = Counter()
    missing = []
    for name, master in cells:
        match = MASTER.match(master)
        function = match.group(1) if match else master
        if function not in remap:
            missing.append(f"{master} ({name})")
        functions[function] += 1
    if missing:
        for entry in missing:
            print(f"spare_mix: FAIL no remap for {entry}")
        return 1

    needed = Counter()
    print(f"{'function':<10} {'cells':>5}  {'spares each':<40} {'spares':>6}")
    for function in sorted(functions):
        spares = remap[function]
        for spare in spares:
            needed[spare] += functions[function]
        print(f"{function:<10} {functions[function]:>5}  {' '.join(spares):<40} {functions[function] * len(spares):>6}")

    types, margin = read_group_types(arguments.types) if arguments.types else ({}, 0.0)
    missing_types = [spare for spare in SPARE_TYPES if types and needed[spare] and types.get(spare, (0, 0))[1] == 0]
    if missing_types:
        print(f"spare_mix: FAIL {arguments.types} places no {missing_types[0]}, which the remap takes")
        return 1
    listed = Counter({spare: types[spare][0] for spare in types})

    print()
    print(f"{'type':<10} {'spares':>6}" + (f" {'layout':>6} {'a group':>7}" if types else ""))
    for spare in SPARE_TYPES:
        print(f"{spare:<10} {needed[spare]:>6}" + (f" {listed[spare]:>6} {types[spare][1]:>7}" if spare in types else ""))
    gates = sum(count for function, count in functions.items() if remap[function] != ["SDFH"])
    flops = len(cells) - gates
    print(f"spare_mix: {len(cells)} added cells, {gates} gates and {flops} flop{'s' if flops != 1 else ''}, "
          f"take {sum(needed.values())} spares")
    if not types:
        return 0

    # Layout's counts against the remap
    # The spare types set a released layout, so a difference is reported and does not fail.
    under = [f"{spare} {listed[spare]} against {needed[spare]}" for spare in SPARE_TYPES if listed[spare] < needed[spare]]
    over = [f"{spare} {listed[spare]} against {needed[spare]}" for spare in SPARE_TYPES if listed[spare] > needed[spare]]
    if under or over:
        print(f"spare_mix: {arguments.types} sized the groups for {sum(listed.values())} spares")
        print(f"spare_mix: under-counted: {', '.join(under) or 'none'}")
        print(f"spare_mix: over-counted: {', '.join(over) or 'none'}")
    else:
        print(f"spare_mix: the counts of {arguments.types} match")
    print(f"spare_mix: {groups_for(needed, types, margin)} groups hold {margin:g} times the remap count, "
          f"{groups_for(listed, types, margin)} held {margin:g} times the layout's count")

    if arguments.write_types:
        text = open(arguments.types).read()
        block = re.search(r"set\s+spare_types\s+\{([^}]*)\}", text)
        rows = [re.sub(r"^(\s*(\w+)\s+\S+)(\s+\d+)",
                       lambda row: row.group(1) + f" {needed[row.group(2).upper()]}".rjust(len(row.group(3))), line)
                for line in block.group(1).split("\n")]
        with open(arguments.write_types, "w") as output:
            output.write(text[:block.start(1)] + "\n".join(rows) + text[block.end(1):])
        print(f"spare_mix: wrote {arguments.write_types}, the size report with it gives the groups within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
