"""Signal pin shapes of a released layout"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out", help="pin file to write, or with --check to compare with")
parser.add_argument("--check", action="store_true", help="compare the layout's pins with the pin file")
args = parser.parse_args()

# Read the PINS section
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not section:
    sys.exit(f"released pins: no PINS section in {args.def_file}")

# Keep each signal pin's one shape, as its centre and size in microns
rows = []
for entry in section.group(1).split("\n    - ")[0:]:
    entry = entry.lstrip("- ")
    if "USE POWER" in entry or "USE GROUND" in entry or not entry.strip():
        continue
    name = entry.split()[0]
    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if len(layers) != 1 or len(places) != 1 or places[0][2] != "N":
        sys.exit(f"released pins: pin {name} has {len(layers)} shapes and {len(places)} places, expected one of each facing N")
    layer, x0, y0, x1, y1 = layers[0]
    x, y = int(places[0][0]), int(places[0][1])
    centre_x = x + (int(x0) + int(x1)) / 2
    centre_y = y + (int(y0) + int(y1)) / 2
    rows.append((name.replace("\\", ""), layer, centre_x / units, centre_y / units,
                 (int(x1) - int(x0)) / units, (int(y1) - int(y0)) / units))

lines = ["%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" % row for row in rows]

# Compare every pin's layer, place and size with the released ones
if args.check:
    released = {line.split("\t")[0]: line for line in open(args.out).read().split("\n") if line}
    layout = {line.split("\t")[0]: line for line in lines}
    misses = sorted(set(released) ^ set(layout))
    for name in misses:
        print(f"released pins: miss: {name} only in {'the released pins' if name in released else 'the layout'}")
    moved = [name for name in sorted(set(released) & set(layout)) if released[name] != layout[name]]
    for name in moved:
        print(f"released pins: miss: {name} at {layout[name].split(chr(9))[1:]}, released {released[name].split(chr(9))[1:]}")
    print(f"released pins: {len(layout)} signal pins of {args.def_file}, {len(misses)} unmatched, {len(moved)} moved")
    print("released pins check: " + ("FAIL" if misses or moved or not layout else "PASS"))
    sys.exit(1 if misses or moved or not layout else 0)

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"released pins: {len(rows)} signal pins of {args.def_file} in {args.out}")
