#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
FORBIDDEN_LAYERS = {"M8", "M9", "V7", "V8", "Pad"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPEATERS = re.compile(r"(BUF|HB\d|INV|CKINV)")
FLOPS = re.compile(r"(DFF|SDF)")
SPARE = re.compile(r"spare_x\d+_y\d+[b-h]?_")

# Interfaces by edge, as the specification's floorplan puts them
NORTH_PORTS = ["tx_in_*", "frame_strobe", "apb_*", "irq", "core_clk", "core_rst_n", "apb_clk", "apb_rst_n", "scan_*"]
SOUTH_PORTS = ["tx_out_*", "obs_*"]

# Interfaces that each stand in one range of their edge, and the single pins that stand beside a bus.
# The scan ports are spread over the whole north edge between them.
INTERFACES = {
    "control": ["apb_*", "irq"],
    "core clock": ["core_clk", "core_rst_n"],
    "transmit input": ["tx_in_*", "frame_strobe"],
    "transmit output": ["tx_out_*"],
    "observation input": ["obs_*"],
}
SCAN_PORTS = ["scan_*"]

# Interfaces of the specification's pin table, by its first column; the scan pins have no range
TABLE_INTERFACES = {
    "APB": "control",
    "core clock": "core clock",
    "tx_in": "transmit input",
    "tx_out": "transmit output",
    "observation": "observation input",
    "scan": None,
}
BORDER = re.compile(r"=+( +=+)+")
BESIDE = {
    "tx_in_tvalid": "tx_in_tdata",
    "frame_strobe": "tx_in_tdata",
    "tx_out_tvalid": "tx_out_tdata",
    "obs_tvalid": "obs_tdata",
}


def read_settings(path, release):
    """Plain settings, with the release's own entries of release_settings over them."""
    settings = {}
    lines = open(path).read().splitlines()
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    found = False
    inside = False
    for line in lines:
        if re.fullmatch(r"  " + re.escape(release) + r" \{", line):
            inside = found = True
        elif inside and line == "  }":
            inside = False
        elif inside:
            match = re.fullmatch(r"    (\w+) (.+)", line)
            if not match:
                raise ValueError(f"{path}: release {release} setting not read: {line!r}")
            settings[match.group(1)] = match.group(2)
    if not found:
        raise ValueError(f"{path} has no settings of release {release}")
    return settings


def read_cell_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                blocks.add(name)
    return sizes, blocks


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.layers = set()
        section = None
        body = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "TRACKS":
                    self.layers.add(words[-1].rstrip(";"))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and words[1] == section:
                self.parse(section, body)
                section = None
            else:
                body.append(line)

    def parse(self, section, body):
        for words in statements(body):
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                name, master = words[1], words[2]
                entry = {"master": master, "status": None, "halo": None}
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        entry["status"] = word
                        entry["x"] = float(words[index + 2])
                        entry["y"] = float(words[index + 3])
                        entry["orient"] = words[index + 5]
                    elif word == "HALO":
                        entry["halo"] = [float(value) for value in words[index + 1:index + 5]]
                self.components[name] = entry
            elif section == "PINS":
                entry = {"name": words[1], "status": None, "layers": set(), "use": "SIGNAL"}
                for index, word in enumerate(words):
                    if word == "USE":
                        entry["use"] = words[index + 1]
                    elif word == "LAYER":
                        entry["layers"].add(words[index + 1])
                    elif word in ("PLACED", "FIXED"):
                        entry["status"] = word
                        entry["x"] = float(words[index + 2])
                        entry["y"] = float(words[index + 3])
                self.pins[words[1]] = entry
            elif section == "NETS":
                connections = []
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                self.nets[words[1]] = connections
                self.layers.update(word for word in words if word in FORBIDDEN_LAYERS)
            elif section == "SPECIALNETS":
                self.layers.update(word for word in words if re.fullmatch(r"M\d|V\d|Pad", word))
            elif section == "BLOCKAGES":
                self.blockages.append(words)


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def edge_of(pin, die, tolerance):
    x0, y0, x1, y1 = die
    if pin["y"] >= y1 - tolerance:
        return "north"
    if pin["y"] <= y0 + tolerance:
        return "south"
    if pin["x"] <= x0 + tolerance:
        return "west"
    if pin["x"] >= x1 - tolerance:
        return "east"
    return "inside"


def check_floorplan(layout, sizes, blocks, settings, checker):
    cell_area = 0.0
    macro_area = 0.0
    for entry in layout.components.values():
        width, height = sizes[entry["master"]]
        if entry["master"] in blocks:
            macro_area += width * height
        elif not entry["master"].startswith("TAPCELL"):
            cell_area += width * height
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = [value / layout.units for value in layout.die]
    die_width, die_height = x1 - x0, y1 - y0
    core_area = (die_width - 2 * margin) * (die_height - 2 * margin)
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["core_utilization"])
    band = float(settings["core_utilization_band"])
    checker.expect(abs(utilization - target) <= band + 1e-9,
                   f"utilization at the floorplan is {utilization:.4f}, outside {target - band:.3f} to {target + band:.3f}")
    # The outline that chip integration places is the die, so the ratio holds for the die
    ratio = die_width / die_height
    aspect = float(settings["die_aspect"])
    ratio_band = float(settings["die_aspect_band"])
    checker.expect(abs(ratio - aspect) <= ratio_band + 1e-9,
                   f"die is {die_width:.2f} x {die_height:.2f} um, aspect {ratio:.3f}, "
                   f"outside {aspect - ratio_band:.2f} to {aspect + ratio_band:.2f}")
    area_max = float(settings["die_area_max"])
    checker.expect(die_width * die_height <= area_max,
                   f"die area is {die_width * die_height:.1f} um2, above {area_max:.0f}")
    row = float(settings["row_height"])
    core_rows = (die_height - 2 * margin) / row
    checker.expect(abs(core_rows - round(core_rows)) < 1e-6 and round(core_rows) == int(settings["core_rows"]),
                   f"core is {core_rows:.3f} rows high, {settings['core_rows']} expected")
    return utilization, core_area


def check_spares(layout, sizes, settings, utilization, core_area, checker):
    """Spare cells must fit in what the utilization band leaves above the floorplan's cells."""
    area = 0.0
    for name, entry in layout.components.items():
        if SPARE.match(name):
            width, height = sizes[entry["master"]]
            area += width * height
    ceiling = float(settings["core_utilization"]) + float(settings["core_utilization_band"])
    with_spares = utilization + area / core_area
    checker.expect(with_spares <= ceiling + 1e-9,
                   f"spare cells take {area:.1f} um2, which brings the floorplan's utilization to "
                   f"{with_spares:.4f}, above {ceiling:.3f}")
    return area


def check_placed(layout, sizes, blocks, settings, checker):
    units = layout.units
    x0, y0, x1, y1 = layout.die
    margin = float(settings["core_margin"]) * units

    # Macros: orientation, inside the core, halo
    macros = {name: entry for name, entry in layout.components.items() if entry["master"] in blocks}
    checker.expect(len(macros) == 17, f"{len(macros)} macros placed, 17 expected")
    halo = float(settings["macro_halo"]) * units
    for name, entry in macros.items():
        checker.expect(entry["status"] in ("FIXED", "PLACED"), f"macro {name} is not placed")
        if entry["status"] is None:
            continue
        checker.expect(entry["orient"] in MACRO_ORIENTATIONS,
                       f"macro {name} is oriented {entry['orient']}, only R0 (N) and MY (FN) are allowed")
        width, height = sizes[entry["master"]]
        inside = (entry["x"] >= x0 + margin and entry["y"] >= y0 + margin
                  and entry["x"] + width * units <= x1 - margin and entry["y"] + height * units <= y1 - margin)
        checker.expect(inside, f"macro {name} lies outside the core")
        checker.expect(entry["halo"] is not None and min(entry["halo"]) >= halo,
                       f"macro {name} has no halo of {settings['macro_halo']} um")

    # Pins on their edges, none on the short edges
    tolerance = 0.5 * units
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not checker.expect(pin["status"] is not None, f"pin {name} is not placed"):
            continue
        edge = edge_of(pin, layout.die, tolerance)
        checker.expect(edge in ("north", "south"), f"pin {name} lies on the {edge} edge")
        base = name.split("[")[0]
        if any(fnmatch.fnmatch(base, pattern) for pattern in NORTH_PORTS):
            checker.expect(edge == "north", f"pin {name} lies on the {edge} edge, its interface is north")
        elif any(fnmatch.fnmatch(base, pattern) for pattern in SOUTH_PORTS):
            checker.expect(edge == "south", f"pin {name} lies on the {edge} edge, its interface is south")
        else:
            checker.expect(False, f"pin {name} belongs to no interface of the floorplan")

    # Routing layers
    top = settings["max_routing_layer"]
    checker.expect(top == "M7", f"the flow routes up to {top}, the stack ends at M7")
    forbidden = layout.layers & FORBIDDEN_LAYERS
    checker.expect(not forbidden, f"layers above the stack are used: {sorted(forbidden)}")
    for name, pin in layout.pins.items():
        checker.expect(not (pin["layers"] & FORBIDDEN_LAYERS), f"pin {name} is on {sorted(pin['layers'])}")


def check_pin_order(layout, checker):
    tolerance = 0.5 * layout.units
    by_edge = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["status"] is None:
            continue
        by_edge.setdefault(edge_of(pin, layout.die, tolerance), []).append((pin["x"], name))

    def base_of(name):
        return name.split("[")[0]

    def matches(name, patterns):
        return any(fnmatch.fnmatch(base_of(name), pattern) for pattern in patterns)

    for edge, pins in sorted(by_edge.items()):
        pins.sort()
        names = [name for _, name in pins]

        # Every bus from bit 0 at the west end, scan buses included
        buses = {}
        for name in names:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), name))
        for bus, bits in sorted(buses.items()):
            for (index, name), (next_index, next_name) in zip(bits, bits[1:]):
                if next_index < index:
                    checker.expect(False, f"bus {bus} is out of index order on the {edge} edge, "
                                          f"{name} stands west of {next_name}")
                    break

        # The scan ports stand between the other pins, so ranges are taken without them
        order = [name for name in names if not matches(name, SCAN_PORTS)]
        position = {name: index for index, name in enumerate(order)}
        for bus, bits in sorted(buses.items()):
            if matches(bits[0][1], SCAN_PORTS):
                continue
            places = sorted(position[name] for _, name in bits)
            for place in range(places[0], places[-1] + 1):
                if base_of(order[place]) != bus:
                    checker.expect(False, f"pin {order[place]} stands between the bits of {bus} on the {edge} edge")
                    break
        for interface, patterns in INTERFACES.items():
            places = [position[name] for name in order if matches(name, patterns)]
            if not places:
                continue
            for place in range(min(places), max(places) + 1):
                if not matches(order[place], patterns):
                    checker.expect(False, f"pin {order[place]} stands inside the {interface} interface's range "
                                          f"on the {edge} edge")
                    break

        # A single pin is beside its bus when no other pin stands between them and the gap is at most
        # twice the widest gap between the bus's own bits
        x_of = {name: x / layout.units for x, name in pins}
        for single, bus in BESIDE.items():
            if single not in position:
                continue
            bits = [name for name in order if base_of(name) == bus and name != bus]
            if not bits:
                checker.expect(False, f"pin {single} is on the {edge} edge, its bus {bus} is not")
                continue
            places = [position[name] for name in bits]
            between = min(abs(position[single] - min(places)), abs(position[single] - max(places))) - 1
            if not checker.expect(between == 0, f"pin {single} is not beside {bus}, "
                                                f"{between} other pins stand between them"):
                continue
            spans = sorted(x_of[name] for name in bits)
            widest = max((east - west for west, east in zip(spans, spans[1:])), default=0.0)
            gap = min(abs(x_of[single] - spans[0]), abs(x_of[single] - spans[-1]))
            checker.expect(gap <= 2 * widest + 1e-6, f"pin {single} stands {gap:.2f} um from {bus}, more than twice "
                                                     f"the widest gap between its bits ({widest:.2f} um)")


def read_pin_table(path, section):
    """Edge and x range of each interface from the first pin table of the specification's section,
    whose values are rounded to their last digit."""
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    if section not in lines:
        raise ValueError(f"{path} has no section titled '{section}'")
    first = lines.index(section)
    for index, line in enumerate(lines[:-2]):
        if index < first:
            continue
        header = lines[index + 1].split()
        if not BORDER.fullmatch(line) or header[:2] != ["interface", "edge"] or "x range" not in lines[index + 1]:
            continue
        starts = [match.start() for match in re.finditer(r"=+", line)]
        ranges = {}
        for number, row in enumerate(lines[index + 3:], index + 4):
            if BORDER.fullmatch(row):
                return ranges
            cells = [row[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
            if not cells[0]:
                continue
            if cells[2] == "whole edge":
                ranges[cells[0]] = (cells[1], None)
                continue
            match = re.fullmatch(r"(\d+(?:\.(\d+))?) to (\d+(?:\.(\d+))?)", cells[2])
            if not match:
                raise ValueError(f"{path} line {number}: x range '{cells[2]}' is not read")
            decimals = max(len(match.group(2) or ""), len(match.group(4) or ""))
            low, high = float(match.group(1)), float(match.group(3))
            ranges[cells[0]] = (cells[1], (low, high, 0.5 * 10 ** -decimals, cells[2]))
        raise ValueError(f"the pin table of {path} has no closing border")
    raise ValueError(f"{path} holds no pin table (columns interface, edge, x range)")


def check_pin_ranges(layout, ranges, checker):
    tolerance = 0.5 * layout.units
    known = set(TABLE_INTERFACES.values()) - {None}
    for table_name, (table_edge, extent) in ranges.items():
        if table_name not in TABLE_INTERFACES:
            checker.expect(False, f"the specification's pin table names an interface {table_name} that the check "
                                  f"does not know")
            continue
        interface = TABLE_INTERFACES[table_name]
        if interface is None:
            continue
        known.discard(interface)
        for name, pin in sorted(layout.pins.items()):
            base = name.split("[")[0]
            if pin["use"] in ("POWER", "GROUND") or pin["status"] is None:
                continue
            if not any(fnmatch.fnmatch(base, pattern) for pattern in INTERFACES[interface]):
                continue
            edge = edge_of(pin, layout.die, tolerance)
            checker.expect(edge == table_edge, f"pin {name} lies on the {edge} edge, the specification's pin table "
                                               f"puts {table_name} on the {table_edge} edge")
            low, high, rounding, text = extent
            x = (pin["x"] - layout.die[0]) / layout.units
            checker.expect(low - rounding <= x <= high + rounding,
                           f"pin {name} stands at x = {x:.3f} um, outside the {table_name} range of the "
                           f"specification's pin table ({text} um)")
    for interface in sorted(known):
        checker.expect(False, f"the specification's pin table gives no range for the {interface} interface")


def check_chains(layout, settings, checker, allowed):
    loads = {}
    drivers = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (component, pin)
            loads.setdefault(net, []).append((component, pin))
    pin_nets = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                pin_nets.setdefault(pin, []).append(net)
    net_of = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    def clock_port(net):
        for _ in range(16):
            for component, pin in layout.nets.get(net, []):
                if component == "PIN":
                    return pin
            if net not in drivers:
                return None
            component, pin = drivers[net]
            source = net_of.get((component, "CLK")) or net_of.get((component, "A"))
            if source is None:
                return None
            net = source
        return None

    def next_in_chain(net):
        # Repair may put a tree of buffers and inverters between a flop and its successor
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in layout.nets.get(net, []):
                if component == "PIN" and pin.startswith("scan_out["):
                    return ("PIN", pin)
            for component, pin in loads.get(net, []):
                if pin == "SI":
                    return (component, pin)
            for component, pin in loads.get(net, []):
                if pin == "A" and REPEATERS.match(layout.components[component]["master"]):
                    pending.append(net_of.get((component, "Y")))
        return None

    chain_limit = int(settings["scan_chain_count"])
    length_limit = int(settings["scan_chain_length"])
    scan_inputs = sorted((name for name in layout.pins if name.startswith("scan_in[")),
                         key=lambda name: int(name[8:-1]))
    flops = {name for name, entry in layout.components.items() if FLOPS.match(entry["master"])}
    chained = set()
    lengths = []
    for port in scan_inputs:
        nets = pin_nets.get(port, [])
        step = next_in_chain(nets[0]) if nets else None
        if step is None:
            continue
        chain = []
        while step is not None and step[0] != "PIN":
            flop = step[0]
            if flop in chained or len(chain) > length_limit * 4:
                checker.expect(False, f"chain from {port} loops at {flop}")
                break
            chained.add(flop)
            chain.append(flop)
            output = net_of.get((flop, "QN"))
            step = next_in_chain(output) if output else None
        lengths.append(len(chain))
        if not checker.expect(step is not None, f"chain from {port} does not reach a scan output"):
            continue
        checker.expect(len(chain) <= length_limit, f"chain from {port} has {len(chain)} flops, at most {length_limit}")
        domains = {clock_port(net_of.get((flop, "CLK"))) for flop in chain}
        checker.expect(len(domains) == 1 and None not in domains,
                       f"chain from {port} mixes clock domains {sorted(str(domain) for domain in domains)}")
        checker.expect(not re.search(r"(^|[./])stage1($|[$\\\[])", chain[-1]),
                       f"chain from {port} ends on a synchronizer's first stage, {chain[-1]}")
        checker.expect(not SPARE.match(chain[-1]), f"chain from {port} ends on a spare flop, {chain[-1]}")
    checker.expect(len(lengths) <= chain_limit, f"{len(lengths)} chains, at most {chain_limit}")
    unchained = flops - chained
    for pattern in allowed:
        excused = {flop for flop in unchained if fnmatch.fnmatchcase(flop, pattern)}
        print(f"check_floorplan: {len(excused)} flop{'s' if len(excused) != 1 else ''} matching {pattern} may stay off the chains")
        unchained -= excused
    checker.expect(not unchained, f"{len(unchained)} of {len(flops)} flops on no chain, such as {sorted(unchained)[:3]}")
    spares = sum(1 for flop in chained if SPARE.match(flop))
    return lengths, len(chained), spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--release", default="1.0", help="release whose layout settings apply")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--chains", action="store_true", help="the placed DEF has stitched chains")
    parser.add_argument("--pin-order", action="store_true",
                        help="every bus in index order from bit 0 at the west end, single pins beside their bus")
    parser.add_argument("--pin-section", default="Second layout (release 2.0)",
                        help="title of the section whose pin table holds the release's ranges")
    parser.add_argument("--pin-table", default="doc/specification.rst",
                        help="document whose pin table gives each interface's edge and x range, with --pin-order")
    parser.add_argument("--unchained", action="append", default=[],
                        help="pattern of a flop that a frozen release leaves off the chains")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, arguments.release)
    sizes, blocks = read_cell_sizes(arguments.lef)
    checker = Checker()
    utilization, core_area = check_floorplan(Def(arguments.floorplan), sizes, blocks, settings, checker)
    placed = Def(arguments.placed)
    check_placed(placed, sizes, blocks, settings, checker)
    if arguments.pin_order:
        check_pin_order(placed, checker)
        try:
            check_pin_ranges(placed, read_pin_table(arguments.pin_table, arguments.pin_section), checker)
        except ValueError as error:
            checker.expect(False, f"pin ranges not checked: {error}")
    spare_area = check_spares(placed, sizes, settings, utilization, core_area, checker)
    lengths, chained, spare_flops = check_chains(placed, settings, checker, arguments.unchained) if arguments.chains else ([], 0, 0)

    for failure in checker.failures[:50]:
        print(f"check_floorplan: FAIL {failure}")
    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} failures")
        return 1
    signal_pins = sum(1 for pin in placed.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"check_floorplan: pass (utilization {utilization:.3f}, {utilization + spare_area / core_area:.3f} with "
          f"{spare_area:.1f} um2 of spares, {signal_pins} pins, {len(lengths)} chains)")
    if lengths:
        print(f"check_floorplan: {chained} flops on chains of {min(lengths)} to {max(lengths)}, "
              f"{spare_flops} of them spares; lengths {' '.join(str(length) for length in lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
