#!/usr/bin/env python3
# Derive the updated kit

import argparse
import os
import re
import sys

BANNED = ["sg13g2_buf_16", "sg13g2_inv_16", "sg13g2_mux4_1", "sg13g2_dlygate4sd1_1"]
CAPACITANCE_SCALE = 1.10
CORNER_SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


def scaled(value):
    return float(f"{value * CAPACITANCE_SCALE:.6g}")


def number_text(value):
    return f"{value:.6g}"


class Changes:
    def __init__(self):
        self.lines = []

    def add(self, place, item, old, new):
        line = f"{place}\t{item}\t{old}\t{new}"
        self.lines.append(line)
        print(f"derive kit: change: {line}", flush=True)


# Read the technology LEF's layers
def read_tech_lef(path):
    layers = []
    current = None
    with open(path) as file:
        for raw in file:
            line = raw.split("#", 1)[0].strip()
            if current is None:
                match = re.fullmatch(r"LAYER\s+(\S+)", line)
                if match:
                    current = {"name": match.group(1)}
                continue
            if line == f"END {current['name']}":
                layers.append(current)
                current = None
                continue
            for key, pattern in (
                ("type", r"TYPE\s+(\S+)\s*;"),
                ("width", rf"WIDTH\s+({NUMBER})\s*;"),
                ("rpersq", rf"RESISTANCE\s+RPERSQ\s+({NUMBER})\s*;"),
                ("resistance", rf"RESISTANCE\s+({NUMBER})\s*;"),
                ("cpersqdist", rf"CAPACITANCE\s+CPERSQDIST\s+({NUMBER})\s*;"),
                ("edge", rf"EDGECAPACITANCE\s+({NUMBER})\s*;"),
            ):
                match = re.fullmatch(pattern, line)
                if match:
                    current[key] = match.group(1) if key == "type" else float(match.group(1))
    if current is not None:
        raise KitError(f"{path}: layer {current['name']} has no END")
    routing = [layer for layer in layers if layer.get("type") == "ROUTING"]
    cuts = [layer for layer in layers if layer.get("type") == "CUT"]
    if not routing or not cuts:
        raise KitError(f"{path}: no routing or no cut layers found")
    return routing, cuts


# Scale the capacitance tables of the extraction rules
# A table row holds the spacing, the coupling and fringe capacitance, and the
# resistance. Rows of the RESOVER tables hold resistance alone.
def derive_rules(path, layer_names, factors, changes):
    with open(path) as file:
        lines = file.read().split("\n")

    count_match = re.search(r"^LayerCount\s+(\d+)\s*$", "\n".join(lines[:20]), re.M)
    if not count_match:
        raise KitError(f"{path}: no LayerCount line")
    if int(count_match.group(1)) != len(layer_names):
        raise KitError(f"{path}: LayerCount {count_match.group(1)} against {len(layer_names)} routing layers in the LEF")

    header = re.compile(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\s+\d+(?:\s+UNDER\s+\d+)?")
    dist = re.compile(rf"DIST\s+count\s+(\d+)\s+width\s+({NUMBER})")
    row = re.compile(rf"({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})(\s+)({NUMBER})\s*")
    scaled_values = dict.fromkeys(factors, 0)
    tables = 0
    table = None
    rows_left = 0
    output = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if rows_left:
            match = row.fullmatch(text)
            if not match:
                raise KitError(f"{path}:{number}: unparsed table row '{text}'")
            rows_left -= 1
            layer, name, resistance_table = table
            if layer in factors and not resistance_table:
                parts = list(match.groups())
                for index, label in ((2, "coupling"), (4, "fringe")):
                    old = float(parts[index])
                    if old != 0.0:
                        new = float(f"{old * factors[layer]:.6g}")
                        parts[index] = number_text(new)
                        scaled_values[layer] += 1
                        if changes is not None:
                            changes.add(f"rules {layer_names[layer - 1]}", f"{name} spacing {parts[0]} {label}",
                                        match.group(index + 1), parts[index])
                line = line[: len(line) - len(line.lstrip())] + "".join(parts)
            output.append(line)
            continue
        match = header.fullmatch(text)
        if match:
            layer = int(match.group(1))
            if not 1 <= layer <= len(layer_names):
                raise KitError(f"{path}:{number}: layer {layer} outside the LayerCount")
            table = (layer, text, match.group(2) == "RESOVER")
        else:
            match = dist.fullmatch(text)
            if match:
                if table is None:
                    raise KitError(f"{path}:{number}: a DIST table outside any section")
                rows_left = int(match.group(1))
                tables += 1
            elif text == "END DIST":
                table = None
        output.append(line)
    if rows_left:
        raise KitError(f"{path}: the file ends inside a table")

    # Require every scaled layer to have been found
    for layer, count in scaled_values.items():
        if not count:
            raise KitError(f"{path}: no capacitance was scaled on layer {layer} ({layer_names[layer - 1]})")
        print(f"derive kit: rules: {layer_names[layer - 1]}: {count} capacitance values scaled", flush=True)
    print(f"derive kit: rules: {tables} tables read", flush=True)
    return "\n".join(output)


# Scale the wire values of the placement and routing estimates
def derive_set_rc(path, routing, cuts, changes):
    layer_line = re.compile(rf"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+({NUMBER})\s+-capacitance\s+({NUMBER})")
    wire_line = re.compile(rf"set_wire_rc\s+-(signal|clock)\s+-resistance\s+({NUMBER})\s+-capacitance\s+({NUMBER})")
    via_line = re.compile(rf"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+({NUMBER})")
    layers = {}
    wires = {}
    vias = {}
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            text = raw.strip()
            if not text or text.startswith("#"):
                continue
            for pattern, table in ((layer_line, layers), (wire_line, wires), (via_line, vias)):
                match = pattern.fullmatch(text)
                if match:
                    if match.group(1) in table:
                        raise KitError(f"{path}:{number}: a second line for {match.group(1)}")
                    table[match.group(1)] = match.groups()[1:]
                    break
            else:
                raise KitError(f"{path}:{number}: unparsed line '{text}'")

    # Check the platform's layer lines
    by_name = {layer["name"]: layer for layer in routing}
    estimated = [layer["name"] for layer in routing[:5]]
    top_metal = routing[5]["name"]
    if sorted(layers) != sorted(estimated):
        raise KitError(f"{path}: layer lines for {sorted(layers)}, expected {estimated}")
    if sorted(wires) != ["clock", "signal"]:
        raise KitError(f"{path}: wire lines for {sorted(wires)}, expected signal and clock")

    # Derive the missing layer from the LEF, in kohm/um and pF/um
    def from_lef(layer):
        for key in ("width", "rpersq", "cpersqdist", "edge"):
            if key not in layer:
                raise KitError(f"technology LEF: {layer['name']} has no {key}")
        resistance = layer["rpersq"] / layer["width"] / 1000.0
        capacitance = layer["cpersqdist"] * layer["width"] + 2 * layer["edge"]
        return resistance, capacitance

    # Hold the platform's units to the LEF's on the layers that have both
    # Platform values come from a correlation and differ from the LEF's by up
    # to five times, so only a unit slip (a thousand times) is caught here.
    for name in estimated[1:]:
        resistance, capacitance = from_lef(by_name[name])
        for label, platform, lef in (("resistance", float(layers[name][0]), resistance),
                                     ("capacitance", float(layers[name][1]), capacitance)):
            ratio = platform / lef
            print(f"derive kit: estimates: {name} {label} {platform:.4g} against the LEF's {lef:.4g} ({ratio:.2f} times)",
                  flush=True)
            if not 0.1 <= ratio <= 10:
                raise KitError(f"{path}: {name} {label} is {ratio:.3g} times the LEF's, a unit mismatch")

    lines = ["# Wire values of the kit update, derived by scripts/derive_kit.py", ""]
    lines.append("# Layers")
    for name in estimated:
        resistance, capacitance = layers[name]
        new = number_text(scaled(float(capacitance)))
        changes.add(f"estimates {name}", "capacitance", capacitance, new)
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {new}")
    resistance, capacitance = from_lef(by_name[top_metal])
    new = number_text(scaled(capacitance))
    changes.add(f"estimates {top_metal}", "resistance", "none", number_text(resistance))
    changes.add(f"estimates {top_metal}", "capacitance", "none", new)
    lines.append(f"set_layer_rc -layer {top_metal} -resistance {number_text(resistance)} -capacitance {new}")

    lines += ["", "# Wires without a layer"]
    for kind in ("signal", "clock"):
        resistance, capacitance = wires[kind]
        new = number_text(scaled(float(capacitance)))
        changes.add(f"estimates {kind} wire", "capacitance", capacitance, new)
        lines.append(f"set_wire_rc -{kind} -resistance {resistance} -capacitance {new}")

    # Take every cut's resistance from the LEF, in kohm
    lines += ["", "# Cuts, at the technology LEF's resistance"]
    found = set()
    for cut in cuts:
        if "resistance" not in cut:
            continue
        new = number_text(cut["resistance"] / 1000.0)
        changes.add(f"estimates {cut['name']}", "resistance", vias.get(cut["name"], ("none",))[0], new)
        lines.append(f"set_layer_rc -via {cut['name']} -resistance {new}")
        found.add(cut["name"])
    missing = sorted(set(vias) - found)
    if missing:
        raise KitError(f"technology LEF: no cut resistance for {', '.join(missing)}")
    return "\n".join(lines) + "\n"


# Split a Liberty text into its cell groups
# Strings and comments are skipped, so that a brace inside them is not counted.
def liberty_cells(text, path):
    comment = re.compile(r"/\*.*?\*/", re.S)
    token = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|[{};]', re.S)
    cell_header = re.compile(r"\s*cell\s*\(\s*\"?([^\s\"()]+)\"?\s*\)\s*")
    depth = 0
    statement_start = 0
    cells = []
    group = None
    for match in token.finditer(text):
        symbol = match.group()
        if symbol.startswith(('"', "/")):
            continue
        if symbol == "{":
            depth += 1
            header_text = text[statement_start:match.start()]
            header = cell_header.fullmatch(comment.sub(" ", header_text))
            if depth == 2 and header:
                keyword = statement_start + list(re.finditer(r"\bcell\s*\(", header_text))[-1].start()
                line_start = text.rfind("\n", 0, keyword) + 1
                if text[line_start:keyword].strip():
                    line_start = keyword
                group = (header.group(1), line_start)
        elif symbol == "}":
            depth -= 1
            if depth < 0:
                raise KitError(f"{path}: a closing brace without an opening one at offset {match.start()}")
            if depth == 1 and group:
                end = match.end()
                if text.startswith("\n", end):
                    end += 1
                cells.append((group[0], group[1], end))
                group = None
        statement_start = match.end()
    if depth != 0:
        raise KitError(f"{path}: {depth} braces left open at the end")
    if not cells:
        raise KitError(f"{path}: no cell groups found")
    return cells


def derive_liberty(path, changes):
    with open(path) as file:
        text = file.read()
    cells = liberty_cells(text, path)
    names = [name for name, _, _ in cells]
    for name in BANNED:
        if names.count(name) != 1:
            raise KitError(f"{path}: the banned cell {name} is found {names.count(name)} times")

    # Remove the banned groups, last first
    output = text
    for name, start, end in reversed(cells):
        if name in BANNED:
            output = output[:start] + output[end:]
            changes.add(f"liberty {os.path.basename(path)}", f"cell {name}", "present", "removed")
    output = f"/* The kit's library without {', '.join(BANNED)}, derived by scripts/derive_kit.py */\n" + output

    # Parse the result again
    kept = [name for name, _, _ in liberty_cells(output, path + " (derived)")]
    expected = [name for name in names if name not in BANNED]
    if kept != expected:
        raise KitError(f"{path}: the derived library has cells {len(kept)}, expected {len(expected)}")
    for name in BANNED:
        if re.search(rf"\b{name}\b", output.split("\n", 1)[1]):
            raise KitError(f"{path}: {name} is still named in the derived library")
    print(f"derive kit: liberty: {os.path.basename(path)}: {len(names)} cells, {len(kept)} kept", flush=True)
    return output, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="extraction rules of the kit")
    parser.add_argument("--set-rc", required=True, help="wire values of the platform")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="standard-cell Liberty, once for each corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changes = Changes()
    try:
        for path in [args.rules, args.set_rc, args.tech_lef] + args.lib:
            if not os.path.isfile(path):
                raise KitError(f"missing input {path}")
        routing, cuts = read_tech_lef(args.tech_lef)
        if len(routing) != 7:
            raise KitError(f"{args.tech_lef}: {len(routing)} routing layers, expected 7")
        layer_names = [layer["name"] for layer in routing]
        print(f"derive kit: layers {' '.join(layer_names)}; capacitance times {CAPACITANCE_SCALE} on layers 1 to 6",
              flush=True)

        update = dict.fromkeys(range(1, 7), CAPACITANCE_SCALE)
        outputs = {"rcx_patterns.rules": derive_rules(args.rules, layer_names, update, changes),
                   "set_rc.tcl": derive_set_rc(args.set_rc, routing, cuts, changes)}

        # Rules of each corner for sign-off
        # Sign-off scales the kit's nominal rules by 1.12 at the slow corner and
        # 0.88 at the fast one, but takes a project's own rules as given, so the
        # derived rules are written once more with those factors on every layer.
        for corner, factor in CORNER_SCALES.items():
            print(f"derive kit: rules of the {corner} corner, capacitance times {factor} on top of the update", flush=True)
            corner_factors = {layer: update.get(layer, 1.0) * factor for layer in range(1, len(layer_names) + 1)}
            outputs[f"rcx_patterns_{corner}.rules"] = derive_rules(args.rules, layer_names, corner_factors, None)
        kept_cells = None
        for path in args.lib:
            outputs[os.path.basename(path)], kept = derive_liberty(path, changes)
            if kept_cells is not None and sorted(kept) != kept_cells:
                raise KitError(f"{path}: its cells differ from those of {args.lib[0]}")
            kept_cells = sorted(kept)
        outputs["banned.txt"] = "\n".join(BANNED) + "\n"
        outputs["cells.txt"] = "\n".join(kept_cells) + "\n"
    except (KitError, OSError) as error:
        print(f"derive kit: FAIL: {error}")
        return 1

    # Write the outputs once every input has been derived
    os.makedirs(args.out, exist_ok=True)
    for name, text in outputs.items():
        with open(os.path.join(args.out, name), "w") as file:
            file.write(text)
    with open(os.path.join(args.out, "changes.txt"), "w") as file:
        file.write("place\titem\told\tnew\n")
        file.write("\n".join(changes.lines) + "\n")
    print(f"derive kit: {len(changes.lines)} changes, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
