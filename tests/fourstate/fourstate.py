#!/usr/bin/env python3
"""Four-state reset simulation of mcrs_top in Icarus Verilog."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
BENCH = Path(__file__).resolve().parent / "fourstate_tb.sv"
SCENARIOS = ["together", "core_first", "axi_first", "core_alone", "axi_alone"]
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Registers without a reset branch that must still be known: the reset pipelines and the AXI
# phase. A synchronizer belongs to the domain of its reset pin.
EXTRA_STATE = {
    "mcrs_sync": {"first_stage": "pin", "data_out": "pin"},
    "mcrs_distributor": {"west_rst_n": "core", "column_rst_n": "core"},
    "mcrs_port": {"port_rst_n": "core"},
    "mcrs_axi_regs": {"toggle_sample": "axi"},
}


# Registers that are cleared in reset but load from data that has none, and that are read only
# under a valid that is known
QUALIFIED = {
    ("mcrs_tracker", "deadline_passed"): "compared with the unreset open deadline, read only with open_valid",
}


class CheckError(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (see {log}):\n" + "\n".join(tail))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def block_body(text, start):
    """Text from start to the end that closes the begin just before it."""
    depth = 1
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return text[start:start + word.start()]
    raise CheckError("unbalanced begin and end")


def reset_domain(condition):
    if condition == "axi_rst_n":
        return "axi"
    if condition == "bridge_rst_n":
        return "bridge"
    return "core"


def parse_sources(sources):
    """Module name -> (reset registers with their domain, instance name -> module)."""
    modules = {}
    for source in sources:
        text = strip_comments(source.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            resets = {}
            for branch in re.finditer(r"if\s*\(\s*!\s*(\w+)(?:\s*\[[^\]]*\])?\s*\)\s*begin\b", body):
                condition = branch.group(1)
                if "rst" not in condition:
                    continue
                statements = block_body(body, branch.end())
                for target in re.finditer(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", statements):
                    resets[target.group(1)] = reset_domain(condition)
            instances = {}
            pattern = r"\b(mcrs_\w+|fakeram\w+|fakeregfile\w+|ICG\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\("
            for inst in re.finditer(pattern, body):
                instances[inst.group(2)] = inst.group(1)
            modules[name] = (resets, instances)
    return modules


def flat_registers(netlist):
    """Scalar and vector regs of the flat netlist (memories left out), by hierarchical name."""
    names = []
    for match in re.finditer(r"^\s*reg\s+(?:\[[^\]]*\]\s*)?\\?(\S+)\s*(\[[^\]]*\])?\s*;", netlist, re.M):
        if match.group(2) is None:
            names.append(match.group(1))
    return names


def classify(names, modules):
    """Domain of every flat register that the RTL resets, and the RTL reset registers not found."""
    selected = {}
    found = set()
    for name in names:
        parts = name.split(".")
        module = "mcrs_top"
        for part in parts[:-1]:
            instances = modules.get(module, ({}, {}))[1]
            if part in instances:
                module = instances[part]
        leaf = parts[-1]
        resets = modules.get(module, ({}, {}))[0]
        extra = EXTRA_STATE.get(module, {})
        if (module, leaf) in QUALIFIED:
            found.add((module, leaf))
        elif leaf in resets:
            selected[name] = resets[leaf]
            found.add((module, leaf))
        elif leaf in extra:
            domain = extra[leaf]
            if domain == "pin":
                domain = "axi" if "u_axi_reset_sync" in parts else "core"
            selected[name] = domain
            found.add((module, leaf))
    used = {"mcrs_top"}
    pending = ["mcrs_top"]
    while pending:
        for child in modules.get(pending.pop(), ({}, {}))[1].values():
            if child not in used:
                used.add(child)
                pending.append(child)
    missing = []
    for module in sorted(used):
        wanted = set(modules.get(module, ({}, {}))[0]) | set(EXTRA_STATE.get(module, {}))
        missing.extend(f"{module}.{leaf}" for leaf in sorted(wanted) if (module, leaf) not in found)
    return selected, missing


def write_state_checks(selected, path):
    lines = ["// Generated by tests/fourstate/fourstate.py from the RTL reset branches; do not edit", ""]
    for domain in ["core", "axi", "bridge"]:
        names = sorted(name for name, owner in selected.items() if owner == domain)
        lines.append(f"task automatic check_{domain}_state(inout int unknown);")
        for name in names:
            lines.append(f"  if (^(dut.\\{name} ) === 1'bx) report_unknown(unknown, \"{name}\");")
        lines.append("endtask")
        lines.append("")
    lines.append(f"localparam int STATE_CORE = {sum(1 for d in selected.values() if d == 'core')};")
    lines.append(f"localparam int STATE_AXI = {sum(1 for d in selected.values() if d == 'axi')};")
    lines.append(f"localparam int STATE_BRIDGE = {sum(1 for d in selected.values() if d == 'bridge')};")
    path.write_text("\n".join(lines) + "\n")


def kit_clock_gate(flow_home, path):
    """ICGx1 and the latch primitive it uses, from the kit's cell models."""
    source = Path(flow_home) / KIT_CELLS
    if not source.is_file():
        raise CheckError(f"kit cell models not found: {source}")
    text = source.read_text()
    module = re.search(r"^`timescale[^\n]*\n`celldefine\nmodule ICGx1_ASAP7_75t_R .*?^endmodule\n`endcelldefine", text, re.S | re.M)
    latch = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, re.S | re.M)
    if not module or not latch:
        raise CheckError(f"ICGx1_ASAP7_75t_R or altos_latch missing from {source}")
    path.write_text(module.group(0) + "\n\n" + latch.group(0) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--substitute", action="append", default=[], type=Path,
                        help="a file that replaces the RTL file of the same name")
    parser.add_argument("--scenario", action="append", choices=SCENARIOS)
    parser.add_argument("--flow-home", default=None)
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    scenarios = args.scenario or SCENARIOS

    try:
        flow_home = args.flow_home or os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        for tool in ["yosys", "iverilog", "vvp"]:
            if shutil.which(tool) is None:
                raise CheckError(f"missing tool: {tool}")

        # Sources, with substitutes
        sources = {path.name: path for path in sorted(RTL.glob("*.sv"))}
        for substitute in args.substitute:
            if substitute.name not in sources:
                raise CheckError(f"{substitute.name} replaces no RTL file")
            sources[substitute.name] = substitute.resolve()
        package = sources.pop("mcrs_pkg.sv")
        ordered = [package] + [sources[name] for name in sorted(sources)]
        models = sorted((ROOT / "tb" / "models").glob("*.v"))

        # Icarus cannot read some of the RTL's SystemVerilog (packed array parameters, variable
        # selects of packed arrays, concurrent assertions), so Yosys elaborates it into one flat
        # Verilog module first. The kit's clock gate and the memories stay instances. The RTL's own
        # assertions are left out, since they fire on the unknown values before reset.
        stub = build / "cell_stubs.v"
        stub.write_text("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n")
        netlist = build / "mcrs_top_flat.v"
        script = (f"read_verilog -lib {stub} {' '.join(map(str, models))}; "
                  f"read_slang {' '.join(map(str, ordered))} --top mcrs_top; "
                  f"hierarchy -top mcrs_top; proc; chformal -remove; bwmuxmap; write_verilog -noattr {netlist}")
        run(["yosys", "-q", "-p", script], build / "yosys.log", build)

        # Registers to check
        modules = parse_sources(ordered)
        selected, missing = classify(flat_registers(netlist.read_text()), modules)
        if missing:
            raise CheckError("reset registers of the RTL not found in the flat netlist: " + ", ".join(missing))
        write_state_checks(selected, build / "fourstate_state.svh")

        # Bench
        kit_clock_gate(flow_home, build / "icgx1.v")
        run(["iverilog", "-g2012", "-o", str(build / "fourstate.vvp"), "-s", "fourstate_tb",
             "-I", str(build), str(BENCH), str(netlist), *map(str, models), str(build / "icgx1.v")],
            build / "iverilog.log", build)
    except CheckError as error:
        print(f"FOURSTATE ERROR {error}")
        return 2

    counts = {d: sum(1 for v in selected.values() if v == d) for d in ["core", "axi", "bridge"]}
    print(f"registers checked: {counts['core']} core, {counts['axi']} AXI, {counts['bridge']} bridge")
    for (module, leaf), reason in QUALIFIED.items():
        print(f"not checked: {module}.{leaf}, {reason}")

    passed = 0
    failed = 0
    for scenario in scenarios:
        log = build / f"{scenario}.log"
        with open(log, "w") as out:
            subprocess.run(["vvp", "-n", str(build / "fourstate.vvp"), f"+scenario={scenario}"],
                           stdout=out, stderr=subprocess.STDOUT, cwd=build)
        lines = log.read_text().splitlines()
        verdict = [line for line in lines if line.startswith("FOURSTATE ")]
        if verdict == [f"FOURSTATE PASS {scenario}"]:
            passed += 1
            print(f"pass {scenario}")
        elif verdict != [f"FOURSTATE FAIL {scenario}"]:
            print(f"FOURSTATE ERROR {scenario} ended without a verdict (see {log})")
            return 2
        else:
            failed += 1
            print(f"FAIL {scenario} (see {log})")
            for line in [line for line in lines if line.startswith("unknown ")][:20]:
                print(f"  {line}")
    print(f"fourstate: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
