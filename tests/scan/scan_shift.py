#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Icarus Verilog."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PATTERN_CYCLES = 256
# scan_en settles in ten clk cycles (the top's SDC multicycle, 10 x 941.18 ps).
# The tester leaves one shift period between a change of scan_en and the first
# clk edge, so the bench starts its clocks one shift period after scan_en rises,
# and scan_check.svh fails on any edge that comes sooner after a change.
SCAN_EN_SETTLE_NS = 9.4118
CLOCK_START_NS = 10
THRESHOLDS = ["LVT", "RVT", "SLVT"]

# Scan path through one cell: input pin, output pin, shift stages, inversion
SCAN_FLOP = re.compile(r"^SDFH")
FORWARD_CELLS = [
    (re.compile(r"^(BUF|HB)"), "A", "Y", 0, 0),
    (re.compile(r"^INV"), "A", "Y", 0, 1),
]
SCAN_FLOP_PATH = ("SI", "QN", 1, 1)

# The top gates the partitions' scan ports with scan_en, which shift holds at 1
GATE_CELL = re.compile(r"^AND2x")

# Yosys builds no model of the kit's clock gates from Liberty, so they get this one
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  // Transparent while CLK is low. Blocking, so the gated edge leaves in the same step as CLK.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
"""


class CheckError(Exception):
    pass


class ChainError(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (see {log}):\n" + "\n".join(tail))


# Netlist reading

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    return [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


def parse_netlist(path, modules):
    tokens = tokenize(Path(path).read_text())
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected {value} near {' '.join(tokens[position:position + 8])}")
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        high = int(tokens[position + 1])
        low = int(tokens[position + 3])
        position += 5
        return (high, low)

    def parse_net():
        nonlocal position
        token = tokens[position]
        position += 1
        if tokens[position:position + 1] == ["["]:
            bit = tokens[position + 1]
            position += 3
            return [f"{token}[{bit}]"]
        return [token]

    def parse_expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                nets.extend(parse_expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return nets
        if tokens[position] == ")":
            return []
        return parse_net()

    while position < len(tokens):
        expect("module")
        module = Module(tokens[position].lstrip("\\"))
        position += 1
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = parse_range()
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        module.widths[name] = width
                        if keyword != "wire":
                            module.directions[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                start = position
                position += 1
                target = parse_expression()
                expect("=")
                source = parse_expression()
                expect(";")
                if len(target) != len(source):
                    raise CheckError(f"{path}: assign of unequal widths near {' '.join(tokens[start:start + 8])}")
                for bit_target, bit_source in zip(target, source):
                    module.instances.append(("assign", f"assign_{len(module.instances)}",
                                             {"A": [bit_source], "Y": [bit_target]}))
            else:
                master = keyword
                position += 1
                if tokens[position] == "#":
                    raise CheckError(f"{path}: parameterized instance of {master}")
                name = tokens[position]
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position].lstrip("\\")
                    position += 1
                    expect("(")
                    pins[pin] = parse_expression()
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def expand(module, nets):
    """Whole-bus connections into their bits, most significant first."""
    bits = []
    for net in nets:
        width = module.widths.get(net)
        if width is not None and "[" not in net:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend(f"{net}[{i}]" for i in range(high, low + step, step))
        else:
            bits.append(net)
    return bits


def pin_bits(module, pin, nets, child):
    """(pin name, bit) to net for one instance pin."""
    nets = expand(module, nets)
    width = child.widths.get(pin) if child else None
    if width is None:
        return {pin: nets[0]} if nets else {}
    high, low = width
    step = -1 if high >= low else 1
    return {f"{pin}[{index}]": net for index, net in zip(range(high, low + step, step), nets)}


# Chain tracing

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def enable_nets(self, module):
        """scan_en and every net that buffers it."""
        if "scan_en" not in module.ports:
            return set()
        driven = {}
        for master, _, pins in module.instances:
            if master == "assign" or FORWARD_CELLS[0][0].match(master):
                bits = {}
                for pin, nets in pins.items():
                    bits.update(pin_bits(module, pin, nets, None))
                if "A" in bits and "Y" in bits:
                    driven.setdefault(bits["A"], []).append(bits["Y"])
        enables = set()
        frontier = expand(module, ["scan_en"])
        while frontier:
            net = frontier.pop()
            if net not in enables:
                enables.add(net)
                frontier.extend(driven.get(net, []))
        return enables

    def chains(self, module_name):
        """scan_in bit -> (scan_out bit, length, inversion) for every chain of a module."""
        if module_name in self.cache:
            return self.cache[module_name]
        module = self.modules[module_name]
        enables = self.enable_nets(module)
        # Scan paths through cells, by the net that drives them
        loads = {}
        for master, name, pins in module.instances:
            child = self.modules.get(master)
            paths = []
            if SCAN_FLOP.match(master):
                paths.append(SCAN_FLOP_PATH)
            elif master == "assign":
                paths.append(("A", "Y", 0, 0))
            elif GATE_CELL.match(master):
                bits = {}
                for pin, nets in pins.items():
                    bits.update(pin_bits(module, pin, nets, None))
                for source, other in (("A", "B"), ("B", "A")):
                    if bits.get(other) in enables:
                        paths.append((source, "Y", 0, 0))
            elif child is not None:
                for scan_in, (scan_out, length, inversion) in self.chains(master).items():
                    paths.append((scan_in, scan_out, length, inversion))
            else:
                for pattern, source, target, stages, inversion in FORWARD_CELLS:
                    if pattern.match(master):
                        paths.append((source, target, stages, inversion))
            if not paths:
                continue
            bits = {}
            for pin, nets in pins.items():
                bits.update(pin_bits(module, pin, nets, child))
            for source, target, stages, inversion in paths:
                if source in bits and target in bits:
                    loads.setdefault(bits[source], []).append((name, bits[target], stages, inversion))

        outputs = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in expand(module, [port]):
                    outputs[bit] = bit
        if module.widths.get("scan_in") is None:
            raise CheckError(f"{module_name} has no scan_in bus")
        scan_inputs = expand(module, ["scan_in"])

        # Each scan_in bit to the scan_out bit of the same index
        result = {}
        for scan_in in scan_inputs:
            index = re.search(r"\[(\d+)\]$", scan_in).group(1)
            scan_out = f"scan_out[{index}]"
            net = scan_in
            length = 0
            inversion = 0
            visited = set()
            while True:
                # Buffers and inverters from this net to the next stage or the scan_out port
                frontier = [(net, 0)]
                stages = []
                ports = []
                seen = set()
                while frontier:
                    current, parity = frontier.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    if current in outputs:
                        ports.append((current, parity))
                    for instance, target, count, flip in loads.get(current, []):
                        if count == 0:
                            frontier.append((target, parity ^ flip))
                        else:
                            stages.append((instance, target, count, parity ^ flip))
                if len(stages) > 1:
                    names = ", ".join(stage[0] for stage in stages[:4])
                    raise ChainError(f"{module_name} chain {scan_in}: forks after {length} stages into {names}")
                if stages:
                    instance, target, count, flip = stages[0]
                    if instance in visited:
                        raise ChainError(f"{module_name} chain {scan_in}: loops back to {instance}")
                    visited.add(instance)
                    length += count
                    inversion ^= flip
                    net = target
                    continue
                chain_ports = [port for port in ports if port[0] == scan_out]
                if not chain_ports:
                    reached = ", ".join(port[0] for port in ports) or "no output"
                    raise ChainError(f"{module_name} chain {scan_in}: broken after {length} stages at net {net} ({reached})")
                inversion ^= chain_ports[0][1]
                break
            result[scan_in] = (scan_out, length, inversion)

        # Every scan flop, own or in a partition, on exactly one chain
        flops = sum(1 for master, _, _ in module.instances if SCAN_FLOP.match(master))
        flops += sum(sum(chain[1] for chain in self.chains(master).values())
                     for master, _, _ in module.instances if master in self.modules)
        chained = sum(chain[1] for chain in result.values())
        if chained != flops:
            raise ChainError(f"{module_name}: {flops} scan flops, {chained} on the chains")
        self.cache[module_name] = result
        return result


# Models and bench

def cell_models(masters, build):
    """Liberty functions of the kit's cells through Yosys, the clock gates, and empty physical cells."""
    libraries = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    cells = build / "cells"
    cells.mkdir(exist_ok=True)
    reads = []
    for vt in THRESHOLDS:
        found = sorted(libraries.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*"))
        if len(found) != 5:
            raise CheckError(f"expected five {vt} TT libraries in {libraries}, found {len(found)}")
        for library in found:
            target = cells / library.name.replace(".gz", "")
            opener = gzip.open if library.suffix == ".gz" else open
            with opener(library, "rb") as source:
                target.write_bytes(source.read())
            reads.append(f"read_liberty -ignore_miss_func {target}")
    models = build / "cell_models.v"
    run(["yosys", "-q", "-p", "; ".join(reads) + f"; write_verilog -noattr {models}"], build / "cell_models.log", build)
    defined = set(re.findall(r"^module (\S+?)\s*\(", models.read_text(), re.M))

    extra = []
    for master, connected in sorted(masters.items()):
        if master in defined:
            continue
        if re.match(r"^ICGx\d\w*_ASAP7_75t_(L|R|SL)$", master):
            extra.append(CLOCK_GATE_MODEL.format(name=master))
        elif not connected:
            extra.append(f"module {master} ();\nendmodule\n")
    (build / "extra_cells.v").write_text("\n".join(extra))
    return [models, build / "extra_cells.v"]


def write_bench(module, chains, path, seed, clock_start):
    lines = ["// Generated by tests/scan/scan_shift.py; do not edit", "`timescale 1ns/1ps",
             "module scan_tb;", ""]
    clocks = [port for port in module.ports if port in ("clk", "axi_clk")]
    if "clk" not in clocks or "scan_en" not in module.ports:
        raise CheckError(f"{module.name} has no clk or scan_en port")
    for port in module.ports:
        width = module.widths.get(port)
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if module.directions[port] == "input":
            lines.append(f"  logic {range_text}{port} = '0;")
        else:
            lines.append(f"  wire {range_text}{port};")
    lines.append("")
    lines.append(f"  {module.name} dut (" + ", ".join(f".{port}({port})" for port in module.ports) + ");")
    lines.append("")
    ordered = sorted(chains.items(), key=lambda item: int(re.search(r"\[(\d+)\]", item[0]).group(1)))
    count = len(ordered)
    longest = max(chain[1] for _, chain in ordered)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int PATTERN = {PATTERN_CYCLES};")
    lines.append(f"  localparam int CYCLES = LONGEST + PATTERN;")
    lines.append(f"  int length [CHAINS] = '{{{', '.join(str(chain[1]) for _, chain in ordered)}}};")
    lines.append(f"  bit inversion [CHAINS] = '{{{', '.join(str(chain[2]) for _, chain in ordered)}}};")
    indices = [re.search(r"(\d+)", name).group(1) for name, _ in ordered]
    lines.append(f"  int scan_index [CHAINS] = '{{{', '.join(indices)}}};")
    lines.append(f"  localparam int SEED = {seed};")
    lines.append(f"  localparam realtime SCAN_EN_SETTLE = {SCAN_EN_SETTLE_NS};")
    lines.append("")
    lines.append(f"  // Shift clock on every clock port, from {clock_start} ns")
    for clock in clocks:
        lines.append(f"  initial begin #{clock_start}; forever #5 {clock} = !{clock}; end")
    lines.append("")
    lines.append("  `include \"scan_check.svh\"")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--odb", type=Path, help="database of the level under test")
    parser.add_argument("--netlist", type=Path, help="Verilog netlist of the level under test")
    parser.add_argument("--partition-odb", type=Path, help="database of the partition, for the top")
    parser.add_argument("--partition-netlist", type=Path, help="netlist of the partition, for the top")
    parser.add_argument("--edit", type=Path, help="OpenROAD script applied to the database before writing")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock-start", type=float, default=CLOCK_START_NS,
                        help="ns from the rise of scan_en to the start of the clocks")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if not os.environ.get("FLOW_HOME"):
            raise CheckError("FLOW_HOME is not set")
        for tool in ["yosys", "iverilog", "vvp", "openroad"]:
            if shutil.which(tool) is None:
                raise CheckError(f"missing tool: {tool}")

        # Netlists from the databases
        netlists = []
        for odb, netlist, name, edit in [(args.partition_odb, args.partition_netlist, "partition", None),
                                         (args.odb, args.netlist, args.top, args.edit)]:
            if odb is not None:
                if not odb.is_file():
                    raise CheckError(f"database not found: {odb}")
                netlist = build / f"{name}.v"
                script = build / f"{name}_write.tcl"
                commands = [f"read_db {odb.resolve()}"]
                if edit is not None:
                    commands.append(f"source {edit.resolve()}")
                commands.append(f"write_verilog {netlist}")
                script.write_text("\n".join(commands) + "\n")
                run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], build / f"{name}_write.log", build)
            if netlist is not None:
                if not Path(netlist).is_file():
                    raise CheckError(f"netlist not found: {netlist}")
                netlists.append(Path(netlist).resolve())
        if not netlists or (args.odb is None and args.netlist is None):
            raise CheckError("give --odb or --netlist")

        modules = {}
        for netlist in netlists:
            parse_netlist(netlist, modules)
        if args.top not in modules:
            raise CheckError(f"module {args.top} not in the netlists")
        chains = Tracer(modules).chains(args.top)

        # Cell masters in use, and whether any instance connects a pin
        masters = {}
        for module in modules.values():
            for master, _, pins in module.instances:
                if master != "assign" and master not in modules:
                    masters[master] = masters.get(master, False) or any(pins.values())
        models = cell_models(masters, build)
        memories = sorted((ROOT / "tb" / "models").glob("*.v"))

        write_bench(modules[args.top], chains, build / "scan_tb.sv", args.seed, args.clock_start)
        run(["iverilog", "-g2012", "-o", str(build / "scan.vvp"), "-s", "scan_tb", "-I", str(build),
             "-I", str(Path(__file__).resolve().parent), str(build / "scan_tb.sv"), *map(str, netlists),
             *map(str, models), *map(str, memories)], build / "iverilog.log", build)
    except ChainError as error:
        print(f"SCAN FAIL {error}")
        return 1
    except CheckError as error:
        print(f"SCAN ERROR {error}")
        return 2

    plain = sum(1 for module in modules.values() for master, _, _ in module.instances
                if re.match(r"^(DFF|DHL|DLL)", master))
    print(f"plain flops and latches off the chains: {plain}")
    for scan_in, (scan_out, length, inversion) in sorted(chains.items(), key=lambda item: int(re.search(r"\[(\d+)\]", item[0]).group(1))):
        print(f"chain {scan_in} -> {scan_out}: {length} flops, {'inverting' if inversion else 'not inverting'}")

    log = build / "scan.log"
    with open(log, "w") as out:
        subprocess.run(["vvp", "-n", str(build / "scan.vvp")], stdout=out, stderr=subprocess.STDOUT, cwd=build)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain ", "mismatch ", "scan_en_settle: ")):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if verdict == ["SCAN FAIL"]:
        print(f"SCAN FAIL (see {log})")
        return 1
    if verdict != ["SCAN PASS"]:
        print(f"SCAN ERROR the simulation ended without a verdict (see {log})")
        return 2
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
