#!/usr/bin/env python3
# ECO layout against its start layout

import argparse
import math
import re
import shlex
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from count_banned import BANNED  # noqa: E402

CHANGED_LIMIT = Fraction(5)
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTION = re.compile(r"^([A-Z]+)\s+(\d+)\s*;$")


class DefError(Exception):
    pass


def say(text):
    print(f"eco check: {text}", flush=True)


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None

    def place(self):
        return (self.x, self.y, self.orient)

    def where(self):
        if self.x is None:
            return self.status
        return f"{self.status} ({self.x} {self.y}) {self.orient}"


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.special = False
        self.direction = None
        self.use = None
        self.ports = []


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die_area = None
        self.components = {}
        self.pins = {}


# Tokens of one DEF entry, read from the front
class Tokens:
    def __init__(self, items, where):
        self.items = items
        self.index = 0
        self.where = where

    def more(self):
        return self.index < len(self.items)

    def peek(self):
        return self.items[self.index] if self.more() else None

    def take(self, what="a token"):
        if not self.more():
            self.fail(f"ends where {what} was expected")
        self.index += 1
        return self.items[self.index - 1]

    def expect(self, word):
        token = self.take(f"'{word}'")
        if token != word:
            self.fail(f"has '{token}' where '{word}' was expected")

    def number(self, previous=None):
        token = self.take("a number")
        if token == "*" and previous is not None:
            return previous
        try:
            return int(token)
        except ValueError:
            try:
                value = float(token)
            except ValueError:
                self.fail(f"has '{token}' where a number was expected")
            if not math.isfinite(value):
                self.fail(f"has '{token}' where a number was expected")
            return value

    def point(self, previous=None):
        self.expect("(")
        x = self.number(previous[0] if previous else None)
        y = self.number(previous[1] if previous else None)
        self.expect(")")
        return (x, y)

    def orient(self):
        token = self.take("an orientation")
        if token not in ORIENTS:
            self.fail(f"has '{token}' where an orientation was expected")
        return token

    def skip_to_plus(self):
        while self.more() and self.peek() != "+":
            self.index += 1

    def fail(self, text):
        raise DefError(f"{self.where} {text}")


def split_entry(text):
    if '"' in text:
        return shlex.split(text, posix=False)
    return text.split()


# Components
def parse_component(tokens):
    tokens.expect("-")
    component = Component(tokens.take("a name"), tokens.take("a master"))
    placed = False
    while tokens.more():
        tokens.expect("+")
        key = tokens.take("a keyword")
        if key in ("PLACED", "FIXED", "COVER"):
            if placed:
                tokens.fail("is placed twice")
            placed = True
            component.status = key
            component.x, component.y = tokens.point()
            component.orient = tokens.orient()
        elif key == "UNPLACED":
            if placed:
                tokens.fail("is placed twice")
            placed = True
        elif key in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
            tokens.take(f"a value of {key}")
        elif key == "HALO":
            if tokens.peek() == "SOFT":
                tokens.take()
            for _ in range(4):
                tokens.number()
        elif key == "ROUTEHALO":
            tokens.number()
            tokens.take("a layer")
            tokens.take("a layer")
        elif key == "PROPERTY":
            tokens.take("a property name")
            tokens.take("a property value")
            tokens.skip_to_plus()
        else:
            tokens.fail(f"has an unknown keyword '+ {key}'")
    return component


# Pins
PIN_VALUES = {"DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"}
PIN_ANTENNA = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
               "ANTENNAPINMAXCUTCAR"}


def transform(point, origin, orient):
    x, y = point
    x, y = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}[orient]
    return (x + origin[0], y + origin[1])


def shape_options(tokens):
    options = []
    while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        options.append((tokens.take(), tokens.number()))
    return tuple(options)


# Port shapes in die coordinates, with the port's placement status
def close_port(port):
    status, origin, orient, shapes = port
    if origin is None:
        return (status, tuple(sorted(shapes)))
    placed = []
    for kind, layer, options, points in shapes:
        points = [transform(point, origin, orient) for point in points]
        if kind == "LAYER":
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            points = [(min(xs), min(ys)), (max(xs), max(ys))]
        placed.append((kind, layer, options, tuple(points)))
    return (status, tuple(sorted(placed)))


def parse_pin(tokens):
    tokens.expect("-")
    pin = Pin(tokens.take("a name"))
    port = None
    ports = []
    while tokens.more():
        tokens.expect("+")
        key = tokens.take("a keyword")
        if key == "NET":
            pin.net = tokens.take("a net")
        elif key == "SPECIAL":
            pin.special = True
        elif key in PIN_VALUES:
            value = tokens.take(f"a value of {key}")
            if key == "DIRECTION":
                pin.direction = value
            elif key == "USE":
                pin.use = value
        elif key in PIN_ANTENNA:
            tokens.number()
            if tokens.peek() == "LAYER":
                tokens.take()
                tokens.take("a layer")
        elif key == "PORT":
            port = [None, None, None, []]
            ports.append(port)
        elif key in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = [None, None, None, []]
                ports.append(port)
            name = tokens.take("a layer or via")
            options = shape_options(tokens)
            points = [tokens.point()]
            if key == "LAYER":
                points.append(tokens.point())
            elif key == "POLYGON":
                while tokens.peek() == "(":
                    points.append(tokens.point(points[-1]))
                if len(points) < 3:
                    tokens.fail(f"has a polygon of {len(points)} points")
            port[3].append((key, name, options, tuple(points)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = [None, None, None, []]
                ports.append(port)
            if port[0] is not None:
                tokens.fail("has a port placed twice")
            port[0] = key
            port[1] = tokens.point()
            port[2] = tokens.orient()
        else:
            tokens.fail(f"has an unknown keyword '+ {key}'")
    if pin.net is None:
        tokens.fail("has no net")
    pin.ports = tuple(sorted(close_port(port) for port in ports))
    return pin


# Streamed reader
def read_def(path):
    # Every entry of COMPONENTS and PINS must parse, and each section must
    # hold as many entries as it declares, or nothing is compared.
    layout = Layout(path)
    declared = {}
    found = {"COMPONENTS": 0, "PINS": 0}
    section = None
    entry = []
    start = 0
    try:
        file = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if section in found:
                if text == f"END {section}":
                    if entry:
                        raise DefError(f"{path}:{start}: entry not closed by ';' before END {section}")
                    section = None
                    continue
                if not text:
                    continue
                for token in split_entry(text):
                    if not entry:
                        start = number
                    if token != ";":
                        entry.append(token)
                        continue
                    tokens = Tokens(entry, f"{path}:{start}: {section[:-1].lower()}")
                    if section == "COMPONENTS":
                        item = parse_component(tokens)
                        table = layout.components
                    else:
                        item = parse_pin(tokens)
                        table = layout.pins
                    if item.name in table:
                        raise DefError(f"{path}:{start}: {item.name} appears twice")
                    table[item.name] = item
                    found[section] += 1
                    entry = []
                continue
            if section:
                if text == f"END {section}":
                    section = None
                continue
            if not text or text.startswith("#"):
                continue
            match = SECTION.match(text)
            if match:
                section = match.group(1)
                if section in declared:
                    raise DefError(f"{path}:{number}: a second {section} section")
                declared[section] = int(match.group(2))
                continue
            if text == "PROPERTYDEFINITIONS":
                section = text
                continue
            words = text.split()
            if words[0] == "DESIGN" and words[-1] == ";" and len(words) == 3:
                layout.design = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or words[4] != ";":
                    raise DefError(f"{path}:{number}: cannot parse '{text}'")
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                if words[-1] != ";":
                    raise DefError(f"{path}:{number}: DIEAREA not closed by ';' on its line")
                tokens = Tokens(words[1:-1], f"{path}:{number}: DIEAREA")
                points = []
                while tokens.more():
                    points.append(tokens.point())
                if len(points) < 2:
                    tokens.fail("has fewer than two points")
                layout.die_area = tuple(points)
    if section:
        raise DefError(f"{path}: section {section} has no END")
    for name, count in found.items():
        if name not in declared:
            raise DefError(f"{path}: no {name} section")
        if count != declared[name]:
            raise DefError(f"{path}: {name} declares {declared[name]} entries and holds {count}")
    for what in ("design", "units", "die_area"):
        if getattr(layout, what) is None:
            raise DefError(f"{path}: no {what.replace('_', ' ')}")
    return layout


# Class of every cell in the library's LEF
def read_cell_classes(path):
    classes = {}
    macro = None
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    if not classes:
        raise DefError(f"{path} holds no cell")
    return classes


def is_uncounted(cell_class):
    # Fill and decap cells are CORE SPACER in the cell library, and a tap cell
    # would be CORE WELLTAP.
    return cell_class.split()[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"])


# Check 2: changed standard cells
# Under the kit-update rules a banned cell's replacement is not counted. Under
# the functional rules it counts as resized, as every other change of master.
def check_changed(level, frozen, eco, classes, limit=CHANGED_LIMIT, functional=False):
    def counted(layout):
        return {name: component for name, component in layout.components.items()
                if component.master in classes and not is_uncounted(classes[component.master])}

    # Split the frozen layout's standard cells
    before = counted(frozen)
    after = counted(eco)
    base = len(before)
    skipped = [component.master for component in frozen.components.values()
               if component.master in classes and is_uncounted(classes[component.master])]
    say(f"changed {level}: {base} standard cells in the {'start' if functional else 'frozen'} layout, "
        f"{len(skipped)} not counted ({', '.join(sorted(set(skipped))) or 'none'})")

    # Sort each instance into one kind
    kinds = {"added": sorted(set(after) - set(before)), "removed": sorted(set(before) - set(after)),
             "resized": [], "moved": [], "replaced": [], "replaced and moved": []}
    resized_moved = 0
    for name in sorted(set(before) & set(after)):
        old = before[name]
        new = after[name]
        moved = old.place() != new.place()
        if old.master != new.master:
            if not functional and old.master in BANNED and new.master not in BANNED:
                kinds["replaced and moved" if moved else "replaced"].append(name)
            else:
                kinds["resized"].append(name)
                resized_moved += moved
        elif moved:
            kinds["moved"].append(name)

    # Show a few of each kind
    for kind, names in kinds.items():
        for name in names[:3]:
            old = before.get(name)
            new = after.get(name)
            was = f"{old.master} {old.where()}" if old else "none"
            now = f"{new.master} {new.where()}" if new else "none"
            say(f"changed {level}: {kind}: {name}: {was} -> {now}")

    # Give the share
    changed = sum(len(kinds[kind]) for kind in ("added", "removed", "resized", "moved"))
    replaced = len(kinds["replaced"]) + len(kinds["replaced and moved"])
    if functional:
        say(f"changed {level}: added {len(kinds['added'])}, removed {len(kinds['removed'])}, "
            f"resized {len(kinds['resized'])} (moved as well {resized_moved}), moved {len(kinds['moved'])}")
    else:
        say(f"changed {level}: added {len(kinds['added'])}, removed {len(kinds['removed'])}, "
            f"resized {len(kinds['resized'])}, moved {len(kinds['moved'])}, "
            f"banned cells replaced {replaced} (moved as well {len(kinds['replaced and moved'])})")
    if not base:
        say(f"changed {level}: the {'start' if functional else 'frozen'} layout has no standard cell")
        return False
    share = 100.0 * changed / base
    passed = changed * 100 < limit * base
    say(f"changed {level}: {changed} of {base} = {share:.3f}%, must be under {float(limit):g}% "
        f"(fails at {math.ceil(limit * base / 100)}) {'PASS' if passed else 'FAIL'}")
    return passed


# Check 3: macros, die area and pins
def check_fixed(level, frozen, eco, classes, masters):
    misses = []

    # Find the macros of both layouts
    def macros(layout, which):
        found = {}
        for name, component in layout.components.items():
            if component.master in classes:
                continue
            if component.master not in masters:
                misses.append(f"{which} {name} has master {component.master}, "
                              f"neither a standard cell nor one of {', '.join(masters)}")
            found[name] = component
        return found

    before = macros(frozen, "frozen")
    after = macros(eco, "ECO")
    for master in masters:
        if not any(component.master == master for component in before.values()):
            misses.append(f"the frozen layout has no {master}")

    # Compare each macro
    for name in sorted(before):
        old = before[name]
        new = eco.components.get(name)
        if new is None:
            misses.append(f"{old.master} {name} is missing")
            continue
        for what in ("master", "status", "x", "y", "orient"):
            if getattr(old, what) != getattr(new, what):
                misses.append(f"{name}: {what} {getattr(old, what)} -> {getattr(new, what)} "
                              f"({old.where()} -> {new.where()})")
    for name in sorted(set(after) - set(before)):
        misses.append(f"{after[name].master} {name} is new")

    # Compare the die area
    if frozen.die_area != eco.die_area:
        misses.append(f"die area {frozen.die_area} -> {eco.die_area}")

    # Compare every pin
    for name in sorted(set(frozen.pins) - set(eco.pins)):
        misses.append(f"pin {name} is missing")
    for name in sorted(set(eco.pins) - set(frozen.pins)):
        misses.append(f"pin {name} is new")
    for name in sorted(set(frozen.pins) & set(eco.pins)):
        old = frozen.pins[name]
        new = eco.pins[name]
        for what in ("net", "special", "direction", "use"):
            if getattr(old, what) != getattr(new, what):
                misses.append(f"pin {name}: {what} {getattr(old, what)} -> {getattr(new, what)}")
        if old.ports != new.ports:
            layers_old = sorted({shape[1] for port in old.ports for shape in port[1]})
            layers_new = sorted({shape[1] for port in new.ports for shape in port[1]})
            gone = sorted({shape for port in old.ports for shape in port[1]}
                          - {shape for port in new.ports for shape in port[1]})
            detail = f", first shape gone: {gone[0][1]} {gone[0][3]}" if gone else ""
            misses.append(f"pin {name}: shapes or status differ (layers {' '.join(layers_old)} -> "
                          f"{' '.join(layers_new)}{detail})")

    # Give the verdict
    for miss in misses[:20]:
        say(f"fixed {level}: miss: {miss}")
    if len(misses) > 20:
        say(f"fixed {level}: {len(misses) - 20} more misses")
    say(f"fixed {level}: misses {len(misses)}")
    passed = not misses
    say(f"fixed {level}: {len(before)} macros, {len(frozen.pins)} pins, die area "
        f"{'PASS' if passed else 'FAIL'}")
    return passed


# Check 4: start cells kept in place
# A functional ECO places its new cells around locked start cells. Only the
# cells that it lists as removed may leave the start layout, and only a
# resized cell may move, because legalization can shift a wider cell in its
# row. The list must name exactly the start cells that are gone.
def read_removed(path):
    names = set()
    with open(path) as file:
        for line in file:
            name = line.strip()
            if name and not name.startswith("#"):
                names.add(name)
    return names


def check_kept(level, start, eco, classes, removed_path):
    misses = []

    # Read the cells that the ECO lists as removed
    # Without a list that can be read, removed cells are not judged one by one.
    listed = set()
    if removed_path:
        try:
            listed = read_removed(removed_path)
        except OSError as error:
            misses.append(f"cannot read the list of removed cells: {error}")
            listed = None
        else:
            say(f"kept {level}: {len(listed)} cells listed as removed in {removed_path}")
    else:
        say(f"kept {level}: no list of removed cells, so no start cell may be removed")

    # Compare every standard cell of the start layout
    def counted(layout):
        return {name: component for name, component in layout.components.items()
                if component.master in classes and not is_uncounted(classes[component.master])}

    before = counted(start)
    after = counted(eco)
    removed = sorted(set(before) - set(after))
    moved = []
    resized_moved = []
    for name in sorted(set(before) & set(after)):
        old = before[name]
        new = after[name]
        if old.place() == new.place():
            continue
        if old.master == new.master:
            moved.append(name)
        else:
            resized_moved.append(name)
    if listed is not None:
        for name in removed:
            if name not in listed:
                misses.append(f"{name} ({before[name].master}) is removed but not listed")
        for name in sorted(listed):
            if name not in start.components:
                misses.append(f"{name} is listed as removed but is not in the start layout")
            elif name in eco.components:
                misses.append(f"{name} is listed as removed but is still in the ECO layout")
    for name in moved:
        misses.append(f"{name} ({before[name].master}) moved: {before[name].where()} -> {after[name].where()}")
    for name in resized_moved[:3]:
        say(f"kept {level}: resized and moved: {name}: {before[name].master} {before[name].where()} -> "
            f"{after[name].master} {after[name].where()}")

    # Give the verdict
    for miss in misses[:20]:
        say(f"kept {level}: miss: {miss}")
    if len(misses) > 20:
        say(f"kept {level}: {len(misses) - 20} more misses")
    say(f"kept {level}: misses {len(misses)}")
    passed = not misses
    say(f"kept {level}: {len(before)} start cells, removed {len(removed)}, "
        f"listed {'none' if listed is None else len(listed)}, "
        f"moved {len(moved)}, resized and moved {len(resized_moved)} {'PASS' if passed else 'FAIL'}")
    return passed


# Check 1: banned cells
def check_banned(level, eco_path):
    result = subprocess.run([sys.executable, str(HERE / "count_banned.py"), "--max", "0", eco_path],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines() + result.stderr.splitlines():
        print(f"  {line}", flush=True)
    passed = result.returncode == 0 and "banned cells: PASS" in result.stdout
    say(f"banned {level}: {'PASS' if passed else 'FAIL'}")
    return passed


def read_both(args):
    say(f"reading {args.frozen} and {args.eco}")
    frozen = read_def(args.frozen)
    eco = read_def(args.eco)
    if frozen.design != eco.design:
        raise DefError(f"the layouts hold different designs ({frozen.design}, {eco.design})")
    if frozen.units != eco.units:
        raise DefError(f"the layouts have different units ({frozen.units}, {eco.units})")
    return frozen, eco


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["all", "banned", "changed", "fixed", "kept"])
    parser.add_argument("--frozen", required=True, help="DEF of the layout that the ECO starts from")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--cell-lef", required=True, help="LEF of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro that must stay in place")
    parser.add_argument("--level", help="name in the verdicts, by default the frozen DEF's folder")
    parser.add_argument("--functional", action="store_true",
                        help="rules of a functional ECO: every changed cell counts, and all adds the kept check")
    parser.add_argument("--limit", type=Fraction, default=CHANGED_LIMIT,
                        help="share of changed standard cells in percent that fails, 5 by default")
    parser.add_argument("--allowed-removed", help="file naming each start cell that the ECO removes, one a line")
    args = parser.parse_args()

    level = args.level or Path(args.frozen).parent.name
    if args.check == "all":
        wanted = ["banned", "changed", "fixed"] + (["kept"] if args.functional else [])
    else:
        wanted = [args.check]
    results = {}
    if "banned" in wanted:
        results["banned"] = check_banned(level, args.eco)
    compared = [check for check in wanted if check != "banned"]
    if compared:
        try:
            classes = read_cell_classes(args.cell_lef)
            frozen, eco = read_both(args)
        except DefError as error:
            say(f"cannot compare: {error}")
            for check in compared:
                results[check] = False
                say(f"{check} {level}: FAIL")
        else:
            if "changed" in wanted:
                results["changed"] = check_changed(level, frozen, eco, classes, args.limit, args.functional)
            if "fixed" in wanted:
                if not args.macro:
                    say("fixed: no macro master given")
                    results["fixed"] = False
                else:
                    results["fixed"] = check_fixed(level, frozen, eco, classes, args.macro)
            if "kept" in wanted:
                results["kept"] = check_kept(level, frozen, eco, classes, args.allowed_removed)

    failed = [check for check, passed in results.items() if not passed]
    say(f"{level}: {len(results) - len(failed)} of {len(results)} checks pass"
        + (f", failed: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
