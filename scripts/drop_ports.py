#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires: drop_ports.py TOP NAME.. < in.v > out.v"""
import re
import sys

top = sys.argv[1]
names = set(sys.argv[2:])
text = sys.stdin.read()

start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, flags=re.M)
if not start:
    sys.exit(f"drop_ports: no module {top}")
end = text.index(");", start.end())
body_end = text.index("endmodule", end)

# Port list, with escaped names kept as written
ports = text[start.end():end].split(",")
kept = [port for port in ports if re.sub(r"\[.*", "", port.strip().lstrip("\\")) not in names]
module = text[end:body_end]

# Declarations
for name in names:
    module, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;",
                            r"\1wire\2" + name + ";", module, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no single output declaration of {name}")

sys.stdout.write(text[:start.end()] + ",".join(kept) + module + text[body_end:])
