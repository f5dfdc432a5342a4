#!/usr/bin/env python3
"""Lists the pins of a block's abstract that moved or changed size from one LEF to another."""

import argparse
import sys

from check_lef_view import Abstract, LefError

TOLERANCE = 0.0005


def read_pins(path, macro):
    abstract = Abstract(path, macro)
    pins = {}
    for pin in abstract.pins:
        if pin["name"] in pins:
            raise LefError(f"pin {pin['name']} is listed twice")
        if not pin["shapes"]:
            raise LefError(f"pin {pin['name']} has no shape")
        pins[pin["name"]] = sorted(pin["shapes"], key=lambda shape: (shape[0], shape[1] + shape[3], shape[2] + shape[4]))
    if not pins:
        raise LefError(f"MACRO {macro} has no pin")
    return abstract.size, pins


def corners(shape):
    return "{:.3f} {:.3f} {:.3f} {:.3f}".format(*shape[1:])


def differs(first, second):
    return abs(first - second) > TOLERANCE


def change_of(before, after):
    if before[0] != after[0]:
        return f"layer {before[0]} to {after[0]}"
    changes = []
    width_before, height_before = before[3] - before[1], before[4] - before[2]
    width_after, height_after = after[3] - after[1], after[4] - after[2]
    if differs(width_before, width_after) or differs(height_before, height_after):
        changes.append(f"size {width_before:.3f} x {height_before:.3f} to {width_after:.3f} x {height_after:.3f}")
    dx = (after[1] + after[3] - before[1] - before[3]) / 2
    dy = (after[2] + after[4] - before[2] - before[4]) / 2
    if differs(dx, 0) or differs(dy, 0):
        changes.append(f"moved {dx:+.3f} {dy:+.3f}")
    return ", ".join(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="abstract LEF of the earlier release")
    parser.add_argument("after", help="abstract LEF of the later release")
    parser.add_argument("--macro", required=True, help="the block's MACRO name")
    arguments = parser.parse_args()

    views = []
    for path in (arguments.before, arguments.after):
        try:
            views.append(read_pins(path, arguments.macro))
        except (OSError, LefError) as error:
            print(f"compare_pins: FAIL cannot compare {path}: {error}")
    if len(views) < 2:
        return 1
    (size_before, before), (size_after, after) = views

    # One line for each shape that changed, pins in name order
    lines = []
    if any(differs(old, new) for old, new in zip(size_before, size_after)):
        lines.append(("(outline)", "", "{:.3f} x {:.3f}".format(*size_before), "{:.3f} x {:.3f}".format(*size_after),
                      "size"))
    changed = set()
    for name in sorted(set(before) | set(after)):
        old_shapes = before.get(name, [])
        new_shapes = after.get(name, [])
        if len(old_shapes) == len(new_shapes):
            for old, new in zip(old_shapes, new_shapes):
                change = change_of(old, new)
                if change:
                    lines.append((name, new[0], corners(old), corners(new), change))
                    changed.add(name)
            continue
        # A pin that gained or lost shapes lists the shapes found on one side only
        old_keys = {(shape[0], corners(shape)) for shape in old_shapes}
        new_keys = {(shape[0], corners(shape)) for shape in new_shapes}
        for layer, key in sorted(old_keys - new_keys):
            lines.append((name, layer, key, "-", "removed"))
        for layer, key in sorted(new_keys - old_keys):
            lines.append((name, layer, "-", key, "added"))
        changed.add(name)

    if lines:
        widths = [max(len(line[column]) for line in lines + [("pin", "layer", "before", "after", "")])
                  for column in range(4)]
        print("  ".join(title.ljust(width) for title, width in zip(("pin", "layer", "before", "after"), widths))
              + "  change")
        for line in lines:
            print("  ".join(text.ljust(width) for text, width in zip(line, widths)) + "  " + line[4])
    common = len(set(before) & set(after))
    print(f"compare_pins: {common} pins in both abstracts, {len(changed)} moved or changed "
          f"({len(set(before) - set(after))} removed, {len(set(after) - set(before))} added)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
