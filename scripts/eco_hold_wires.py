#!/usr/bin/env python3
"""Writes the scratch DEF of a metal-only ECO route, in which every net but the changed ones is special."""

import argparse
import os
import sys

WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# Technology

def read_lef(paths):
    """Routing layers (width and spacing in microns, in stack order) and vias (the routing layers they join)."""
    layers = {}
    order = []
    vias = {}
    for path in paths:
        block = None
        end = None
        name = None
        kind = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block, end = words[0], [words[0]]
                elif words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name, kind, end = words[0], words[1], None, [words[1]]
                    if block == "VIA":
                        vias[name] = []
                continue
            if words[0] == "END" and words[1:] == end:
                block = None
                continue
            if block == "LAYER":
                if words[0] == "TYPE":
                    kind = words[1]
                    if kind == "ROUTING" and name not in layers:
                        layers[name] = {"width": None, "spacing": None}
                        order.append(name)
                elif kind == "ROUTING" and words[0] == "WIDTH" and len(words) == 2:
                    layers[name]["width"] = float(words[1])
                elif kind == "ROUTING" and words[0] == "SPACING" and len(words) == 2 and layers[name]["spacing"] is None:
                    layers[name]["spacing"] = float(words[1])
            elif block == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
    if not layers:
        raise DefError("the LEF files give no routing layer")
    for name, layer in layers.items():
        if layer["width"] is None:
            raise DefError(f"the LEF gives routing layer {name} no WIDTH")
    for name in vias:
        vias[name] = [layer for layer in vias[name] if layer in layers]
    return order, layers, vias


# DEF sections

def section_lines(lines):
    """First and last line of each top-level section, header and END line included."""
    found = {}
    open_word = None
    for index, line in enumerate(lines):
        if not line or line[0].isspace():
            continue
        words = line.split()
        if open_word is None and len(words) == 3 and words[2] == ";" and words[1].isdigit():
            open_word = words[0]
            start = index
        elif open_word is not None and words == ["END", open_word]:
            found[open_word] = (start, index)
            open_word = None
    return found


class Design:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.readlines()
        self.units = None
        for line in self.lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
                break
            if words[:1] == ["COMPONENTS"]:
                break
        if self.units is None:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
        self.sections = section_lines(self.lines)
        if "NETS" not in self.sections:
            raise DefError(f"{path}: no NETS section")
        self.vias = {}
        self.rules = {}
        self.read_vias()
        self.read_rules()
        self.nets_at, self.nets_end = self.sections["NETS"]
        self.net_spans = self.statements("NETS")
        declared = int(self.lines[self.nets_at].split()[1])
        if declared != len(self.net_spans):
            raise DefError(f"{path}: NETS declares {declared} nets and holds {len(self.net_spans)}")
        self.special_at, self.special_end = self.sections.get("SPECIALNETS", (None, None))
        self.special_spans = self.statements("SPECIALNETS")
        self.net_index = {}
        for number, (first, _) in enumerate(self.net_spans):
            self.net_index[self.lines[first].split()[1]] = number

    def statements(self, word):
        """Statements of a section, each as its first and last line."""
        if word not in self.sections:
            return []
        start, end = self.sections[word]
        found = []
        index = start + 1
        while index < end:
            words = self.lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] != "-":
                raise DefError(f"{self.path}:{index + 1}: unexpected line in {word}: {self.lines[index].strip()[:80]}")
            first = index
            while not self.lines[index].rstrip().endswith(";"):
                index += 1
                if index >= end:
                    raise DefError(f"{self.path}: {word} ends inside a statement")
            found.append((first, index))
            index += 1
        return found

    def section_text(self, word):
        if word not in self.sections:
            return None
        start, end = self.sections[word]
        return "".join(self.lines[start:end + 1])

    def read_vias(self):
        for first, last in self.statements("VIAS"):
            words = " ".join(self.lines[first:last + 1]).split()
            layers = []
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = words[at + 1:at + 4]
            else:
                for at, word in enumerate(words):
                    if word == "RECT" or word == "POLYGON":
                        layers.append(words[at + 1])
            self.vias[words[1]] = layers

    def read_rules(self):
        for first, last in self.statements("NONDEFAULTRULES"):
            words = " ".join(self.lines[first:last + 1]).split()
            rule = {}
            at = 2
            while at < len(words):
                if words[at:at + 2] == ["+", "LAYER"]:
                    layer = words[at + 2]
                    rule[layer] = {}
                    at += 3
                    while at + 1 < len(words) and words[at] in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                        rule[layer][words[at]] = int(words[at + 1])
                        at += 2
                else:
                    at += 1
            self.rules[words[1]] = rule

    def net_text(self, number):
        first, last = self.net_spans[number]
        return "".join(self.lines[first:last + 1])

    def net_words(self, number):
        first, last = self.net_spans[number]
        return " ".join(self.lines[first:last + 1]).split()


# Nets

def parse_net(words, where):
    """Name, connections, options and wiring of one NETS statement."""
    if words[0] != "-" or words[-1] != ";":
        raise DefError(f"{where}: not a net statement")
    net = {"name": words[1], "connections": [], "use": None, "rule": None, "segments": []}
    at = 2
    while words[at] == "(":
        close = words.index(")", at)
        net["connections"].append(words[at:close + 1])
        at = close + 1
    while at < len(words) - 1:
        if words[at] != "+":
            raise DefError(f"{where}: net {net['name']}: cannot read '{' '.join(words[at:at + 4])}'")
        keyword = words[at + 1]
        if keyword == "USE":
            net["use"] = words[at + 2]
            at += 3
        elif keyword == "NONDEFAULTRULE":
            net["rule"] = words[at + 2]
            at += 3
        elif keyword in WIRE_STARTS:
            at = parse_wiring(words, at + 2, net, where)
        else:
            raise DefError(f"{where}: net {net['name']}: option + {keyword} is not handled")
    return net


def parse_wiring(words, at, net, where):
    """Segments of one wiring statement: layer, taper, and the points, vias and patches in order."""
    while True:
        segment = {"layer": words[at], "taper": None, "items": []}
        at += 1
        if words[at] == "TAPER":
            segment["taper"] = ""
            at += 1
        elif words[at] == "TAPERRULE":
            segment["taper"] = words[at + 1]
            at += 2
        while words[at] not in ("NEW", "+", ";"):
            if words[at] == "(":
                close = words.index(")", at)
                point = words[at + 1:close]
                if len(point) not in (2, 3):
                    raise DefError(f"{where}: net {net['name']}: bad point {' '.join(point)}")
                segment["items"].append(("point", point))
                at = close + 1
            elif words[at] == "RECT":
                if words[at + 1] != "(" or words[at + 6] != ")":
                    raise DefError(f"{where}: net {net['name']}: bad RECT")
                segment["items"].append(("rect", [int(value) for value in words[at + 2:at + 6]]))
                at += 7
            elif words[at] in ("VIRTUAL", "MASK", "STYLE"):
                raise DefError(f"{where}: net {net['name']}: {words[at]} in wiring is not handled")
            else:
                orient = None
                if words[at + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[at + 1]
                segment["items"].append(("via", words[at], orient))
                at += 2 if orient else 1
        net["segments"].append(segment)
        if words[at] != "NEW":
            return at
        at += 1


class Shapes:
    """Turns regular wiring into rectangles and placed vias, as the DEF rules for regular wiring give them."""

    def __init__(self, design, layer_order, layers, lef_vias, ndr_spacing=True):
        self.units = design.units
        self.layers = layers
        self.order = layer_order
        self.rules = design.rules
        self.ndr_spacing = ndr_spacing
        self.vias = dict(lef_vias)
        self.vias.update({name: [layer for layer in found if layer in layers] for name, found in design.vias.items()})
        self.widths = {}

    def to_units(self, microns):
        return int(round(microns * self.units))

    def width(self, layer, rule, taper):
        """Width of a wire, and how far it grows to keep its non-default spacing."""
        key = (layer, rule, taper)
        if key not in self.widths:
            self.widths[key] = self.rule_width(layer, rule, taper)
        return self.widths[key]

    def rule_width(self, layer, rule, taper):
        if layer not in self.layers:
            raise DefError(f"layer {layer} is not a routing layer of the LEF")
        default = self.to_units(self.layers[layer]["width"])
        if taper:
            rule = taper
        elif taper == "":
            rule = None
        if rule is None:
            return default, 0
        if rule not in self.rules:
            raise DefError(f"non-default rule {rule} is not in the DEF")
        entry = self.rules[rule].get(layer, {})

        # The router sees no rule on special wiring, so a held wire of a non-default rule net stands
        # wider by the rule's extra spacing on every side, and new wires keep that spacing from it.
        grow = 0
        if self.ndr_spacing and "SPACING" in entry and self.layers[layer]["spacing"] is not None:
            grow = max(0, entry["SPACING"] - self.to_units(self.layers[layer]["spacing"]))
        return entry.get("WIDTH", default), grow

    def other_layer(self, via, layer, name):
        joined = self.vias.get(via)
        if joined is None:
            raise DefError(f"net {name}: via {via} is in neither the DEF nor the LEF")
        if len(joined) != 2 or layer not in joined:
            raise DefError(f"net {name}: via {via} does not join layer {layer}")
        return joined[1] if joined[0] == layer else joined[0]

    def of_net(self, net):
        """(rects, vias): rects as (layer, x1, y1, x2, y2), vias as (layer, name, x, y, orient)."""
        rects = []
        vias = []
        name = net["name"]
        for segment in net["segments"]:
            layer = segment["layer"]
            width, grow = self.width(layer, net["rule"], segment["taper"])
            last = None
            last_ext = None
            for item in segment["items"]:
                if item[0] == "point":
                    values = item[1]
                    if last is None and "*" in values[:2]:
                        raise DefError(f"net {name}: a path starts with '*'")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) == 3 else None
                    if last is not None:
                        rects.append((layer, *self.segment(last, (x, y), width, last_ext, ext, name), grow))
                    last = (x, y)
                    last_ext = ext
                elif item[0] == "rect":
                    if last is None:
                        raise DefError(f"net {name}: RECT before any point")
                    dx1, dy1, dx2, dy2 = item[1]
                    rects.append((layer, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                  last[0] + max(dx1, dx2), last[1] + max(dy1, dy2), 0))
                else:
                    if last is None:
                        raise DefError(f"net {name}: via before any point")
                    vias.append((layer, item[1], last[0], last[1], item[2]))
                    layer = self.other_layer(item[1], layer, name)
                    width, grow = self.width(layer, net["rule"], segment["taper"])
                    last_ext = None
            if last is None:
                raise DefError(f"net {name}: a wiring segment on {segment['layer']} has no point")
        out = []
        for layer, x1, y1, x2, y2, grow in rects:
            out.append((layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow))
        return out, vias

    @staticmethod
    def segment(start, end, width, start_ext, end_ext, name):
        low = width // 2
        high = width - low
        start_ext = low if start_ext is None else start_ext
        end_ext = low if end_ext is None else end_ext
        (x1, y1), (x2, y2) = start, end
        if (x1, y1) == (x2, y2):
            reach = max(start_ext, end_ext, high)
            return x1 - reach, y1 - reach, x1 + reach, y1 + reach
        if y1 == y2:
            if x1 > x2:
                x1, x2, start_ext, end_ext = x2, x1, end_ext, start_ext
            return x1 - start_ext, y1 - low, x2 + end_ext, y1 + high
        if x1 == x2:
            if y1 > y2:
                y1, y2, start_ext, end_ext = y2, y1, end_ext, start_ext
            return x1 - low, y1 - start_ext, x1 + high, y2 + end_ext
        raise DefError(f"net {name}: diagonal wire from {start} to {end}")


# Special wiring

def special_path(layer, x1, y1, x2, y2):
    """One rectangle as a special path, which has no end extension. Where both sides are odd, one grows by a unit."""
    width_x = x2 - x1
    width_y = y2 - y1
    if width_x % 2 and width_y % 2:
        y2 += 1
        width_y += 1
    if width_y % 2 == 0 and (width_x >= width_y or width_x % 2):
        centre = (y1 + y2) // 2
        return f"{layer} {width_y} ( {x1} {centre} ) ( {x2} {centre} )"
    centre = (x1 + x2) // 2
    return f"{layer} {width_x} ( {centre} {y1} ) ( {centre} {y2} )"


def special_statement(net, rects, vias):
    head = "    - " + net["name"]
    for connection in net["connections"]:
        head += " " + " ".join(connection)
    head += f" + USE {net['use'] or 'SIGNAL'}"
    parts = [special_path(*rect) for rect in rects]
    for layer, name, x, y, orient in vias:
        parts.append(f"{layer} 0 ( {x} {y} ) {name}" + (f" {orient}" if orient else ""))
    if not parts:
        return head + " ;\n"
    lines = [head + "\n", "      + ROUTED " + parts[0] + "\n"]
    lines += ["      NEW " + part + "\n" for part in parts[1:]]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return "".join(lines)


def read_changed(path, design):
    names = []
    for line in open(path):
        name = line.strip()
        if name and not name.startswith("#"):
            names.append(name)
    if not names:
        raise DefError(f"{path}: no changed net")
    missing = [name for name in names if name not in design.net_index]
    if missing:
        raise DefError(f"{path}: nets not in {design.path}: {' '.join(missing[:10])}")
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is listed twice")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF, changed nets without wiring")
    parser.add_argument("--changed", required=True, help="changed nets, one name a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then any LEF with vias")
    parser.add_argument("--out", required=True, help="scratch DEF")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        order, layers, lef_vias = read_lef(args.lef)
        design = Design(args.def_file)
        changed = read_changed(args.changed, design)
        shapes = Shapes(design, order, layers, lef_vias)

        wired = [name for name in changed
                 if parse_net(design.net_words(design.net_index[name]), args.def_file)["segments"]]
        if wired:
            raise DefError(f"changed nets that still have wiring: {' '.join(wired[:10])}")

        changed_set = set(changed)
        held = []
        shape_count = 0
        for number, (first, _) in enumerate(design.net_spans):
            words = design.net_words(number)
            net = parse_net(words, f"{args.def_file}:{first + 1}")
            if net["name"] in changed_set:
                continue
            rects, vias = shapes.of_net(net)
            shape_count += len(rects) + len(vias)
            held.append(special_statement(net, rects, vias))
    except (DefError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"eco_hold_wires: {error}")

    lines = design.lines
    with open(args.out, "w") as out:
        if design.special_at is None:
            out.writelines(lines[:design.nets_at])
            out.write(f"SPECIALNETS {len(held)} ;\n")
            out.writelines(held)
            out.write("END SPECIALNETS\n")
        else:
            out.writelines(lines[:design.special_at])
            out.write(f"SPECIALNETS {len(design.special_spans) + len(held)} ;\n")
            out.writelines(lines[design.special_at + 1:design.special_end])
            out.writelines(held)
            out.writelines(lines[design.special_end:design.nets_at])
        out.write(f"NETS {len(changed)} ;\n")
        for name in changed:
            out.write(design.net_text(design.net_index[name]))
        out.writelines(lines[design.nets_end:])
    print(f"eco_hold_wires: {len(held)} nets held as special wiring ({shape_count} shapes), "
          f"{len(changed)} changed nets left to route, in {args.out}")


if __name__ == "__main__":
    main()
