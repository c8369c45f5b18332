#!/usr/bin/env python3
"""Rebudget of the partition's port groups from flat timing.

Reads the partition's own slack per budget group (lines 'BUDGET group budget
setup hold ports' of flow/check/budgets.tcl) and the flat timing table of one
mode and corner (flat_timing.csv of flow/check/flat_timing.tcl), and writes a
reStructuredText table: each group's budget before and after, the partition's
and the top's margin before and after, and the worst flat setup slack of each
instance. With --closing, a later flat timing table (every mode and corner)
adds each group's worst flat setup slack at SS and hold slack at FF per
instance, in mode func, beside the rebudget's figures.

For a group with budget b, partition slack P (against b) and worst flat slack
F over the eight instances, the top's margin against the same budget is
T = F - P. Moving the budget by d gives the partition P - d and the top T + d.
The rule: share the flat slack equally (d = (P - T) / 2), but leave the
partition at least RESERVE_PS, so that the routed partition stays signed off
without a new implementation. The budget is rounded to 0.01 ps.

A group with no flat figure, no partition figure or an unparsed line is an
error, never a skipped row.
"""

import argparse
import csv
import sys

RESERVE_PS = 25.0
INSTANCES = [f"u_port{i}" for i in range(8)]


def fail(message):
    print(f"rebudget: {message}", file=sys.stderr)
    sys.exit(1)


def read_budgets(path):
    budgets = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("BUDGET"):
                continue
            fields = line.split()
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            _, group, budget, setup, hold, ports = fields
            try:
                budgets[group] = (float(budget), float(setup), float(hold), int(ports))
            except ValueError:
                fail(f"unparsed line in {path}: {line.strip()}")
    if not budgets:
        fail(f"no BUDGET lines in {path}")
    return budgets


def read_flat(path, mode, corner, check="setup"):
    slack = {}
    columns = {"mode", "corner", "check", "parasitics", "clocks", "instance", "group", "slack_ps"}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if not columns <= set(reader.fieldnames or []):
            fail(f"{path} is not a flat timing table: its header is {reader.fieldnames}")
        for row in reader:
            if row["mode"] != mode or row["corner"] != corner or row["check"] != check:
                continue
            if row["parasitics"] != "extracted" or row["clocks"] != "propagated":
                fail(f"{path}: {mode} {corner} is not extracted with propagated clocks")
            value = None if row["slack_ps"] == "none" else float(row["slack_ps"])
            slack[(row["instance"], row["group"])] = value
    if not slack:
        fail(f"{path} has no {check} rows for {mode} {corner}")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--budgets", required=True, help="log of flow/check/budgets.tcl")
    parser.add_argument("--flat", required=True, help="flat_timing.csv")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--closing", help="flat_timing.csv of the closing flat run")
    parser.add_argument("--closing-label", default="the closing flat run", help="its runs, for the titles")
    args = parser.parse_args()

    budgets = read_budgets(args.budgets)
    flat = read_flat(args.flat, args.mode, args.corner)

    rows = []
    for group, (budget, partition, _hold, ports) in budgets.items():
        per_instance = []
        for instance in INSTANCES:
            if (instance, group) not in flat:
                fail(f"no flat figure for {instance} {group} in {args.flat}")
            per_instance.append(flat[(instance, group)])
        measured = [value for value in per_instance if value is not None]
        if not measured:
            fail(f"no path through {group} in any instance in {args.flat}")
        worst = min(measured)
        top = worst - partition
        shift = min((partition - top) / 2.0, partition - RESERVE_PS)
        after = round(budget + shift, 2)
        rows.append((group, ports, budget, after, partition, top, partition - shift, top + shift,
                     per_instance))

    header = ("group", "ports", "budget before", "budget after", "partition before",
              "top before", "partition after", "top after")
    lines = []
    widths = [14, 6, 14, 13, 17, 11, 16, 10]

    def table(head, body):
        rule = "  ".join("=" * width for width in widths[:len(head)])
        out = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(head, widths)).rstrip(), rule]
        for line in body:
            out.append("  ".join(f"{text:<{width}}" for text, width in zip(line, widths)).rstrip())
        out.append(rule)
        return out

    lines.append(f".. Generated by flow/check/rebudget.py from {args.budgets} and {args.flat}; do not edit.")
    lines.append("")
    lines.append(f"Budgets and margins (ps), setup, mode {args.mode}, corner {args.corner}")
    lines.append("")
    lines += table(header, [(g, str(n), f"{b:.2f}", f"{a:.2f}", f"{p:.1f}", f"{t:.1f}", f"{pa:.1f}", f"{ta:.1f}")
                            for g, n, b, a, p, t, pa, ta, _ in rows])
    lines.append("")
    lines.append(f"Worst flat setup slack per instance (ps), mode {args.mode}, corner {args.corner}")
    lines.append("")
    widths = [14] + [8] * 8
    lines += table(["group"] + [name.replace("u_port", "port ") for name in INSTANCES],
                   [[g] + ["none" if v is None else f"{v:.1f}" for v in values]
                    for g, *_, values in rows])
    if args.closing:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            closing = read_flat(args.closing, "func", corner, check)
            body = []
            for g, *_ in rows:
                values = []
                for instance in INSTANCES:
                    if (instance, g) not in closing:
                        fail(f"no flat {check} figure for {instance} {g} in {args.closing}")
                    values.append(closing[(instance, g)])
                body.append([g] + ["none" if v is None else f"{v:.1f}" for v in values])
            lines.append("")
            lines.append(f"Worst flat {check} slack per instance (ps), mode func, corner {corner}, {args.closing_label}")
            lines.append("")
            lines += table(["group"] + [name.replace("u_port", "port ") for name in INSTANCES], body)
    if args.closing:
        lines[0] = (f".. Generated by flow/check/rebudget.py from {args.budgets}, {args.flat} and"
                    f" {args.closing}; do not edit.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for g, n, b, a, p, t, pa, ta, _ in rows:
        print(f"REBUDGET {g} {b:.2f} -> {a:.2f} partition {p:.1f} -> {pa:.1f} top {t:.1f} -> {ta:.1f}")


if __name__ == "__main__":
    main()
