#!/usr/bin/env python3
"""Holds a Liberty view of the block to the RTL's ports and their clock-related arcs."""

import argparse
import gzip
import re
import sys

import rtl_ports

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token[1:-1] if token.startswith('"') else token, match.start()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise LibertyError(f"cannot read line {line}")


def parse(text):
    stream = list(tokens(text))
    index = 0

    def where():
        at = stream[min(index, len(stream) - 1)][1]
        return f"line {text.count(chr(10), 0, at) + 1}"

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("the file ends inside a group")
        token = stream[index][0]
        if expected is not None and token != expected:
            raise LibertyError(f"{where()}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def body(group):
        while True:
            if index >= len(stream):
                raise LibertyError(f"group {group.kind} ({group.name()}) has no closing brace")
            if stream[index][0] == "}":
                take()
                return
            name = take()
            token = take()
            if token == ":":
                value = take()
                while stream[index][0] != ";":
                    value += " " + take()
                take(";")
                group.attributes[name] = value
            elif token == "(":
                arguments = []
                while stream[index][0] != ")":
                    argument = take()
                    if argument != ",":
                        arguments.append(argument)
                take(")")
                if index < len(stream) and stream[index][0] == "{":
                    take()
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index][0] == ";":
                        take()
                    group.attributes.setdefault(name, arguments)
            else:
                raise LibertyError(f"{where()}: cannot read the statement '{name} {token}'")

    if not stream or stream[0][0] != "library":
        raise LibertyError("no library group")
    take("library")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    body(library)
    if index != len(stream):
        raise LibertyError(f"{where()}: text after the library group")
    return library


def cell_pins(cell):
    """{bit name: pin group}, with the bits of every bus group named name[index]."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            name = pin.name()
            if not re.fullmatch(re.escape(bus.name()) + r"\[\d+\]", name):
                name = f"{bus.name()}[{name}]"
            pins[name] = pin
            for key, value in bus.attributes.items():
                pin.attributes.setdefault(key, value)
            pin.groups.extend(bus.children("timing"))
    return pins


def read_exceptions(path):
    """[(pattern, waived arcs, reason)], where 'arcs' waives every clock-related arc and 'hold' the hold arc."""
    exceptions = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        parts = line.split(None, 2)
        if len(parts) < 3 or parts[1] not in ("arcs", "hold"):
            raise LibertyError(f"{path} line {number}: expected a pattern, 'arcs' or 'hold', and the reason")
        exceptions.append(tuple(parts))
    return exceptions


def matches(name, pattern):
    """Glob with '*' alone, so that bus brackets match themselves."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def compact(names):
    """scan_in[0] ... scan_in[31] -> scan_in[0:31]; ports outside a whole run are listed."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses[name] = None
    parts = []
    for bus, bits in sorted(buses.items()):
        if bits is None:
            parts.append(bus)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)) and len(bits) > 1:
            parts.append(f"{bus}[{max(bits)}:{min(bits)}]")
        else:
            parts.extend(f"{bus}[{bit}]" for bit in sorted(bits))
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="Liberty view of the block")
    parser.add_argument("--rtl", required=True, help="RTL file of the top module")
    parser.add_argument("--top", required=True, help="top module, which is also the Liberty cell")
    parser.add_argument("--exceptions", required=True,
                        help="ports excepted from the arc checks: a glob pattern, 'arcs' or 'hold', and the reason a line")
    arguments = parser.parse_args()

    try:
        opener = gzip.open if arguments.liberty.endswith(".gz") else open
        with opener(arguments.liberty, "rt") as stream:
            library = parse(stream.read())
        ports = rtl_ports.ports(arguments.rtl, arguments.top)
        exceptions = read_exceptions(arguments.exceptions)
    except (OSError, LibertyError, rtl_ports.PortError) as error:
        print(f"check_liberty_view: FAIL cannot check {arguments.liberty}: {error}")
        return 1

    cells = [cell for cell in library.children("cell") if cell.name() == arguments.top]
    if len(cells) != 1:
        print(f"check_liberty_view: FAIL {arguments.liberty} has {len(cells)} cells named {arguments.top}")
        return 1
    pins = cell_pins(cells[0])
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}

    failures = []
    excepted = {}
    for pattern, _, _ in exceptions:
        if not any(matches(name, pattern) for name in ports):
            failures.append(f"exception {pattern} matches no port")
    for name in pins:
        if name not in ports:
            failures.append(f"pin {name} is no port of {arguments.top}")
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"port {name} has no pin")
            continue
        if pin.attributes.get("direction") != direction:
            failures.append(f"pin {name} is an {pin.attributes.get('direction')}, the RTL has an {direction}")
        if name in clocks:
            continue
        waived, reason = next(((waived, reason) for pattern, waived, reason in exceptions
                               if matches(name, pattern)), (None, None))
        if reason is not None:
            excepted.setdefault((waived, reason), []).append(name)
            if waived == "arcs":
                continue

        arcs = {}
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            for clock in related.split():
                if clock in clocks:
                    arcs.setdefault(kind, set()).add(clock)
        if not arcs:
            failures.append(f"{direction} {name} has no arc related to a clock")
        elif direction == "input":
            if not any(kind in SETUP_TYPES for kind in arcs):
                failures.append(f"input {name} has no setup arc")
            if not any(kind in HOLD_TYPES for kind in arcs) and waived != "hold":
                failures.append(f"input {name} has no hold arc")
        elif not any(kind in EDGE_TYPES for kind in arcs):
            failures.append(f"output {name} has no clock-to-output arc")

    for failure in failures:
        print(f"check_liberty_view: FAIL {failure}")
    if failures:
        return 1
    for (waived, reason), names in excepted.items():
        what = "no clock-related arc" if waived == "arcs" else "no hold arc"
        print(f"check_liberty_view: {what} needed on {compact(names)}: {reason}")
    print(f"check_liberty_view: {arguments.liberty} has every one of the {len(ports)} ports, "
          f"clocks {', '.join(sorted(clocks))}, and clock-related arcs with setup and hold on every other input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
