#!/usr/bin/env python3
"""Shifts a known pattern through every scan chain of a gate-level netlist and checks each bit out."""

# The simulated netlist keeps only the flops and the cones of their scan, enable and clock pins and of
# the clock gates. Every D pin is left open, so a flop that captures D during the shift reads X and fails.

import argparse
import fnmatch
import random
import re
import subprocess
import sys
from pathlib import Path

SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


CLOCK_GATE = re.compile(r"ICG\w+_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"(DFF|SDF)\w+_ASAP7_75t_(L|R|SL)$")
SPARE = re.compile(r"spare_x\d+_y\d+[b-h]?_")
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_L"

def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement:
            yield statement


def read_cell_pins(paths):
    """Output pins of every cell and macro model, from its port declarations."""
    outputs = {}
    for path in paths:
        module = None
        for statement in statements(Path(path).read_text()):
            words = statement.split()
            if words[0] == "module":
                module = re.match(r"module\s+(\w+)", statement).group(1)
                outputs[module] = set()
                for name in re.findall(r"output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", statement):
                    outputs[module].add(name)
            elif module and words[0] == "output":
                declared = re.sub(r"^output\s+(wire\s+|reg\s+)?(\[[^\]]*\]\s*)?", "", statement)
                for name in declared.split(","):
                    outputs[module].add(name.strip())
    return outputs


class Netlist:
    def __init__(self, path, top, outputs):
        self.ports = {}
        self.alias = {}
        self.drivers = {}
        self.instances = {}
        self.outputs = outputs
        self.declarations = []
        self.gate_sizes = set()
        self.text = {}
        module = None
        for statement in statements(Path(path).read_text()):
            words = statement.split()
            if words[0] == "module":
                module = words[1].split("(")[0]
                continue
            if module != top:
                continue
            if words[0] in ("input", "output", "wire", "assign"):
                self.declarations.append(statement)
            if words[0] in ("input", "output"):
                self.read_port(words[0], statement)
            elif words[0] == "assign":
                target, source = [side.strip() for side in statement[len("assign"):].split("=", 1)]
                self.alias[target] = source
            elif words[0] not in ("wire", "reg", "supply0", "supply1"):
                self.read_instance(statement, outputs)
        if module is None:
            sys.exit(f"scan_shift_sim: no module {top} in {path}")

    def read_port(self, direction, statement):
        declared = re.sub(r"^(input|output)\s+(wire\s+)?", "", statement)
        width = re.match(r"\[(\d+):(\d+)\]\s*", declared)
        names = [name.strip() for name in declared[width.end() if width else 0:].split(",")]
        for name in names:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_instance(self, statement, outputs):
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"scan_shift_sim: cannot read statement '{statement[:80]}'")
        cell, name, body = match.groups()
        # Tap, fill and decap cells have no model and no signal pins
        if cell not in outputs and not PIN.search(body):
            return
        # Repair resizes the clock gates, and every size of the kit's gate behaves as the one
        # modelled, so a larger size gets a wrapper around that model.
        if cell not in outputs and CLOCK_GATE.match(cell) and CLOCK_GATE_MODEL in outputs:
            outputs[cell] = outputs[CLOCK_GATE_MODEL]
            self.gate_sizes.add(cell)
        if cell not in outputs:
            sys.exit(f"scan_shift_sim: no model of cell {cell} ({name})")
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        self.instances[name] = (cell, pins)
        self.text[name] = statement
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                self.drivers[net] = (name, pin)

    def source(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def step_back(self, net):
        """Driver of a net as (instance, cell, pins, output pin), or None for a port or constant."""
        net = self.source(net)
        if net not in self.drivers:
            return net, None
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        return net, (name, cell, pins, pin)


def scan_cone(netlist):
    """Instances that the shift depends on: every flop, and the logic in front of its SE, SI and CLK pins."""
    kept = set()
    pending = []
    for name, (cell, pins) in netlist.instances.items():
        if "SI" in pins and "SE" in pins:
            kept.add(name)
            pending += [pins["SE"], pins["SI"], pins["CLK"]]
    pending += [port for port in netlist.ports if SCAN_OUT.match(port)]
    while pending:
        net, driver = netlist.step_back(pending.pop())
        if driver is None or driver[0] in kept:
            continue
        name, cell, pins, pin = driver
        kept.add(name)
        if "CLK" in pins and not cell.startswith("ICG"):
            pending.append(pins["CLK"])
        else:
            pending += [net for pin, net in pins.items() if net and pin not in netlist.outputs[cell]]
    return kept


def write_cone(path, netlist, top, kept):
    lines = [f"module {top} ({', '.join(sorted({port.split('[')[0] for port in netlist.ports}))});"]
    # The space before each semicolon ends an escaped name
    lines += [f"  {statement} ;" for statement in netlist.declarations]
    for name in sorted(kept):
        statement = netlist.text[name]
        if "SI" in netlist.instances[name][1]:
            statement = re.sub(r"\.D\s*\(\s*(\\\S+|[^()\s]+)?\s*\)", ".D()", statement)
        lines.append(f"  {statement} ;")
    lines.append("endmodule")
    for cell in sorted(netlist.gate_sizes):
        lines.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);")
        lines.append(f"  {CLOCK_GATE_MODEL} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def repeater_inverts(cell):
    if cell.startswith(("INV", "CKINV")):
        return True
    if cell.startswith(("BUF", "HB")):
        return False
    return None


def clock_port(netlist, net):
    """Input port that clocks a flop, through buffers, inverters and clock gates."""
    for _ in range(200):
        net, driver = netlist.step_back(net)
        if driver is None:
            return net if netlist.ports.get(net) == "input" else None
        name, cell, pins, pin = driver
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif repeater_inverts(cell) is not None:
            net = pins["A"]
        else:
            return None
    return None


def trace_chain(netlist, output_port):
    """Flops of the chain that ends on an output port, scan input first, and its inversions."""
    flops = []
    inversions = 0
    net = output_port
    for _ in range(100000):
        net, driver = netlist.step_back(net)
        if driver is None:
            if SCAN_IN.match(net):
                flops.reverse()
                return net, flops, inversions
            sys.exit(f"scan_shift_sim: {output_port} traces back to {net}, not a scan input")
        name, cell, pins, pin = driver
        if "SI" in pins and "SE" in pins:
            flops.append(name)
            inversions += pin == "QN"
            net = pins["SI"]
        elif repeater_inverts(cell) is not None:
            inversions += repeater_inverts(cell)
            net = pins["A"]
        else:
            sys.exit(f"scan_shift_sim: {output_port} meets {cell} {name} on its scan path")
    sys.exit(f"scan_shift_sim: {output_port} does not reach a scan input")


def write_bench(path, netlist, top, clocks, period_ns, cycles):
    """Bench that ties every functional input low, holds scan_en high and pulses every clock."""
    buses = {}
    for port, direction in netlist.ports.items():
        base = port.split("[")[0]
        buses.setdefault(base, [direction, 0])
        if "[" in port:
            buses[base][1] = max(buses[base][1], int(port.split("[")[1][:-1]) + 1)
    connections = []
    for base, (direction, width) in sorted(buses.items()):
        if base in clocks:
            connections.append(f".{base}(shift_clk)")
        elif base == "scan_en":
            connections.append(".scan_en(scan_en)")
        elif base in ("scan_in", "scan_out"):
            connections.append(f".{base}({base})")
        elif base.endswith("_rst_n"):
            connections.append(f".{base}(1'b1)")
        elif direction == "input":
            connections.append(f".{base}({max(width, 1)}'b0)")
        else:
            connections.append(f".{base}()")
    half = period_ns / 2
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic shift_clk = 1'b0;",
        "  logic scan_en = 1'b0;",
        "  logic [31:0] scan_in = '0;",
        "  wire  [31:0] scan_out;",
        "  logic [31:0] stimulus [0:CYCLES-1];",
        "  logic [31:0] expected [0:CYCLES-1];",
        "  logic [31:0] checked [0:CYCLES-1];",
        "  int mismatches [0:31];",
        "  int compared [0:31];",
        "  int total;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        f"  always #{half:g} shift_clk = ~shift_clk;",
        "",
        "  initial begin",
        '    $readmemh("stimulus.hex", stimulus);',
        '    $readmemh("expected.hex", expected);',
        '    $readmemh("checked.hex", checked);',
        "    for (int bit_index = 0; bit_index < 32; bit_index++) begin",
        "      mismatches[bit_index] = 0;",
        "      compared[bit_index] = 0;",
        "    end",
        "",
        "    // Raise scan_en while the clocks are low, so every clock gate latches it before the first edge",
        "    #1 scan_en = 1'b1;",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        "      @(posedge shift_clk);",
        f"      #{half / 2:g};",
        "      for (int bit_index = 0; bit_index < 32; bit_index++) begin",
        "        if (checked[cycle][bit_index]) begin",
        "          compared[bit_index]++;",
        "          if (scan_out[bit_index] !== expected[cycle][bit_index]) begin",
        "            if (mismatches[bit_index] < 3)",
        '              $display("MISMATCH scan_out[%0d] cycle %0d got %b expected %b", bit_index, cycle,',
        "                       scan_out[bit_index], expected[cycle][bit_index]);",
        "            mismatches[bit_index]++;",
        "          end",
        "        end",
        "      end",
        "      @(negedge shift_clk);",
        "    end",
        "",
        "    total = 0;",
        "    for (int bit_index = 0; bit_index < 32; bit_index++) begin",
        '      $display("PORT scan_out[%0d] %0d %0d", bit_index, compared[bit_index], mismatches[bit_index]);',
        "      total += mismatches[bit_index];",
        "    end",
        "    if (total == 0)",
        '      $display("SCAN SHIFT PASS");',
        "    else",
        '      $display("SCAN SHIFT FAIL %0d mismatches", total);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_vectors(folder, chains, cycles, seed):
    """Random bits on every scan input. A bit taken at edge k leaves the chain after edge k + length - 1."""
    generator = random.Random(seed)
    stimulus = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(32)]
    expected = [[0] * cycles for _ in range(32)]
    checked = [[0] * cycles for _ in range(32)]
    for chain in chains:
        source, target, length, parity = chain["in"], chain["out"], len(chain["flops"]), chain["inversions"] % 2
        for cycle in range(length - 1, cycles):
            expected[target][cycle] = stimulus[source][cycle - length + 1] ^ parity
            checked[target][cycle] = 1
    for name, table in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        words = [sum(table[bit][cycle] << bit for bit in range(32)) for cycle in range(cycles)]
        (folder / f"{name}.hex").write_text("".join(f"{word:08x}\n" for word in words))


def run_bench(folder, simulator, sources):
    """Runs the simulator command in the bench folder, with {files} and {top} filled in."""
    files = folder / "files.f"
    files.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = simulator.replace("{files}", str(files.resolve())).replace("{top}", "scan_shift_tb")
    log = folder / "sim.log"
    with open(log, "w") as run_log:
        status = subprocess.run(command, shell=True, cwd=folder, stdout=run_log, stderr=subprocess.STDOUT).returncode
    return status, log.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist with stitched chains")
    parser.add_argument("--top", default="dolerite_dpd")
    parser.add_argument("--cells", action="append", required=True, help="cell and macro models")
    parser.add_argument("--clocks", default="core_clk,obs_clk,apb_clk")
    parser.add_argument("--chains", type=int, default=32, help="scan inputs and outputs that must each carry a chain")
    parser.add_argument("--margin", type=int, default=16, help="cycles shifted beyond twice the longest chain")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unchained", action="append", default=[],
                        help="pattern of a flop that a frozen release leaves off the chains")
    parser.add_argument("--simulator", required=True,
                        help="shell command that builds and runs the bench, with {files} for its file list and {top} for its top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    outputs = read_cell_pins(arguments.cells)
    netlist = Netlist(arguments.netlist, arguments.top, outputs)
    clocks = arguments.clocks.split(",")

    # Chains, from each scan output back to its scan input
    chains = []
    for port in sorted((port for port in netlist.ports if SCAN_OUT.match(port)), key=lambda p: int(SCAN_OUT.match(p)[1])):
        source, flops, inversions = trace_chain(netlist, port)
        domains = sorted({clock_port(netlist, netlist.instances[flop][1]["CLK"]) or "none" for flop in flops})
        chains.append({"in": int(SCAN_IN.match(source)[1]), "out": int(SCAN_OUT.match(port)[1]),
                       "flops": flops, "inversions": inversions, "domains": domains})
    problems = []
    if len(chains) != arguments.chains or len({chain["in"] for chain in chains}) != len(chains):
        problems.append(f"{len(chains)} scan outputs reach {len({chain['in'] for chain in chains})} scan inputs, "
                        f"expected {arguments.chains} of each")
    if any(not chain["flops"] for chain in chains):
        problems.append("a scan output is wired straight to a scan input")

    # Every flop of the netlist, spare flops included, must shift on a chain
    flops = {name for name, (cell, pins) in netlist.instances.items() if FLOP.match(cell)}
    chained = {flop for chain in chains for flop in chain["flops"]}
    unchained = sorted(flops - chained)
    for pattern in arguments.unchained:
        excused = [flop for flop in unchained if fnmatch.fnmatchcase(flop.lstrip("\\"), pattern)]
        print(f"scan_shift_sim: {len(excused)} flop{'s' if len(excused) != 1 else ''} matching {pattern} may stay off the chains")
        unchained = [flop for flop in unchained if flop not in excused]
    if unchained:
        problems.append(f"{len(unchained)} of {len(flops)} flops on no chain, such as {', '.join(unchained[:3])}")

    # Scan cone, patterns and bench
    kept = scan_cone(netlist)
    cone = folder / "scan_cone.v"
    write_cone(cone, netlist, arguments.top, kept)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + arguments.margin
    write_vectors(folder, chains, cycles, arguments.seed)
    bench = folder / "scan_shift_tb.sv"
    write_bench(bench, netlist, arguments.top, clocks, arguments.period_ns, cycles)
    status, log = run_bench(folder, arguments.simulator, [*arguments.cells, cone, bench])

    # Results by chain
    results = {int(m[1]): (int(m[2]), int(m[3])) for m in re.finditer(r"PORT scan_out\[(\d+)\] (\d+) (\d+)", log)}
    print(f"scan_shift_sim: chain order and lengths read from {arguments.netlist}, {len(kept)} of "
          f"{len(netlist.instances)} instances in the scan cone, {cycles} shift cycles at {arguments.period_ns:g} ns")
    print(f"{'scan_in':>8} {'scan_out':>9} {'clock':<16} {'flops':>6} {'inversions':>11} {'bits':>6} {'wrong':>6}")
    for chain in sorted(chains, key=lambda chain: chain["in"]):
        compared, wrong = results.get(chain["out"], (0, -1))
        print(f"{chain['in']:>8} {chain['out']:>9} {','.join(chain['domains']):<16} {len(chain['flops']):>6} "
              f"{chain['inversions']:>11} {compared:>6} {wrong:>6}")
        if wrong != 0 or compared == 0:
            problems.append(f"scan_out[{chain['out']}]: {wrong} of {compared} bits wrong")
    covered = {domain for chain in chains for domain in chain["domains"]}
    missing = [clock for clock in clocks if clock not in covered]
    if missing:
        problems.append(f"no chain on {', '.join(missing)}")
    for line in log.splitlines():
        if line.startswith("MISMATCH"):
            print(line)
    if status != 0:
        problems.append(f"the simulator exited with {status}, see {folder / 'sim.log'}")
    elif "SCAN SHIFT PASS" not in log and not problems:
        problems.append(f"the simulation did not finish, see {folder / 'sim.log'}")

    for problem in problems:
        print(f"scan_shift_sim: FAIL {problem}")
    if problems:
        return 1
    lengths = [len(chain["flops"]) for chain in chains]
    spares = sum(1 for flop in chained if SPARE.match(flop))
    print(f"scan_shift_sim: pass, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(chained)} of the netlist's {len(flops)} flops, {spares} of them spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
