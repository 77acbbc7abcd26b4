"""Signal pin shapes of a released layout"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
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

with open(args.out, "w") as handle:
    for row in rows:
        handle.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
print(f"released pins: {len(rows)} signal pins of {args.def_file} in {args.out}")
