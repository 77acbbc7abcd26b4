#!/usr/bin/env python3
"""Strict antenna check."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

PASS, MARKERS, BROKEN = 0, 1, 2

# Rules of the kit's antenna deck
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

# Edits that make the deck strict
# No net gets the relaxed limits of Ant.e and Ant.f, and a layer's area counts
# on a net unless a diode joins that net through the layer or one below it.
# A diode that only a higher metal joins therefore protects nothing, as on the
# wafer while the lower metals are etched.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)


def fail(message):
    print(f"antenna strict: {message}")
    print("antenna strict check: FAIL, the check could not run")
    sys.exit(BROKEN)


# Derive the strict deck from the kit's
def derive_deck(source, target):
    if not os.path.isfile(source):
        fail(f"no kit deck {source}")
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)

    # Point the deck at the kit's rule values, since the copy lies elsewhere
    rule_dir = os.path.dirname(os.path.abspath(source))
    text, count = SCRIPT_DIR.subn(f"  script_dir = '{rule_dir}'", text)
    if count != 1:
        fail(f"the kit deck sets script_dir {count} times, not once")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"antenna strict: deck {target} derived from {source}")


# Run the deck in batch
def run_deck(deck, gds, top, report, threads, log):
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    print(f"antenna strict: running the deck on {gds} ({top}) with {threads} threads, log {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"klayout could not start: {error}")
    seconds = time.monotonic() - start
    print(f"antenna strict: deck ran {seconds:.0f} s ({seconds / 60:.1f} min)")
    if status != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-10:]), end="")
        fail(f"klayout exited with {status}")
    return seconds


# Count the markers of each rule in the report database
def read_report(report, top):
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {report} cannot be parsed: {error}")
    if root.tag != "report-database":
        fail(f"report {report} is no report database")
    if root.findtext("top-cell") != top:
        fail(f"report {report} is for top cell {root.findtext('top-cell')}, not {top}")

    categories = [element.findtext("name") for element in root.findall("./categories/category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"report {report} lacks the rules {' '.join(missing)}")
    unknown = [name for name in categories if name not in RULES]
    if unknown:
        fail(f"report {report} holds unknown rules {' '.join(unknown)}")

    counts = dict.fromkeys(RULES, 0)
    places = []
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            fail(f"report {report} has a marker of unknown rule '{category}'")
        counts[category] += 1
        places.append((category, item.findtext("cell") or "", item.findtext("./values/value") or ""))
    return counts, places


# Tell whether a marker of the top cell lies inside a box
def inside(value, box):
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", value)]
    left, bottom, right, top = box
    return bool(points) and all(left <= x <= right and bottom <= y <= top for x, y in points)


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck, made strict, on a GDS")
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--label", default="top")
    parser.add_argument("--inside", help="x1,y1,x2,y2 in um, to count the top cell's markers inside")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    derive_deck(args.kit_deck, deck)
    seconds = run_deck(deck, args.gds, args.top, report, args.threads, os.path.join(args.out, "klayout.log"))
    counts, places = read_report(report, args.top)

    # Print every rule and the first markers
    for rule in RULES:
        print(f"antenna strict: {args.label}: {rule}: {counts[rule]} markers")
    cells = sorted({cell for _, cell, _ in places})
    for cell in cells:
        print(f"antenna strict: {args.label}: {sum(1 for place in places if place[1] == cell)} markers in cell {cell}")
    if args.inside:
        box = [float(number) for number in args.inside.split(",")]
        count = sum(1 for _, cell, value in places if cell == args.top and inside(value, box))
        print(f"antenna strict: {args.label}: {count} markers of {args.top} inside {args.inside}")
    for category, cell, value in places[:20]:
        print(f"antenna strict: marker {category} in {cell}: {value[:160]}")
    if len(places) > 20:
        print(f"antenna strict: {len(places) - 20} more markers in {report}")
    total = sum(counts.values())
    if total:
        print(f"antenna strict {args.label} check: FAIL, {total} markers, {seconds:.0f} s")
        return MARKERS
    print(f"antenna strict {args.label} check: PASS, no marker in {len(RULES)} rules, {seconds:.0f} s")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
