#!/usr/bin/env python3
# Altered copies of a start DEF for the ECO checks

import argparse
import math
import re
import sys
from fractions import Fraction

# The generator finds cells by name, independently of the check, which reads
# the cell library's classes.
FILL = ("sg13g2_fill_", "sg13g2_decap_")
REPLACEMENT = {"sg13g2_buf_16": "sg13g2_buf_8", "sg13g2_inv_16": "sg13g2_inv_8",
               "sg13g2_dlygate4sd1_1": "sg13g2_dlygate4sd3_1"}
RESIZE = {"sg13g2_buf_1": "sg13g2_buf_2", "sg13g2_buf_2": "sg13g2_buf_4", "sg13g2_inv_1": "sg13g2_inv_2"}
BAN = {"sg13g2_buf_8": "sg13g2_buf_16", "sg13g2_inv_8": "sg13g2_inv_16", "sg13g2_dlygate4sd3_1": "sg13g2_dlygate4sd1_1"}
COUNT = re.compile(r"^(COMPONENTS\s+)(\d+)(\s*;.*)$")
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


# Move a share of the standard cells, or one cell, by one site
def move_cells(lines, side):
    first, last = section(lines, "COMPONENTS")
    counted = [index for index in range(first, last)
               if (match := COMPONENT.match(lines[index])) and is_counted(match.group(3))]
    base = len(counted)
    # The share fails from 5% on, so "at" is the fewest cells that fail
    count = {"under": math.ceil(base * 0.05) - 1, "at": math.ceil(base * 0.05),
             "over": math.floor(base * 0.05) + 1, "one": 1}[side]
    step = len(counted) / count
    dx = site_width(lines)
    for number in range(count):
        index = counted[int(number * step)]
        lines[index] = shift(COMPONENT.match(lines[index]), dx)
    say(f"moved {count} of {base} standard cells by {dx} ({100.0 * count / base:.3f}%)")


# Indexes of the standard-cell entries of COMPONENTS
def counted_cells(lines):
    first, last = section(lines, "COMPONENTS")
    return [index for index in range(first, last)
            if (match := COMPONENT.match(lines[index])) and is_counted(match.group(3))]


# Change the declared number of components
def recount(lines, change):
    for index, line in enumerate(lines):
        match = COUNT.match(line)
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + change}{match.group(3)}\n"
            return
    sys.exit("eco fault: no COMPONENTS count")


# Add copies of standard cells under new names around a share of the base
def add_cells(lines, side, limit):
    counted = counted_cells(lines)
    base = len(counted)
    fails_at = math.ceil(limit * base / 100)
    count = {"under": fails_at - 1, "at": fails_at, "over": fails_at + 1}[side]
    step = base / count
    added = []
    for number in range(count):
        line = lines[counted[int(number * step)]]
        name = COMPONENT.match(line).group(2)
        added.append(line.replace(f"- {name} ", f"- eco_fault_added_{number} ", 1))
    end = section(lines, "COMPONENTS")[1]
    lines[end:end] = added
    recount(lines, count)
    say(f"added {count} standard cells to {base}, {float(limit):g}% fails at {fails_at} ({100.0 * count / base:.3f}%)")


# Remove standard cells and write the list of removed cells
# The list can leave out some of them or name cells that are still placed.
def remove_cells(lines, count, list_path, unlisted, kept):
    counted = counted_cells(lines)
    step = len(counted) // (count + kept + 1)
    chosen = [counted[step * (number + 1)] for number in range(count + kept)]
    names = [COMPONENT.match(lines[index]).group(2) for index in chosen]
    removed = names[:count]
    for index in sorted(chosen[:count], reverse=True):
        del lines[index]
    recount(lines, -count)
    listed = removed[:count - unlisted] + names[count:]
    with open(list_path, "w") as file:
        file.writelines(f"{name}\n" for name in listed)
    say(f"removed {count} standard cells ({', '.join(removed) or 'none'}), listed {len(listed)} in {list_path}, "
        f"{unlisted} removed ones left out and {kept} placed ones added")


# Change the master of one cell, and move it by a site if asked
def change_master(lines, table, move):
    dx = site_width(lines)
    for index in counted_cells(lines):
        match = COMPONENT.match(lines[index])
        master = match.group(3)
        if master in table:
            line = shift(match, dx) if move else lines[index]
            lines[index] = line.replace(f" {master} ", f" {table[master]} ", 1)
            say(f"{match.group(2)}: {master} -> {table[master]}{f', moved by {dx}' if move else ''}")
            return
    sys.exit(f"eco fault: no cell of {', '.join(table)}")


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
                                          "reflowed", "garbled", "added-under", "added-at", "added-over", "removed",
                                          "moved", "resized", "banned"])
    parser.add_argument("source", help="frozen or start DEF")
    parser.add_argument("target", help="altered copy")
    parser.add_argument("--master", help="macro master to move")
    parser.add_argument("--limit", type=Fraction, default=Fraction(5), help="share in percent for the added cells")
    parser.add_argument("--count", type=int, default=3, help="cells to remove")
    parser.add_argument("--list", help="list of removed cells to write")
    parser.add_argument("--unlisted", type=int, default=0, help="removed cells to leave off the list")
    parser.add_argument("--kept", type=int, default=0, help="placed cells to put on the list")
    args = parser.parse_args()

    lines = read_lines(args.source)
    if args.fault.startswith("cells-"):
        move_cells(lines, args.fault.split("-")[1])
    elif args.fault.startswith("added-"):
        add_cells(lines, args.fault.split("-")[1], args.limit)
    elif args.fault == "removed":
        if not args.list:
            sys.exit("eco fault: removed needs --list")
        remove_cells(lines, args.count, args.list, args.unlisted, args.kept)
    elif args.fault == "moved":
        move_cells(lines, "one")
    elif args.fault == "resized":
        change_master(lines, RESIZE, move=True)
    elif args.fault == "banned":
        change_master(lines, BAN, move=False)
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
