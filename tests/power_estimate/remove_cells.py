"""Netlist copy without the instances of one cell."""
import re
import sys

if len(sys.argv) != 4:
    print("usage: remove_cells.py CELL NETLIST OUTPUT")
    sys.exit(2)
cell, netlist, output = sys.argv[1:]

# Drop each instance of the cell, from its name to its closing parenthesis
text = open(netlist).read()
instance = re.compile(r"^[ \t]*%s[ \t]+\S+[ \t]*\(.*?\);[ \t]*\n" % re.escape(cell), re.M | re.S)
text, count = instance.subn("", text)
if count == 0:
    print(f"power estimate fault: no instance of {cell} in {netlist}")
    sys.exit(1)
open(output, "w").write(text)
print(f"power estimate fault: {count} instances of {cell} removed from {netlist}")
