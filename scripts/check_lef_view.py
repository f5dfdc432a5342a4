#!/usr/bin/env python3
"""Holds the abstract LEF to the stack's top layer, the routed die and the RTL's ports on the long edges."""

import argparse
import re
import sys

import rtl_ports

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "DENSITY"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
SKIPPED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
TOLERANCE = 0.0005


class LefError(Exception):
    pass


def tech_layers(path):
    return [line.split()[1] for line in open(path) if re.match(r"LAYER\s+\S+\s*$", line)]


def die_size(path):
    units = None
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if units is None or len(numbers) < 4:
                raise LefError(f"{path}: cannot read DIEAREA")
            return ((max(numbers[0::2]) - min(numbers[0::2])) / units,
                    (max(numbers[1::2]) - min(numbers[1::2])) / units)
        elif words and words[0] == "COMPONENTS":
            break
    raise LefError(f"{path}: no DIEAREA")


def numbers_of(words, line_number):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise LefError(f"line {line_number}: cannot read the coordinates '{' '.join(words)}'")


class Abstract:
    """One macro of a LEF file: its size, its pins with their shapes, and every layer that it names."""

    def __init__(self, path, macro):
        self.size = None
        self.pins = []
        self.layers = []
        self.found = False
        state = "top"
        skip_until = None
        pin = None
        layer = None
        for line_number, line in enumerate(open(path), 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if skip_until:
                if words == ["END", skip_until]:
                    skip_until = None
                elif keyword == "LAYER" and len(words) > 1:
                    self.layers.append((words[1], "a via or layer definition"))
                continue
            if state == "top":
                if keyword in HEADER_STATEMENTS:
                    continue
                if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    skip_until = keyword
                elif keyword in SKIPPED_BLOCKS and len(words) > 1:
                    if keyword == "LAYER":
                        self.layers.append((words[1], "a layer definition"))
                    skip_until = words[1]
                elif keyword == "MACRO" and len(words) == 2:
                    state = "macro" if words[1] == macro else "other"
                    self.found |= words[1] == macro
                    other_macro = words[1]
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise LefError(f"line {line_number}: cannot read '{line.strip()}'")
            elif state == "other":
                if words == ["END", other_macro]:
                    state = "top"
            elif state == "macro":
                if keyword in MACRO_STATEMENTS:
                    continue
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    self.size = tuple(numbers_of([words[1], words[3]], line_number))
                elif keyword == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                    self.pins.append(pin)
                    state = "pin"
                elif keyword == "OBS" and len(words) == 1:
                    state = "obs"
                elif words == ["END", macro]:
                    state = "top"
                else:
                    raise LefError(f"line {line_number}: cannot read '{line.strip()}'")
            elif state == "pin":
                if keyword == "USE" and len(words) == 2:
                    pin["use"] = words[1]
                elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
                    continue
                elif keyword == "PORT" and len(words) == 1:
                    state = "port"
                    layer = None
                elif words == ["END", pin["name"]]:
                    state = "macro"
                else:
                    raise LefError(f"line {line_number}: cannot read '{line.strip()}'")
            elif state in ("port", "obs"):
                owner = f"pin {pin['name']}" if state == "port" else "the obstructions"
                if keyword == "LAYER" and len(words) >= 2:
                    layer = words[1]
                    self.layers.append((layer, owner))
                elif keyword in ("RECT", "POLYGON"):
                    values = [word for word in words[1:] if word not in ("MASK",)]
                    if words[1:2] == ["MASK"]:
                        values = words[3:]
                    points = numbers_of(values, line_number)
                    if layer is None or len(points) < 4 or len(points) % 2:
                        raise LefError(f"line {line_number}: cannot read '{line.strip()}'")
                    if state == "port":
                        pin["shapes"].append((layer, min(points[0::2]), min(points[1::2]),
                                              max(points[0::2]), max(points[1::2])))
                elif keyword == "CLASS" and state == "port":
                    continue
                elif keyword == "VIA":
                    raise LefError(f"line {line_number}: a via in {owner} is not resolved to its layers")
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    raise LefError(f"line {line_number}: cannot read '{line.strip()}'")
            elif state == "done":
                raise LefError(f"line {line_number}: text after END LIBRARY")
        if not self.found:
            raise LefError(f"no MACRO {macro}")
        if state != "done":
            raise LefError("the file ends before END LIBRARY")
        if self.size is None:
            raise LefError(f"MACRO {macro} has no SIZE")


def edges_of(shapes, width, height):
    edges = set()
    for _, x1, y1, x2, y2 in shapes:
        if abs(y2 - height) < TOLERANCE:
            edges.add("north")
        if abs(y1) < TOLERANCE:
            edges.add("south")
        if abs(x1) < TOLERANCE:
            edges.add("west")
        if abs(x2 - width) < TOLERANCE:
            edges.add("east")
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF whose DIEAREA the SIZE must equal")
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--top", required=True, help="top module, which is also the LEF macro")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF, for the order of the layers")
    parser.add_argument("--top-layer", default="M7")
    arguments = parser.parse_args()

    try:
        order = tech_layers(arguments.tech)
        if arguments.top_layer not in order:
            raise LefError(f"{arguments.tech} has no layer {arguments.top_layer}")
        allowed = set(order[:order.index(arguments.top_layer) + 1])
        die = die_size(arguments.def_file)
        ports = rtl_ports.ports(arguments.rtl, arguments.top)
        abstract = Abstract(arguments.lef, arguments.top)
    except (OSError, LefError, rtl_ports.PortError) as error:
        print(f"check_lef_view: FAIL cannot check {arguments.lef}: {error}")
        return 1

    failures = []

    # Layers
    above = {}
    for layer, owner in abstract.layers:
        if layer not in order:
            failures.append(f"layer {layer} of {owner} is not in the technology")
        elif layer not in allowed:
            above.setdefault(layer, []).append(owner)
    for layer, owners in sorted(above.items()):
        failures.append(f"layer {layer} is above {arguments.top_layer}, in {owners[0]}"
                        + (f" and {len(owners) - 1} more" if len(owners) > 1 else ""))

    # Size against the routed die
    width, height = abstract.size
    if abs(width - die[0]) > TOLERANCE or abs(height - die[1]) > TOLERANCE:
        failures.append(f"SIZE is {width:.3f} x {height:.3f} um, the routed die {die[0]:.3f} x {die[1]:.3f} um")

    # Signal pins against the RTL ports
    counts = {}
    sides = {"north": 0, "south": 0}
    for pin in abstract.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        counts[name] = counts.get(name, 0) + 1
        if name not in ports:
            failures.append(f"pin {name} is no port of {arguments.top}")
            continue
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
            continue
        edges = edges_of(pin["shapes"], width, height)
        if edges in ({"north"}, {"south"}):
            sides[edges.pop()] += 1
        elif not edges:
            failures.append(f"pin {name} lies on no edge")
        else:
            failures.append(f"pin {name} lies on the {' and '.join(sorted(edges))} edge")
    for name in ports:
        if counts.get(name, 0) == 0:
            failures.append(f"port {name} has no pin")
        elif counts[name] > 1:
            failures.append(f"port {name} has {counts[name]} pins")

    for failure in failures:
        print(f"check_lef_view: FAIL {failure}")
    if failures:
        return 1
    print(f"check_lef_view: {arguments.lef} is {width:g} x {height:g} um as the routed die, every layer at or "
          f"below {arguments.top_layer}, {len(ports)} ports with one pin each "
          f"({sides['north']} north, {sides['south']} south)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
