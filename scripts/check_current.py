#!/usr/bin/env python3
"""Supply current check."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

NAME = "current check"
BUCKET = 5.0
TOLERANCE = 0.005
VIA_REACH = 5.0


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_limits(lef_path):
    """Return the layer order, each layer's type and its DC limit."""
    order = []
    types = {}
    limits = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            if match and layer is None:
                layer = match.group(1)
                continue
            if layer is None:
                continue
            if line == f"END {layer}":
                layer = None
                continue
            match = re.match(r"TYPE\s+(\S+)\s*;", line)
            if match:
                types[layer] = match.group(1)
                if match.group(1) in ("ROUTING", "CUT"):
                    order.append(layer)
                continue
            if line.startswith("DCCURRENTDENSITY"):
                # Width and cut-area tables would need a lookup, so they stop the check.
                match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
                if not match:
                    raise ValueError(f"layer {layer}: unsupported form '{line}'")
                limits[layer] = float(match.group(1))
    return order, types, limits


class Shapes:
    """Supply shapes of one net, bucketed by position."""

    def __init__(self):
        self.buckets = {}

    def add(self, key, shape):
        x_min, y_min, x_max, y_max = shape["box"]
        for column in range(math.floor(x_min / BUCKET), math.floor(x_max / BUCKET) + 1):
            for row in range(math.floor(y_min / BUCKET), math.floor(y_max / BUCKET) + 1):
                self.buckets.setdefault((key, column, row), []).append(shape)

    def near(self, key, x, y):
        return self.buckets.get((key, math.floor(x / BUCKET), math.floor(y / BUCKET)), [])


def contains(box, x, y):
    x_min, y_min, x_max, y_max = box
    return (x_min - TOLERANCE <= x <= x_max + TOLERANCE
            and y_min - TOLERANCE <= y <= y_max + TOLERANCE)


def read_shapes(path):
    shapes = Shapes()
    counts = {"wire": 0, "via": 0, "pin": 0}
    with open(path) as file:
        for row in csv.DictReader(file):
            box = tuple(float(row[field]) for field in ("x_min", "y_min", "x_max", "y_max"))
            shape = {"kind": row["kind"], "layer": row["layer"], "box": box,
                     "cuts": int(row["cuts"]), "cut_area": float(row["cut_area"])}
            if row["kind"] == "via":
                shapes.add(("via", row["bottom"], row["top"]), shape)
            else:
                shapes.add(("wire", row["layer"]), shape)
            counts[row["kind"]] += 1
    return shapes, counts


def wire_width(shape, x0, y0, x1, y1):
    """Width of a shape across the direction of a segment."""
    x_min, y_min, x_max, y_max = shape["box"]
    if y0 == y1 and x0 != x1:
        return y_max - y_min
    if x0 == x1 and y0 != y1:
        return x_max - x_min
    return min(x_max - x_min, y_max - y_min)


def match_wire(shapes, layer, x0, y0, x1, y1):
    # Overlapping shapes conduct together, so the widest one that holds the
    # whole segment is taken. A cell's pin joins its rail off the rail's
    # axis, so such a link is judged by the shape at either end.
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    best = None
    for shape in shapes.near(("wire", layer), middle_x, middle_y):
        if contains(shape["box"], x0, y0) and contains(shape["box"], x1, y1):
            width = wire_width(shape, x0, y0, x1, y1)
            if best is None or width > best:
                best = width
    if best is not None:
        return best
    for x, y in ((x0, y0), (x1, y1)):
        for shape in shapes.near(("wire", layer), x, y):
            if contains(shape["box"], x, y):
                width = wire_width(shape, x0, y0, x1, y1)
                if best is None or width > best:
                    best = width
    return best


def box_distance(box, x, y):
    x_min, y_min, x_max, y_max = box
    return math.hypot(max(x_min - x, 0.0, x - x_max), max(y_min - y, 0.0, y - y_max))


def match_via(shapes, bottom, top, x0, y0, x1, y1):
    """Via nearest to either end of a via segment."""
    # The solver moves a via's nodes onto nodes of the wires that it joins,
    # up to a few microns away, so the nearest via of the same two layers is
    # taken within VIA_REACH.
    best = None
    for x, y in ((x0, y0), (x1, y1)):
        column = math.floor(x / BUCKET)
        row = math.floor(y / BUCKET)
        for near_column in (column - 1, column, column + 1):
            for near_row in (row - 1, row, row + 1):
                for shape in shapes.buckets.get((("via", bottom, top), near_column, near_row), []):
                    distance = box_distance(shape["box"], x, y)
                    if distance <= VIA_REACH and (best is None or distance < best[0]):
                        best = (distance, shape)
    return None if best is None else best[1]


def check_report(report_path, def_path):
    """The currents must come from the layout whose shapes are read."""
    if not os.path.isfile(report_path):
        return f"no sign-off report {report_path}"
    if not os.path.isfile(def_path):
        return f"no DEF {def_path}"
    with open(report_path) as file:
        report = json.load(file)
    inputs = report.get("inputs", {})
    recorded = [digest for path, digest in inputs.items() if os.path.basename(path) == os.path.basename(def_path)]
    if not recorded:
        return f"the report names no input {os.path.basename(def_path)}"
    with open(def_path, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    if digest not in recorded:
        return f"{def_path} differs from the layout that the report's run read"
    say(f"{def_path} is the layout of the report's run")
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare supply currents with the technology LEF's DC limits.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv of the grid analysis")
    parser.add_argument("--shapes", required=True, help="folder with NET.shapes.csv of the same layout")
    parser.add_argument("--report", help="sign-off report.json of the run that wrote the currents")
    parser.add_argument("--def", dest="def_path", help="DEF that the run read, beside the shapes' database")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--level", default="")
    args = parser.parse_args()

    misses = []
    level = f"{args.level}: " if args.level else ""

    # Read the limits
    try:
        order, types, limits = read_limits(args.lef)
    except (OSError, ValueError) as error:
        say(f"cannot read the limits: {error}")
        say("FAIL")
        return 1
    say(f"limits from {args.lef}: " + ", ".join(f"{layer} {limits[layer]:g}" for layer in order if layer in limits))
    say("routing layers in mA per um of width, cut layers in mA per um2 of cut")

    # Match the currents to the layout
    if args.report or args.def_path:
        if not (args.report and args.def_path):
            misses.append("--report and --def go together")
        else:
            problem = check_report(args.report, args.def_path)
            if problem:
                misses.append(problem)

    worst = {}
    cut_worst = {}
    for net in args.nets.split(","):
        current_path = os.path.join(args.ir, f"{net}.current.csv")
        shapes_path = os.path.join(args.shapes, f"{net}.shapes.csv")
        missing = [path for path in (current_path, shapes_path) if not os.path.isfile(path)]
        if missing:
            misses.append(f"{net}: missing {', '.join(missing)}")
            continue
        shapes, counts = read_shapes(shapes_path)
        say(f"{level}{net}: {counts['wire']} wires, {counts['via']} vias and {counts['pin']} pin shapes")

        segments = 0
        unmatched = {}
        with open(current_path) as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                misses.append(f"{net}: {current_path} has no current column")
                continue
            for row in reader:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
                milliamperes = abs(float(amperes)) * 1000.0
                segments += 1
                if layer0 == layer1:
                    layer = layer0
                    width = match_wire(shapes, layer, x0, y0, x1, y1)
                    if not width:
                        unmatched[layer] = unmatched.get(layer, 0) + 1
                        continue
                    density = milliamperes / width
                    where = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
                else:
                    bottom, top = sorted((layer0, layer1), key=order.index)
                    between = order[order.index(bottom) + 1:order.index(top)]
                    layer = between[0] if len(between) == 1 else f"{bottom}-{top}"
                    via = match_via(shapes, bottom, top, x0, y0, x1, y1)
                    if not via or not via["cuts"] or not via["cut_area"]:
                        unmatched[layer] = unmatched.get(layer, 0) + 1
                        continue
                    per_cut = milliamperes / via["cuts"]
                    density = per_cut / via["cut_area"]
                    where = f"({x0:.2f}, {y0:.2f}), {via['cuts']} cuts"
                if layer not in limits:
                    unmatched[layer] = unmatched.get(layer, 0) + 1
                    continue
                ratio = density / limits[layer]
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, net, density, milliamperes, where)
                if layer0 != layer1:
                    cut_ratio = per_cut / limits[layer]
                    cut_worst[layer] = max(cut_worst.get(layer, 0.0), cut_ratio)
                if ratio > 1.0:
                    unit = "mA/um2" if layer0 != layer1 else "mA/um"
                    misses.append(f"{net} {layer}: {density:.4g} {unit} at {where}, over {limits[layer]:g}")

        say(f"{level}{net}: {segments} segments read")
        for layer, count in sorted(unmatched.items()):
            misses.append(f"{net}: {count} segments on {layer} match no shape or limit")

    # Report the worst ratio of each layer
    for layer in order:
        if layer in worst:
            ratio, net, density, milliamperes, where = worst[layer]
            unit = "mA/um2" if types.get(layer) == "CUT" else "mA/um"
            say(f"{level}{layer}: worst {ratio:.4f} of the limit, {density:.4g} {unit} "
                f"({milliamperes:.4g} mA) on {net} at {where}")
    # The LEF reference gives a cut layer's value per um2 of cut, which the
    # verdict takes. Read per cut, the same values are looser for cuts below
    # 1 um2, and that reading is shown beside the verdict.
    if cut_worst:
        say("per cut instead: " + ", ".join(f"{layer} {ratio:.4f}" for layer, ratio in cut_worst.items()))

    # Give the verdict
    if misses:
        for miss in misses[:30]:
            say(f"miss: {miss}")
        say(f"{len(misses)} misses")
        say("FAIL")
        return 1
    if not worst:
        say("no segment was judged")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
