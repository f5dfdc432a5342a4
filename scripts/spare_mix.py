#!/usr/bin/env python3
"""Spare cells that an ECO's added cells take, by spare type, from the ECO stage's edits file."""

import argparse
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
    """Remap counts of the spare types that the flow places, by type."""
    block = re.search(r"set\s+spare_types\s+\{([^}]*)\}", open(path).read())
    if not block:
        sys.exit(f"spare_mix: {path} sets no spare_types")
    words = block.group(1).split()
    if len(words) % 4:
        sys.exit(f"spare_mix: {path}: spare_types is not a list of type, master, count and group count")
    return {words[index].upper(): int(words[index + 2]) for index in range(0, len(words), 4)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edits", help="edits file of an ECO stage (eco_cell and eco_connect lines)")
    parser.add_argument("--remap", default="scripts/spare_remap.txt")
    parser.add_argument("--types", help="spare types of the flow, whose remap counts must equal these")
    arguments = parser.parse_args()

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
    print()
    print(f"{'type':<10} {'spares':>6}")
    for spare in SPARE_TYPES:
        print(f"{spare:<10} {needed[spare]:>6}")
    gates = sum(count for function, count in functions.items() if remap[function] != ["SDFH"])
    flops = len(cells) - gates
    print(f"spare_mix: {len(cells)} added cells, {gates} gates and {flops} flop{'s' if flops != 1 else ''}, "
          f"take {sum(needed.values())} spares")
    if arguments.types:
        listed = read_group_types(arguments.types)
        differences = [f"{spare} {listed.get(spare, 0)} against {needed[spare]}" for spare in SPARE_TYPES
                       if listed.get(spare, 0) != needed[spare]]
        if differences or set(listed) - set(SPARE_TYPES):
            print(f"spare_mix: FAIL {arguments.types} gives other counts: {', '.join(differences) or 'unknown types'}")
            return 1
        print(f"spare_mix: the counts of {arguments.types} match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
