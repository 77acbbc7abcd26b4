#!/usr/bin/env python3
# Altered copies of a frozen DEF for the ECO checks

import argparse
import math
import re
import sys

# The generator finds cells by name, independently of the check, which reads
# the cell library's classes.
FILL = ("sg13g2_fill_", "sg13g2_decap_")
REPLACEMENT = {"sg13g2_buf_16": "sg13g2_buf_8", "sg13g2_inv_16": "sg13g2_inv_8",
               "sg13g2_dlygate4sd1_1": "sg13g2_dlygate4sd3_1"}
COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s+)(-?\d+)(\s+)(-?\d+)(\s+\).*)$")
PIN_PLACE = re.compile(r"^(\s*\+\s+(?:PLACED|FIXED)\s+\(\s+)(-?\d+)(\s+-?\d+\s+\).*)$")
PIN_LAYER = re.compile(r"^(\s*\+\s+LAYER\s+)(\S+)(.*)$")


def say(text):
    print(f"eco fault: {text}", flush=True)


def shift(match, dx):
    return f"{match.group(1)}{int(match.group(4)) + dx}{match.group(5)}{match.group(6)}{match.group(7)}\n"


def is_counted(master):
    return master.startswith("sg13g2_") and not master.startswith(FILL)


def read_lines(path):
    with open(path) as file:
        return file.readlines()


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"eco fault: no {name} section")
    return start + 1, end


def site_width(lines):
    for line in lines:
        if line.startswith("ROW "):
            return int(line.split()[-3])
    sys.exit("eco fault: no ROW to take the site width from")


def microns(lines):
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    sys.exit("eco fault: no UNITS")


# Move a share of the standard cells by one site
def move_cells(lines, side):
    first, last = section(lines, "COMPONENTS")
    counted = [index for index in range(first, last)
               if (match := COMPONENT.match(lines[index])) and is_counted(match.group(3))]
    base = len(counted)
    # The share fails from 5% on, so "at" is the fewest cells that fail
    count = {"under": math.ceil(base * 0.05) - 1, "at": math.ceil(base * 0.05),
             "over": math.floor(base * 0.05) + 1}[side]
    step = len(counted) / count
    dx = site_width(lines)
    for number in range(count):
        index = counted[int(number * step)]
        lines[index] = shift(COMPONENT.match(lines[index]), dx)
    say(f"moved {count} of {base} standard cells by {dx} ({100.0 * count / base:.3f}%)")


# Move the first macro of a master by 1 um
def move_macro(lines, master):
    first, last = section(lines, "COMPONENTS")
    for index in range(first, last):
        match = COMPONENT.match(lines[index])
        if match and match.group(3) == master:
            lines[index] = shift(match, microns(lines))
            say(f"moved {match.group(2)} ({master}) east by 1 um")
            return
    sys.exit(f"eco fault: no {master}")


# Move or re-layer the first signal pin
def change_pin(lines, relayer):
    first, last = section(lines, "PINS")
    name = None
    for index in range(first, last):
        if lines[index].lstrip().startswith("- "):
            name = lines[index].split()[1] if "SPECIAL" not in lines[index] else None
        if not name:
            continue
        if relayer:
            match = PIN_LAYER.match(lines[index])
            if match:
                layer = "Metal3" if match.group(2) == "Metal4" else "Metal4"
                lines[index] = f"{match.group(1)}{layer}{match.group(3)}\n"
                say(f"pin {name}: shape moved from {match.group(2)} to {layer}")
                return
        else:
            match = PIN_PLACE.match(lines[index])
            if match:
                lines[index] = f"{match.group(1)}{int(match.group(2)) + microns(lines)}{match.group(3)}\n"
                say(f"pin {name}: moved east by 1 um")
                return
    sys.exit("eco fault: no signal pin to change")


# Replace every banned cell, moving every other one by a site
def replace_banned(lines):
    first, last = section(lines, "COMPONENTS")
    dx = site_width(lines)
    replaced = 0
    for index in range(first, last):
        match = COMPONENT.match(lines[index])
        if not match or not match.group(3).startswith("sg13g2_"):
            continue
        master = match.group(3)
        if master == "sg13g2_mux4_1":
            sys.exit("eco fault: no single cell replaces sg13g2_mux4_1")
        if master in REPLACEMENT:
            line = shift(match, dx) if replaced % 2 else lines[index]
            lines[index] = line.replace(f" {master} ", f" {REPLACEMENT[master]} ", 1)
            replaced += 1
    say(f"replaced {replaced} banned cells, {replaced // 2} of them moved by {dx}")


# Break every entry of COMPONENTS and PINS over several lines
def reflow(lines):
    for name in ("COMPONENTS", "PINS"):
        first, last = section(lines, name)
        for index in range(first, last):
            parts = lines[index].rstrip("\n").split(" + ")
            text = "\n      + ".join(parts)
            if text.endswith(" ;"):
                text = text[:-2] + "\n    ;"
            lines[index] = text + "\n"
    say("split every component and pin entry at each '+' and before its ';'")


# Drop one coordinate of a placement
def garble(lines):
    first, last = section(lines, "COMPONENTS")
    for index in range(first, last):
        match = COMPONENT.match(lines[index])
        if match and is_counted(match.group(3)):
            lines[index] = f"{match.group(1)}{match.group(4)}{match.group(7)}\n"
            say(f"{match.group(2)}: placement left with one coordinate")
            return
    sys.exit("eco fault: no standard cell to garble")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cells-under", "cells-at", "cells-over", "macro", "pin", "pin-layer", "replaced",
                                          "reflowed", "garbled"])
    parser.add_argument("source", help="frozen DEF")
    parser.add_argument("target", help="altered copy")
    parser.add_argument("--master", help="macro master to move")
    args = parser.parse_args()

    lines = read_lines(args.source)
    if args.fault.startswith("cells-"):
        move_cells(lines, args.fault.split("-")[1])
    elif args.fault == "macro":
        if not args.master:
            sys.exit("eco fault: macro needs --master")
        move_macro(lines, args.master)
    elif args.fault in ("pin", "pin-layer"):
        change_pin(lines, args.fault == "pin-layer")
    elif args.fault == "replaced":
        replace_banned(lines)
    elif args.fault == "reflowed":
        reflow(lines)
    else:
        garble(lines)

    with open(args.target, "w") as file:
        file.writelines(lines)
    say(f"wrote {args.target}")


if __name__ == "__main__":
    main()
