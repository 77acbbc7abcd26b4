#!/usr/bin/env python3
"""Hand-off manifest and file checks."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
ENGINE = "t1_engine"
ENGINE_COUNT = 4
LATENCY_SLEW = 0.1


def level_files(folder, design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    names += [f"{design}_{corner}.lib" for corner in CORNERS]
    names += [f"{design}_{corner}.spef" for corner in CORNERS]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    return [f"{folder}/{name}" for name in names]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
        state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff manifest: no commit to name: {error}")
    return head.stdout.strip() + (" with local changes" if state.stdout.strip() else "")


# A level is named FOLDER or FOLDER:DESIGN, where the folder under the
# hand-off holds the design's views. A folder other than the design's name
# ends in a suffix, such as _eco2, which pairs a top with its engine.
def parse_name(name):
    folder, _, design = name.partition(":")
    design = design or folder
    if not folder.startswith(design):
        sys.exit(f"handoff: the folder {folder} does not begin with its design's name {design}")
    return folder, design


def parse_levels(pairs):
    levels = {}
    for pair in pairs:
        name, _, source = pair.partition("=")
        if not source:
            sys.exit(f"handoff: give a level as FOLDER[:DESIGN]=SOURCE, not '{pair}'")
        levels[parse_name(name)] = source
    return levels


# Manifest

def write_manifest(args):
    levels = parse_levels(args.level)
    rows = []
    for (folder, design), source in levels.items():
        database = os.path.join(source, "final.odb")
        if not os.path.isfile(database):
            sys.exit(f"handoff manifest: no routed database {database}")
        database_hash = sha256(database)
        for name in level_files(folder, design):
            path = os.path.join(args.out, name)
            if not os.path.isfile(path):
                sys.exit(f"handoff manifest: {path} is missing")
            rows.append((name, str(os.path.getsize(path)), sha256(path), folder, database, database_hash))
            print(f"handoff manifest: {name} {rows[-1][1]} bytes")
    lines = [
        "# hinterland-T1 hand-off",
        f"# commit {commit()}",
        f"# run {args.run or 'not named'}",
        f"# extraction rules {args.rules} sha256 {sha256(args.rules)}",
        "# file\tbytes\tsha256\tlevel\tsource database\tsource sha256",
    ]
    lines += ["\t".join(row) for row in rows]
    with open(os.path.join(args.out, "manifest.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(rows)} files in {os.path.join(args.out, 'manifest.tsv')}")


# Checks of single files

def read_manifest(out):
    path = os.path.join(out, "manifest.tsv")
    if not os.path.isfile(path):
        return None, [f"{path} is missing"]
    entries = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                problems.append(f"manifest line {number} has {len(fields)} fields, not 6")
                continue
            entries[fields[0]] = fields
    return entries, problems


def die_size(def_path):
    with open(def_path) as handle:
        units = None
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    return None


def lef_size(lef_path, level):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {level}\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def clock_latency(lib_path):
    """{pin: {'min': values, 'max': values, 'index': slews}} from the clock tree arcs of a timing model."""
    with open(lib_path) as handle:
        text = handle.read()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\((\w+)\) \{\s*variable_1 : input_net_transition;'
                                               r'\s*index_1\("([^"]+)"\);\s*\}', text)}
    found = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for kind, template, values in re.findall(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{'
                                                 r'\s*values\("([^"]+)"\);', body):
            if template not in templates:
                raise ValueError(f"{lib_path}: no slew template {template}")
            found.setdefault(pin, {"index": templates[template]})[kind] = [float(value) for value in values.split(",")]
    return found


def gds_fingerprint(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return cell.child_instances(), shapes


def check_gds(out, levels, problems):
    try:
        import klayout.db as db
    except ImportError as error:
        problems.append(f"the GDS check needs KLayout's Python module: {error}")
        return
    layouts = {}
    for folder, design in levels:
        path = os.path.join(out, folder, f"{design}.gds")
        if not os.path.isfile(path):
            continue
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [design]:
            problems.append(f"{path} has the top cells {tops}, not {design} alone")
            continue
        layouts[folder] = layout
        print(f"handoff check: {path} has the top cell {design}")

    # Compare the engines merged into each top with the engine handed off
    # beside it, the one whose folder has the same suffix
    for folder, design in levels:
        if design == ENGINE or folder not in layouts:
            continue
        engine_folder = ENGINE + folder[len(design):]
        if engine_folder not in layouts:
            if (engine_folder, ENGINE) not in levels:
                problems.append(f"{folder} is handed off without its engine {engine_folder}")
            continue
        engine = layouts[engine_folder]
        reference = gds_fingerprint(engine, engine.cell(ENGINE))
        layout = layouts[folder]
        placed = [inst for inst in layout.cell(design).each_inst() if inst.cell.name == ENGINE]
        if len(placed) != ENGINE_COUNT:
            problems.append(f"{folder}/{design}.gds places {len(placed)} {ENGINE} cells, not {ENGINE_COUNT}")
            continue
        merged = gds_fingerprint(layout, layout.cell(ENGINE))
        if merged != reference:
            problems.append(f"the {ENGINE} cell in {folder}/{design}.gds differs from {engine_folder}/{ENGINE}.gds "
                            f"({merged[0]} against {reference[0]} instances, shapes on "
                            f"{len(merged[1])} against {len(reference[1])} layers)")
            continue
        print(f"handoff check: the {ENGINE_COUNT} {ENGINE} cells in {folder}/{design}.gds equal "
              f"{engine_folder}/{ENGINE}.gds ({reference[0]} instances, {sum(reference[1].values())} shapes of its own)")


def check(args):
    levels = [parse_name(name) for name in args.level]
    problems = []
    entries, manifest_problems = read_manifest(args.out)
    problems += manifest_problems

    # Every file present, non-empty and as the manifest lists it
    for folder, design in levels:
        for name in level_files(folder, design):
            path = os.path.join(args.out, name)
            if not os.path.isfile(path):
                problems.append(f"{path} is missing")
                continue
            size = os.path.getsize(path)
            if size == 0:
                problems.append(f"{path} is empty")
                continue
            if entries is None:
                continue
            if name not in entries:
                problems.append(f"the manifest does not list {name}")
            elif entries[name][1] != str(size) or entries[name][2] != sha256(path):
                problems.append(f"{name} differs from its manifest entry")
            else:
                print(f"handoff check: {name} {size} bytes, as listed")

    # Abstract of the routed die
    for folder, design in levels:
        lef = os.path.join(args.out, folder, f"{design}.lef")
        if not os.path.isfile(lef) or entries is None or f"{folder}/{design}.lef" not in entries:
            continue
        source_def = os.path.join(os.path.dirname(entries[f"{folder}/{design}.lef"][4]), "final.def")
        size = lef_size(lef, design)
        die = die_size(source_def) if os.path.isfile(source_def) else None
        if size is None:
            problems.append(f"{lef} has no MACRO {design} with a SIZE")
        elif die is None:
            problems.append(f"no die area in {source_def}")
        elif max(abs(size[0] - die[0]), abs(size[1] - die[1])) > 0.005:
            problems.append(f"{lef} gives {size[0]} x {size[1]} um, the routed die is {die[0]} x {die[1]} um")
        else:
            print(f"handoff check: {folder}/{design}.lef is {size[0]} x {size[1]} um, as the routed die")

    # Clock latency that each timing model gives
    for folder, design in levels:
        for corner in CORNERS:
            lib = os.path.join(args.out, folder, f"{design}_{corner}.lib")
            if not os.path.isfile(lib):
                continue
            try:
                latency = clock_latency(lib)
            except ValueError as error:
                problems.append(str(error))
                continue
            if not latency:
                problems.append(f"{lib} has no clock tree arcs")
            for pin, tables in sorted(latency.items()):
                if "min" not in tables or "max" not in tables:
                    problems.append(f"{lib}: {pin} lacks a min or max clock tree arc")
                    continue
                slews = tables["index"]
                near = min(range(len(slews)), key=lambda index: abs(slews[index] - LATENCY_SLEW))
                for index in sorted({0, near}):
                    print(f"handoff check: {folder} {corner} {pin} clock latency {tables['min'][index]:.3f} to "
                          f"{tables['max'][index]:.3f} ns at an input slew of {slews[index]:g} ns")

    check_gds(args.out, levels, problems)

    for problem in problems:
        print(f"handoff check: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("handoff check: files PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    manifest = commands.add_parser("manifest", help="write manifest.tsv")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--level", action="append", required=True, help="FOLDER[:DESIGN]=SOURCE folder")
    manifest.add_argument("--rules", required=True)
    manifest.add_argument("--run", default="")
    files = commands.add_parser("check", help="check the files against the manifest")
    files.add_argument("--out", required=True)
    files.add_argument("--level", action="append", required=True, help="FOLDER[:DESIGN]")
    args = parser.parse_args()
    if args.command == "manifest":
        write_manifest(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
