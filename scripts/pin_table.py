#!/usr/bin/env python3
"""Pin table of the block's abstract for the integration notes, with each pin's change from an earlier release."""

import argparse
import re
import sys

from check_lef_view import LefError
from compare_pins import change_of, read_pins


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="abstract LEF of the earlier release")
    parser.add_argument("after", help="abstract LEF of this release")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--release", required=True, help="release of the later abstract, as in 2.0")
    parser.add_argument("--earlier", required=True, help="release of the earlier abstract, as in 1.1")
    parser.add_argument("--run", required=True, help="run that built the later abstract")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        (earlier_width, _), before = read_pins(arguments.before, arguments.macro)
        (width, height), after = read_pins(arguments.after, arguments.macro)
    except (OSError, LefError) as error:
        print(f"pin_table: FAIL {error}")
        return 1

    rows = []
    for name in sorted(after, key=lambda pin: (pin in ("VDD", "VSS"), bit_order(pin))):
        old_shapes = before.get(name, [])
        for index, shape in enumerate(after[name]):
            layer, x0, y0, x1, y1 = shape
            edge = "north" if y1 >= height - 0.001 else "south" if y0 <= 0.001 else "core"
            centre = (x0 + x1) / 2
            if name not in before:
                change = "new pin"
            elif len(old_shapes) == len(after[name]):
                change = change_of(old_shapes[index], shape) or "unchanged"
            else:
                change = "new shape" if shape not in old_shapes else "unchanged"
            rows.append((name, edge, layer, f"{centre:.3f}", f"{width - centre:.3f}", f"{x1 - x0:.3f} x {y1 - y0:.3f}",
                         change))
    removed = sorted(set(before) - set(after))
    for name in sorted(before):
        if name in after and name in ("VDD", "VSS"):
            for shape in before[name]:
                if shape not in after[name] and len(before[name]) != len(after[name]):
                    layer, x0, y0, x1, y1 = shape
                    rows.append((name, "core", layer, f"{(x0 + x1) / 2:.3f}", f"{earlier_width - (x0 + x1) / 2:.3f}",
                                 f"{x1 - x0:.3f} x {y1 - y0:.3f}", f"removed since {arguments.earlier}"))

    titles = ("pin", "edge", "layer", "x in R0 (um)", "x in MY (um)", "width x length (um)",
              f"change since {arguments.earlier}")
    widths = [max(len(title), *(len(row[column]) for row in rows)) for column, title in enumerate(titles)]
    rule = " ".join("=" * width for width in widths)
    with open(arguments.out, "w") as out:
        out.write(f".. Written by scripts/pin_table.py from the release {arguments.release} abstract of run "
                  f"{arguments.run}; do not edit.\n\n")
        out.write(f"Pins of release {arguments.release} (run {arguments.run})\n")
        out.write("=" * len(f"Pins of release {arguments.release} (run {arguments.run})") + "\n\n")
        out.write(f"Every pin shape of the abstract, x at the shape's centre from the west edge of the placed "
                  f"instance. A move is given in um as x and y, from release {arguments.earlier}'s abstract.\n\n")
        out.write(rule + "\n" + " ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip() + "\n"
                  + rule + "\n")
        for row in rows:
            out.write(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        if removed:
            out.write(f"\nRemoved since release {arguments.earlier}: {', '.join(removed)}.\n")
    moved = sum(1 for row in rows if row[6] != "unchanged")
    print(f"pin_table: {len(rows)} shapes of {len(after)} pins, {moved} changed since {arguments.earlier}, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
