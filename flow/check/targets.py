#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, from the build products."""

import argparse
import csv
import glob
import json
import os
import re
import sys
import tomllib

if __name__ == "__main__" and "odb" not in sys.modules:
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import MAX_GAP_UM, PARTITIONS, UTILIZATION_PCT, UTILIZATION_TOLERANCE  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
FINAL_STAGE = "6_final"

# Bars that no limits file holds
SLVT_MAX_PCT = 28.0
IR_RAIL_PCT = 2.5


def limits(level):
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml"), "rb") as handle:
        return tomllib.load(handle)


def goal(name, key):
    """A bound of one of the top's goals, as the limits file states it."""
    for entry in limits("mcrs_top").get("goal", []):
        if entry["figure"] == name:
            return entry[key]
    raise KeyError(f"no goal {name} in signoff/mcrs_top.limits.toml")


SLVT = re.compile(r"_ASAP7_75t_SL$")

failures = 0


def report(name, passed, figure, bar, detail=""):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure} (bar {bar}){'  ' + detail if detail else ''}")


def unavailable(name, bar, reason):
    report(name, False, "not available", bar, reason)


def stage_of(path):
    return os.path.splitext(os.path.basename(path))[0]


extra_lefs = []


def read_block(path, level):
    if not path or not os.path.isfile(path):
        return None, f"no database at {path}"
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        # A DEF, for the test cases, with the kit's technology and the LEFs given
        odb.read_lef(db, KIT_LEF)
        for lef in extra_lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        return None, f"{path} holds no design"
    block = chip.getBlock()
    if block.getName() != level:
        return None, f"{path} holds {block.getName()}, not {level}"
    return block, ""


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical_only(master):
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") \
        or master.getName().startswith(("TAPCELL", "DECAP", "FILLER"))


# Partition utilization
def utilization(path):
    name = "partition utilization"
    bar = f"{UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g}% at {FINAL_STAGE}"
    block, reason = read_block(path, "mcrs_port")
    if block is None:
        return unavailable(name, bar, reason)
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = macros = taps = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps += area
        elif not is_physical_only(master):
            cells += area
    # Taps count as cells here, as in the floorplan check.
    percent = 100.0 * (cells + taps + macros) / core_area
    stage = stage_of(path)
    detail = (f"cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2 over a core of {core_area:.0f} um2 "
              f"at {stage}")
    within = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    if stage != FINAL_STAGE:
        detail += f"; only {FINAL_STAGE} is judged"
    report(name, within and stage == FINAL_STAGE, f"{percent:.1f}%", bar, detail)


# Gaps between partitions
def gaps(path):
    name = "gaps between partitions"
    bar = f"at most {MAX_GAP_UM:g} um, spine included"
    block, reason = read_block(path, "mcrs_top")
    if block is None:
        return unavailable(name, bar, reason)
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "mcrs_port" and inst.isPlaced():
            box = inst.getBBox()
            boxes[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    wanted = {f"u_port{k}" for k in range(PARTITIONS)}
    if set(boxes) != wanted:
        return unavailable(name, bar, f"placed partitions {sorted(boxes)}, want u_port0 to u_port{PARTITIONS - 1}")
    # Each partition's nearest neighbour to the east within its row, and to
    # the north within its column
    found = []
    for one, (ax0, ay0, ax1, ay1) in boxes.items():
        east = [(bx0 - ax1, other) for other, (bx0, by0, bx1, by1) in boxes.items()
                if other != one and bx0 >= ax1 and by0 < ay1 and by1 > ay0]
        north = [(by0 - ay1, other) for other, (bx0, by0, bx1, by1) in boxes.items()
                 if other != one and by0 >= ay1 and bx0 < ax1 and bx1 > ax0]
        for distances in (east, north):
            if distances:
                gap, other = min(distances)
                found.append((um(block, gap), one, other))
    overlapping = [f"{one} and {other}" for one in boxes for other in boxes if one < other
                   and boxes[one][0] < boxes[other][2] and boxes[other][0] < boxes[one][2]
                   and boxes[one][1] < boxes[other][3] and boxes[other][1] < boxes[one][3]]
    expected = 2 * 3 + 4
    if overlapping or len(found) != expected:
        return report(name, False, f"{len(found)} gaps", bar,
                      f"want {expected} (three in each row, four across the spine); overlapping: {overlapping}")
    widest = max(found)
    listing = ", ".join(f"{one}-{other} {gap:.2f}" for gap, one, other in sorted(found, key=lambda item: item[1]))
    report(name, widest[0] <= MAX_GAP_UM, f"widest {widest[0]:.2f} um ({widest[1]} to {widest[2]})", bar,
           f"at {stage_of(path)}: {listing}")


# SLVT share
def slvt(path, level):
    name = f"SLVT share {level}"
    bar = f"at most {SLVT_MAX_PCT:g}% of cells at {FINAL_STAGE}"
    block, reason = read_block(path, level)
    if block is None:
        return unavailable(name, bar, reason)
    cells = fast = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical_only(master):
            continue
        cells += 1
        if SLVT.search(master.getName()):
            fast += 1
    if cells == 0:
        return unavailable(name, bar, f"{path} holds no standard cells")
    percent = 100.0 * fast / cells
    stage = stage_of(path)
    detail = f"{fast} of {cells} cells at {stage}" + ("" if stage == FINAL_STAGE else f"; only {FINAL_STAGE} is judged")
    report(name, percent <= SLVT_MAX_PCT and stage == FINAL_STAGE, f"{percent:.1f}%", bar, detail)


# Clock skew and insertion delay at the partition ports, from flat timing
def clock_skew(path, period_ps):
    bar_ps = max(0.05 * period_ps, 30.0)
    name = "port register clock skew across levels"
    bar = f"at most {bar_ps:.1f} ps, 5% of {period_ps:g} ps or 30 ps"
    if not path or not os.path.isfile(path):
        unavailable(name, bar, f"no flat clock table at {path}")
        unavailable("partition insertion delay", bar, f"no flat clock table at {path}")
        return
    with open(path) as handle:
        rows = [row for row in csv.DictReader(handle) if row.get("mode") == "func"]
    corners = sorted({row["corner"] for row in rows})
    if not rows or any(row["clocks"] != "propagated" for row in rows) or not {"SS", "FF"} <= set(corners):
        clocks = sorted({row["clocks"] for row in rows})
        reason = f"{path} has corners {corners} with {clocks} clocks; both trees must be built and timed at SS and FF"
        unavailable(name, bar, reason)
        unavailable("partition insertion delay", bar, reason)
        return
    for corner in corners:
        at_corner = [row for row in rows if row["corner"] == corner]
        worst = max(at_corner, key=lambda row: abs(float(row["skew_ps"])))
        listing = ", ".join(f"{row['instance']} {float(row['skew_ps']):+.1f}" for row in at_corner)
        report(f"{name} {corner}", abs(float(worst["skew_ps"])) <= bar_ps, f"{float(worst['skew_ps']):+.1f} ps at {worst['instance']}",
               bar, f"port registers against the spine registers they meet: {listing}")
        delays = [float(row["insertion_ps"]) for row in at_corner]
        spread = max(delays) - min(delays)
        report(f"partition insertion delay {corner}", spread <= bar_ps,
               f"{min(delays):.1f} to {max(delays):.1f} ps, spread {spread:.1f} ps", f"spread {bar}",
               "clk pin of each instance to its port registers")


# Static IR drop per level and per rail
def ir_drop(folder):
    shares = {}
    for level in ("mcrs_port", "mcrs_top"):
        bar_pct = limits(level)["limits"]["ir_drop_pct"]
        name = f"static IR drop {level}"
        bar = f"at most {bar_pct:g}% of the supply"
        path = os.path.join(folder, level, "report.json")
        if not os.path.isfile(path):
            unavailable(name, bar, f"no sign-off report at {path}")
            continue
        with open(path) as handle:
            result = json.load(handle)
        check = result.get("checks", {}).get("ir", {})
        figure = result.get("figures", {}).get("ir_drop_pct")
        if figure is None or check.get("status") not in ("pass", "fail", "open"):
            unavailable(name, bar, f"{path} has no ir result (its run: {result.get('verdict')}, not run: {result.get('not_run')})")
            continue
        shares[level] = figure
        report(name, figure <= bar_pct, f"{figure:.2f}%", bar, f"sign-off's ir check, {check.get('status')}")
    name = "static IR drop per rail, both levels"
    bar = f"at most {IR_RAIL_PCT:g}%"
    if len(shares) < 2:
        unavailable(name, bar, "needs the drop of both levels")
    else:
        total = shares["mcrs_port"] + shares["mcrs_top"]
        report(name, total <= IR_RAIL_PCT, f"{total:.2f}%", bar, "partition and top drops added")


# Latency and rate from the testbench
def figures_in(paths):
    found = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        values = dict(re.findall(r"^FIGURE +(\w+) +(\S+)\s*$", text, re.M))
        if not values:
            continue
        failed = "BENCH FAIL" in text or "%Error" in text or "BENCH PASS" not in text
        for key, value in values.items():
            found.setdefault(key, []).append((float(value), path, failed))
    return found


def bench(folder):
    max_latency = goal("bench_max_latency_cycles", "max")
    min_rate = goal("bench_channel_rate", "min")
    max_lost = goal("bench_lost_blocks", "max")
    latency_bar = f"at most {max_latency:g} cycles"
    rate_bar = f"at least {min_rate:g} blocks per cycle, at most {max_lost:g} lost"
    paths = [path for path in glob.glob(os.path.join(folder, "**", "*"), recursive=True)
             if os.path.isfile(path) and path.endswith((".log", ".txt", ".out"))] if folder and os.path.isdir(folder) else []
    found = figures_in(paths)
    failed = sorted({path for values in found.values() for _, path, bad in values if bad})
    latency = found.get("latency_cycles", [])
    if not latency:
        unavailable("latency, first data block to egress", latency_bar, f"no FIGURE latency_cycles under {folder}")
    else:
        value, path, _ = max(latency)
        report("latency, first data block to egress", value <= max_latency and not failed, f"{value:g} cycles", latency_bar,
               f"worst of {len(latency)} runs ({os.path.relpath(path, folder)})" + (f"; runs that failed: {failed}" if failed else ""))
    rate, lost = found.get("channel_rate", []), found.get("lost_blocks", [])
    if not rate or not lost:
        unavailable("channel rate", rate_bar, f"no FIGURE channel_rate and lost_blocks under {folder}")
    else:
        value, path, _ = min(rate)
        dropped = max(lost)[0]
        report("channel rate", value >= min_rate and dropped <= max_lost and not failed, f"{value:g} blocks per cycle, {dropped:g} lost",
               rate_bar, f"lowest of {len(rate)} runs ({os.path.relpath(path, folder)})" + (f"; runs that failed: {failed}" if failed else ""))


def main():
    results = os.path.join(ROOT, "build", "flow", "mcrs_port", "results", "asap7", "mcrs_port", "base")
    top_results = os.path.join(ROOT, "build", "flow", "mcrs_top", "results", "asap7", "mcrs_top", "base")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-odb", default=os.path.join(results, f"{FINAL_STAGE}.odb"))
    parser.add_argument("--top-odb", default=os.path.join(top_results, f"{FINAL_STAGE}.odb"))
    parser.add_argument("--flat-clocks", default=os.path.join(ROOT, "build", "flat", "flat_clock.csv"),
                        help="clock arrivals at the port registers, written by make flat-timing")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"), help="folder of sign-off's reports, one per level")
    parser.add_argument("--bench", default=os.path.join(ROOT, "build", "signoff", "mcrs_top", "bench"),
                        help="folder of testbench logs with FIGURE lines (sign-off's bench folder, or make bench's)")
    core_clock = next(clock for clock in limits("mcrs_port")["timing"]["clock"] if "func" in clock.get("modes", []))
    parser.add_argument("--period-ps", type=float, default=1000.0 * core_clock["period_ns"])
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's technology, for a DEF in place of a database")
    args = parser.parse_args()
    extra_lefs.extend(args.lef)

    checks = [
        lambda: utilization(args.port_odb),
        lambda: gaps(args.top_odb),
        lambda: slvt(args.port_odb, "mcrs_port"),
        lambda: slvt(args.top_odb, "mcrs_top"),
        lambda: clock_skew(args.flat_clocks, args.period_ps),
        lambda: ir_drop(args.signoff),
        lambda: bench(args.bench),
    ]
    for check in checks:
        try:
            check()
        except Exception as error:
            report("crash", False, f"{type(error).__name__}: {error}", "no crash")
    print(f"TARGETS {'FAIL' if failures else 'PASS'}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
