#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires: drop_ports.py NAME.. < in.v > out.v"""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# Port list of the module header
def header(match):
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if re.sub(r"\[.*", "", port) not in names]
    return match.group(1) + ", ".join(kept) + match.group(3)

text = re.sub(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", header, text, count=1, flags=re.S)

# Declarations
for name in names:
    text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"\1wire\2" + name + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {name}")
sys.stdout.write(text)
