#!/usr/bin/env python3
"""Nets across each column cut near the spine, and global-routing overflow within 40 um of it."""

import argparse
import os
import re
import sys

if __name__ == "__main__" and "odb" not in sys.modules:
    try:
        import odb
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

import odb

BAND_UM = 40.0
HORIZONTAL = ("M2", "M4", "M6")
MARKER = re.compile(r"violation type: (Horizontal|Vertical) congestion")
OVERFLOW = re.compile(r"overflow:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def geometry(odb_path):
    """Spine rows and the x of each cut, in dbu, from the placed partitions."""
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    boxes = {}
    for inst in block.getInsts():
        match = re.search(r"u_port(\d+)$", inst.getName())
        if inst.getMaster().getName() == "mcrs_port" and match:
            boxes[int(match[1])] = inst.getBBox()
    if sorted(boxes) != list(range(8)):
        sys.exit(f"FAIL  expected partitions u_port0 to u_port7, found {sorted(boxes)}")
    spine = (boxes[4].yMax(), boxes[0].yMin())
    # The channels hold the merges, so each column's middle is cut too, where
    # only the traffic that crosses the column passes.
    cuts = [("west strip | column 0", boxes[0].xMin())]
    for column in range(4):
        cuts.append((f"middle of column {column}", (boxes[column].xMin() + boxes[column].xMax()) // 2))
        if column < 3:
            middle = (boxes[column].xMax() + boxes[column + 1].xMin()) // 2
            cuts.append((f"column {column} | column {column + 1}", middle))
    cuts.append(("column 3 | east strip", boxes[3].xMax()))
    return block.getDbUnitsPerMicron(), spine, cuts


def read_guides(path):
    """Each net's guide boxes: (x1, y1, x2, y2, layer)."""
    guides = {}
    with open(path) as handle:
        net = None
        for line in handle:
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                net = None
            elif net is None:
                net = line
                guides[net] = []
            else:
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"FAIL  unparsed guide line: {line}")
                guides[net].append((*map(int, fields[:4]), fields[4]))
    return guides


def read_overflow(path, low, high, dbu):
    """Horizontal and vertical overflow of the markers that touch the band."""
    totals = {"Horizontal": 0, "Vertical": 0}
    markers = 0
    kind = overflow = None
    with open(path) as handle:
        for line in handle:
            marker = MARKER.search(line)
            if marker:
                kind, overflow = marker[1], None
                continue
            found = OVERFLOW.search(line)
            if found:
                overflow = int(found[1])
                continue
            box = BOX.search(line)
            if box:
                if kind is None or overflow is None:
                    sys.exit(f"FAIL  unparsed congestion marker ending: {line.strip()}")
                y1, y2 = float(box[2]) * dbu, float(box[4]) * dbu
                if y2 > low and y1 < high:
                    totals[kind] += overflow
                    markers += 1
                kind = overflow = None
    return totals, markers


FINAL_TABLE = "Final congestion report:"
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def final_overflow(log_path):
    """Total overflow in the router's last final congestion table of its log."""
    total = None
    seen = False
    with open(log_path) as handle:
        for line in handle:
            if FINAL_TABLE in line:
                seen, total = True, None
                continue
            if seen and line.startswith("Total"):
                found = TOTAL.match(line.strip())
                if not found:
                    sys.exit(f"FAIL  unparsed total line in {log_path}: {line.strip()}")
                total = int(found[3])
                seen = False
    if total is None:
        sys.exit(f"FAIL  no final congestion table in {log_path}")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database of the global route (5_1_grt.odb)")
    parser.add_argument("guides", help="route guides written after global routing")
    parser.add_argument("congestion", help="the global router's congestion report")
    parser.add_argument("--log", help="the global route's log; the router writes no congestion report "
                        "when it ends without overflow, and its final table must then show none")
    args = parser.parse_args()
    for path in (args.odb, args.guides):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  missing {path}")
    no_report = not os.path.isfile(args.congestion)
    if no_report:
        if not args.log or not os.path.isfile(args.log):
            sys.exit(f"FAIL  missing {args.congestion}")
        total = final_overflow(args.log)
        if total:
            sys.exit(f"FAIL  missing {args.congestion}, and the router's final total overflow is {total}")

    dbu, (spine_low, spine_high), cuts = geometry(args.odb)
    band = int(BAND_UM * dbu)
    low, high = spine_low - band, spine_high + band
    guides = read_guides(args.guides)
    if not guides:
        sys.exit("FAIL  no route guides")

    # Nets across each cut
    print(f"cut                      spine nets   band nets   band nets by horizontal layer ({' '.join(HORIZONTAL)})")
    for name, x in cuts:
        spine_nets, band_nets = set(), set()
        by_layer = {layer: set() for layer in HORIZONTAL}
        for net, boxes in guides.items():
            for x1, y1, x2, y2, layer in boxes:
                if not (x1 < x < x2) or y2 <= low or y1 >= high:
                    continue
                band_nets.add(net)
                if y2 > spine_low and y1 < spine_high:
                    spine_nets.add(net)
                if layer in by_layer:
                    by_layer[layer].add(net)
        layers = " ".join(f"{len(by_layer[layer]):5d}" for layer in HORIZONTAL)
        print(f"{name:24s} {len(spine_nets):10d} {len(band_nets):11d}   {layers}")

    # Overflow near the spine
    if no_report:
        print(f"no congestion report: the router's final table in {os.path.basename(args.log)} shows no overflow")
        totals, markers = {"Horizontal": 0, "Vertical": 0}, 0
    else:
        totals, markers = read_overflow(args.congestion, low, high, dbu)
    overflow = totals["Horizontal"] + totals["Vertical"]
    print(f"overflow within {BAND_UM:.0f} um of the spine: horizontal {totals['Horizontal']}, "
          f"vertical {totals['Vertical']} ({markers} congested GCells)")
    if overflow:
        print("FAIL  global routing overflows near the spine")
        sys.exit(1)
    print("PASS  no global-routing overflow near the spine")


main()
