#!/usr/bin/env python3
"""Synthesized netlist of an ECO: the frozen netlist with the changed units taken from the new one.

Synthesis keeps every unit as a module, but a change in one unit still moves the others'
structure, so the whole new netlist would leave the equivalence proof to redo every
multiplier. The changed units' modules are therefore taken from the new synthesis of the
patched RTL, and every other module from the frozen synthesis of the same RTL. The top's
instances of the changed units are rewired to the frozen top's nets, each found through a pin
of an unchanged unit or a port on the same net.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import expand, parse_verilog, port_bits  # noqa: E402

MODULE = re.compile(r"^module (\w+)\(.*?^endmodule\n", re.S | re.M)
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def blocks(text):
    return {match.group(1): match for match in MODULE.finditer(text)}


def connections(module, modules, skip):
    """(instance, port bit) to net bit for every instance of a module, and the nets of the ports."""
    by_pin = {}
    for cell, name, pins in module.instances:
        if cell not in modules or name in skip:
            continue
        for pin, expression in pins.items():
            for bit, net in zip(port_bits(modules[cell], pin), expand(expression, module.widths)):
                by_pin[(name, bit)] = net
    return by_pin


def spelled(net, module):
    if net in ("0", "1"):
        return f"1'b{net}"
    base = re.match(r"^(\w+)\[(\d+)\]$", net)
    if base and base.group(1) in module.widths:
        return net
    if PLAIN.match(net):
        return net
    return f"\\{net} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="netlist of the frozen release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="modules that the patch changes")
    parser.add_argument("--patched", help="patched copy of the sources, whose changed RTL files must all be named")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--frozen-units", help="cell counts by unit of the frozen synthesis")
    parser.add_argument("--new-units", help="cell counts by unit of the new synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every RTL file that the patches change holds one module, which must be the top or a named unit
    if args.patched:
        import json
        for path in json.load(open(args.design))["files"]:
            copy = os.path.join(args.patched, path)
            if open(path).read() != open(copy).read():
                module = os.path.splitext(os.path.basename(path))[0]
                if module != args.top and module not in args.units:
                    sys.exit(f"eco_netlist: the patches change {path}, but {module} is not among the units")

    frozen_text = open(args.frozen).read()
    new_text = open(args.new).read()
    frozen_blocks = blocks(frozen_text)
    new_blocks = blocks(new_text)
    frozen_modules = parse_verilog(args.frozen)
    new_modules = parse_verilog(args.new)
    for unit in args.units:
        if unit not in frozen_modules or unit not in new_modules:
            sys.exit(f"eco_netlist: {unit} is not a module of both netlists")
    if sorted(frozen_modules) != sorted(new_modules):
        sys.exit("eco_netlist: the two netlists have different modules")

    # Nets of the new top mapped to the frozen top's
    frozen_top = frozen_modules[args.top]
    new_top = new_modules[args.top]
    changed = {name for cell, name, pins in new_top.instances if cell in args.units}
    frozen_pins = connections(frozen_top, frozen_modules, changed)
    new_pins = connections(new_top, new_modules, changed)
    mapping = {}
    for key, net in new_pins.items():
        if key in frozen_pins:
            mapping.setdefault(net, set()).add(frozen_pins[key])
    for port in new_top.ports:
        for bit in port_bits(new_top, port):
            mapping.setdefault(bit, set()).add(bit)

    # A port that the frozen instance has keeps its net, and a new port takes the net that an
    # unchanged unit's pin or a top port shows
    frozen_own = connections(frozen_top, frozen_modules, set()) if changed else {}

    def frozen_net(net, key):
        if net in ("0", "1"):
            return net
        if key in frozen_own:
            return frozen_own[key]
        found = mapping.get(net, set())
        if len(found) != 1:
            sys.exit(f"eco_netlist: net {net} of the new top has {len(found)} matches in the frozen top")
        return next(iter(found))

    # Instances of the changed units, rewired
    text = frozen_text
    top_block = frozen_blocks[args.top].group(0)
    for cell, name, pins in new_top.instances:
        if name not in changed:
            continue
        lines = [f"  {cell} {name} ("]
        ports = []
        for pin, expression in pins.items():
            nets = expand(expression, new_top.widths)
            keys = [(name, bit) for bit in port_bits(new_modules[cell], pin)]
            bits = [spelled(frozen_net(net, key), frozen_top) for net, key in zip(nets, keys)]
            value = bits[0] if len(bits) == 1 else "{ " + ", ".join(bits) + " }"
            pin_name = pin if PLAIN.match(pin) else f"\\{pin} "
            ports.append(f"    .{pin_name}({value})")
        lines.append(",\n".join(ports))
        lines.append("  );\n")
        pattern = re.compile(rf"^  {cell} {re.escape(name)} \(\n.*?^  \);\n", re.S | re.M)
        if len(pattern.findall(top_block)) != 1:
            sys.exit(f"eco_netlist: no single instance {name} in the frozen top")
        top_block = pattern.sub(lambda match: "\n".join(lines), top_block)
    text = text.replace(frozen_blocks[args.top].group(0), top_block)

    for unit in args.units:
        text = text.replace(frozen_blocks[unit].group(0), new_blocks[unit].group(0))
    with open(args.out, "w") as handle:
        handle.write(text)

    # Cell counts by unit, with the changed units' lines from the new synthesis
    if args.frozen_units and args.new_units:
        new_lines = {line.split()[1]: line for line in open(args.new_units) if len(line.split()) >= 3}
        rows = []
        total = 0
        for line in open(args.frozen_units):
            fields = line.split()
            if len(fields) >= 3 and fields[1] in args.units:
                line = new_lines[fields[1]]
                fields = line.split()
            if fields and fields[0] == "total":
                line = line.replace(fields[1], str(total).rjust(len(fields[1])), 1)
            elif len(fields) >= 3 and fields[2].isdigit():
                total += int(fields[2])
            rows.append(line)
        with open(os.path.join(os.path.dirname(args.out), "1_synth_units.txt"), "w") as handle:
            handle.writelines(rows)
    print(f"eco_netlist: {', '.join(args.units)} from {args.new}, the rest from {args.frozen}, "
          f"{len(changed)} instance(s) rewired")


if __name__ == "__main__":
    main()
