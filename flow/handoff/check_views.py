#!/usr/bin/env python3
"""Hand-off views against the manifest table and the list written beside them."""

import argparse
import hashlib
import json
import os
import re
import sys

LIST_NAME = "views.json"
WORK_FOLDER = "work"
TABLE_NAME = "handoff-views"
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")


class CannotRun(Exception):
    pass


class Fault(Exception):
    pass


# Manifest table
# Every row of the list-table named handoff-views gives one or more files as
# literals in its first cell and the cell they hold in its second:
# ``mcrs_top``, 8 x ``mcrs_port`` asks for eight instances of the partition,
# and module ``mcrs_port`` for its module in the same netlist. A LEF row's
# used-for cell states its obstructed layers as "M1 to M5 obstructed".
def obstructed_layers(name, use):
    statements = re.findall(r"\bobstruct", use)
    match = re.search(r"\bM(\d+) to M(\d+) obstructed\b", use)
    if len(statements) != 1 or match is None or int(match.group(1)) > int(match.group(2)):
        raise CannotRun(f"{name}: the manifest states no obstructed layers as 'Mi to Mj obstructed' ({use})")
    return {f"M{level}" for level in range(int(match.group(1)), int(match.group(2)) + 1)}


def layer_list(layers):
    levels = sorted(int(name[1:]) for name in layers if re.fullmatch(r"M\d+", name))
    others = sorted(name for name in layers if not re.fullmatch(r"M\d+", name))
    if levels and not others and levels == list(range(levels[0], levels[-1] + 1)) and len(levels) > 1:
        return f"M{levels[0]} to M{levels[-1]}"
    return ", ".join([f"M{level}" for level in levels] + others) or "no layer"


def read_manifest(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the manifest: {error}")
    start = None
    for index, line in enumerate(lines):
        if line.strip() == f":name: {TABLE_NAME}":
            start = index + 1
            break
    if start is None:
        raise CannotRun(f"{path} has no list-table named {TABLE_NAME}")

    rows = []
    for line in lines[start:]:
        if line.strip() == "" or line.strip().startswith(":"):
            continue
        if not line.startswith("   "):
            break
        text = line.strip()
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows:
            rows[-1][-1] += " " + text
        else:
            raise CannotRun(f"unexpected line in the manifest table: {line}")
    if len(rows) < 2:
        raise CannotRun(f"the manifest table in {path} has no rows")
    if "used for" not in rows[0]:
        raise CannotRun(f"the manifest table in {path} has no column 'used for'")
    use_column = rows[0].index("used for")

    entries = []
    for row in rows[1:]:
        if len(row) < 2:
            raise CannotRun(f"manifest row without a cell column: {row[0]}")
        files = re.findall(r"``([^`]+)``", row[0])
        if not files:
            raise CannotRun(f"manifest row names no file: {row[0]}")
        names = re.findall(r"``([^`]+)``", row[1])
        expected = {
            "cell": names[0] if names else None,
            "instances": {name: int(count) for count, name in re.findall(r"(\d+) x ``([^`]+)``", row[1])},
            "modules": re.findall(r"module ``([^`]+)``", row[1]),
        }
        for name in files:
            if name.endswith(".lef"):
                if len(row) <= use_column:
                    raise CannotRun(f"manifest row without a used-for column: {row[0]}")
                expected = dict(expected, obstructed=obstructed_layers(name, row[use_column]))
            entries.append((name, expected))
    return entries


# Layer types of the kit's technology LEF
def kit_layers():
    try:
        text = open(KIT_LEF).read()
    except OSError as error:
        raise CannotRun(f"cannot read the technology LEF: {error}")
    layers = dict(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.MULTILINE))
    if "ROUTING" not in layers.values():
        raise CannotRun(f"no routing layer in {KIT_LEF}")
    return layers


# Views by kind
# A LEF layer obstructs when its group in the macro's OBS holds a shape. The
# writer obstructs the threshold-voltage implants too, so only the kit's
# routing layers are compared with the manifest.
def lef_view(path, expected):
    text = re.sub(r"#[^\n]*", "", open(path, errors="replace").read())
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    if macros != [expected["cell"]]:
        raise Fault(f"LEF macros {', '.join(macros) or 'none'}, not {expected['cell']}")
    body = re.search(rf"^\s*MACRO\s+{re.escape(macros[0])}\s*$(.*?)^\s*END\s+{re.escape(macros[0])}\s*$",
                     text, re.MULTILINE | re.DOTALL)
    if body is None:
        raise Fault(f"no END {macros[0]}")
    tokens = body.group(1).split()
    sections = [index for index, token in enumerate(tokens) if token == "OBS"]
    if len(sections) > 1:
        raise Fault(f"{len(sections)} OBS sections")
    obstructed = set()
    if sections:
        layer = None
        statement = []
        for token in tokens[sections[0] + 1:]:
            if token == "END" and not statement:
                break
            if token != ";":
                statement.append(token)
            if not token.endswith(";"):
                continue
            if not statement:
                raise Fault("empty statement in OBS")
            keyword = statement[0]
            if keyword == "LAYER" and len(statement) > 1:
                layer = statement[1].rstrip(";")
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                obstructed.add(layer)
            elif keyword != "WIDTH":
                raise Fault(f"OBS statement '{' '.join(statement)}' not read")
            statement = []
        else:
            raise Fault("OBS section without END")
    layers = kit_layers()
    unknown = sorted(name for name in obstructed | expected["obstructed"] if name not in layers)
    if unknown:
        raise Fault(f"layers {', '.join(unknown)} are not in the technology LEF")
    routing = {name for name in obstructed if layers[name] == "ROUTING"}
    if routing != expected["obstructed"]:
        raise Fault(f"obstructs {layer_list(routing)}, not {layer_list(expected['obstructed'])} as the manifest states")
    return f"macro {macros[0]}, {layer_list(routing)} obstructed"


def liberty_view(path, expected):
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", open(path, errors="replace").read(), re.MULTILINE)
    if cells != [expected["cell"]]:
        raise Fault(f"Liberty cells {', '.join(cells) or 'none'}, not {expected['cell']}")
    return f"cell {cells[0]}"


def verilog_view(path, expected):
    text = open(path, errors="replace").read()
    modules = re.findall(r"^\s*module\s+([^\s(;]+)", text, re.MULTILINE)
    wanted = [expected["cell"]] + expected["modules"]
    if sorted(modules) != sorted(wanted):
        raise Fault(f"defines modules {', '.join(modules) or 'none'}, not {', '.join(wanted)}")
    found = []
    for name, count in expected["instances"].items():
        instances = re.findall(rf"^\s*{re.escape(name)}\s+([^\s(]+)\s*\(", text, re.MULTILINE)
        if len(instances) != count:
            raise Fault(f"{len(instances)} instances of {name}, not {count}")
        found.append(f"{count} instances of {name}")
    return ", ".join([f"module {' and '.join(modules)}"] + found)


def spef_view(path, expected):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            match = re.match(r"\*DESIGN\s+\"?([^\"\s]+)\"?", line)
            if match:
                if match.group(1) != expected["cell"]:
                    raise Fault(f"SPEF of {match.group(1)}, not {expected['cell']}")
                return f"design {match.group(1)}"
            if number > 50 or line.startswith("*D_NET") or line.startswith("*PORTS"):
                break
    raise Fault("no *DESIGN line in the SPEF header")


# An SDC is named LEVEL_MODE.sdc. Scan shift holds scan_en at 1, and func leaves it free.
def sdc_view(path, expected):
    text = open(path, errors="replace").read()
    mode = os.path.splitext(os.path.basename(path))[0].rsplit("_", 1)[-1]
    if mode not in ("func", "shift"):
        raise Fault("no mode func or shift in the file name")
    design = re.findall(r"^current_design\s+(\S+)", text, re.MULTILINE)
    if design != [expected["cell"]]:
        raise Fault(f"current_design {', '.join(design) or 'missing'}, not {expected['cell']}")
    if not re.search(r"^set_units\s+-time ps\b", text, re.MULTILINE):
        raise Fault("no set_units -time ps")
    if not re.search(r"^create_clock\b", text, re.MULTILINE):
        raise Fault("no create_clock")
    held = re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_ports \{?scan_en\}?\]", text, re.MULTILINE)
    wanted = ["1"] if mode == "shift" else []
    if held != wanted:
        raise Fault(f"scan_en held at {', '.join(held) or 'nothing'} in mode {mode}, not {', '.join(wanted) or 'free'}")
    return f"mode {mode}, scan_en {', '.join(wanted) or 'free'}"


# GDS top cells, read without shapes. Where the manifest asks for partition
# instances, their cell must hold the merged layout, not an empty stand-in.
def gds_view(path, expected):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"no klayout module in {sys.executable}: {error}")
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [expected["cell"]]:
        raise Fault(f"GDS top cells {', '.join(tops) or 'none'}, not {expected['cell']}")
    top = layout.cell(tops[0])
    found = [f"top cell {tops[0]}"]
    for name, count in expected["instances"].items():
        child = layout.cell(name)
        if child is None:
            raise Fault(f"no cell {name} in the GDS")
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == child.cell_index())
        if placed != count:
            raise Fault(f"{placed} instances of {name} in {tops[0]}, not {count}")
        if child.child_cells() == 0:
            raise Fault(f"cell {name} holds no cells, so its layout was not merged")
        found.append(f"{count} instances of {name} with {child.child_cells()} cells")
    return ", ".join(found)


# Insertion delay to the port registers: a header naming the cell and the
# figure in ps on the last line
def insertion_view(path, expected):
    lines = [line.strip() for line in open(path, errors="replace") if line.strip()]
    if not lines or not lines[0].startswith(f"# {expected['cell']}:"):
        raise Fault(f"no header line for {expected['cell']}")
    try:
        value = float(lines[-1])
    except ValueError:
        raise Fault(f"last line '{lines[-1]}' is no insertion delay")
    if not 0 < value < 1000:
        raise Fault(f"insertion delay {value} ps out of range")
    return f"insertion {value} ps"


KINDS = {".insertion": insertion_view, ".lef": lef_view, ".lib": liberty_view, ".v": verilog_view, ".spef": spef_view,
         ".sdc": sdc_view, ".gds": gds_view}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(views, manifest):
    entries = read_manifest(manifest)
    list_path = os.path.join(views, LIST_NAME)
    if not os.path.isfile(list_path):
        raise CannotRun(f"no {LIST_NAME} in {views}: run make handoff")
    try:
        record = json.load(open(list_path))
        listed = {entry["path"]: entry for entry in record["files"]}
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{list_path} cannot be read: {error}")

    failures = []

    def report(name, problem, detail=""):
        if problem:
            failures.append(name)
            print(f"FAIL {name}: {problem}")
        else:
            print(f"ok   {name}: {detail}")

    # The list
    commit = str(record.get("commit", ""))
    if not re.fullmatch(r"[0-9a-f]{40}", commit) or not isinstance(record.get("dirty"), bool):
        report(LIST_NAME, f"no commit and tree state (commit '{commit}', dirty {record.get('dirty')})")
    else:
        report(LIST_NAME, "", f"commit {commit[:12]}, {'dirty' if record['dirty'] else 'clean'}, {len(listed)} files")

    # Files that the manifest does not name
    named = {name for name, expected in entries}
    on_disk = set()
    for folder, subfolders, names in os.walk(views):
        relative = os.path.relpath(folder, views)
        if relative == ".":
            subfolders[:] = [name for name in subfolders if name != WORK_FOLDER]
        on_disk.update(os.path.normpath(os.path.join(relative, name)) for name in names)
    for name in sorted((on_disk | set(listed)) - named - {LIST_NAME}):
        report(name, "written but not in the manifest table")

    # Each view of the manifest
    for name, expected in entries:
        if name == LIST_NAME:
            continue
        path = os.path.join(views, name)
        if not os.path.isfile(path):
            report(name, "missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            report(name, "empty")
            continue
        if name not in listed:
            report(name, f"not in {LIST_NAME}")
            continue
        if listed[name].get("sha256") != sha256(path):
            report(name, f"differs from the file recorded in {LIST_NAME}")
            continue
        kind = KINDS.get(os.path.splitext(name)[1])
        if kind is None:
            report(name, "", f"{size} bytes")
            continue
        if expected["cell"] is None:
            report(name, "the manifest names no cell for it")
            continue
        try:
            report(name, "", kind(path, expected))
        except Fault as fault:
            report(name, str(fault))
        except (OSError, RuntimeError, ValueError) as error:
            report(name, f"cannot be read ({error})")

    if failures:
        print(f"HANDOFF VIEWS FAIL: {len(failures)} of {len(entries)} manifest files and extras")
        return 1
    print(f"HANDOFF VIEWS PASS: {len(entries)} files of the manifest")
    return 0


# Exit 1 when a view fails, 2 when the check cannot run
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--manifest", required=True, help="doc/handoff.rst")
    args = parser.parse_args()
    try:
        return check(args.views, args.manifest)
    except CannotRun as error:
        print(f"HANDOFF CHECK CANNOT RUN: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
