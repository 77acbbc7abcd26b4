"""Workload bench with one engine as a netlist."""
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"power estimate: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design description of the top level")
parser.add_argument("--root", required=True, help="folder that the description's paths start from")
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True, help="engine instance in the top level")
parser.add_argument("--out", required=True)
args = parser.parse_args()

root = Path(args.root)
design = json.loads(Path(args.design).read_text())
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Check that every source is there
needed = design["files"] + design["bench"]["files"]
missing = [name for name in needed if not (root / name).is_file()]
if missing:
    fail(f"{len(missing)} sources of {args.design} are missing, such as {missing[0]}")

# Find the top level's source and the instance in it
top_pattern = re.compile(r"^\s*module\s+%s\b" % re.escape(design["top"]), re.M)
top_files = [name for name in design["files"] if top_pattern.search((root / name).read_text())]
if len(top_files) != 1:
    fail(f"module {design['top']} is defined in {len(top_files)} files of {args.design}")
top_file = top_files[0]
top_text = (root / top_file).read_text()
instance_pattern = re.compile(r"^(\s*)(\w+)(\s+%s\s*\()" % re.escape(args.instance), re.M)
matches = instance_pattern.findall(top_text)
if len(matches) != 1:
    fail(f"{args.instance} is instantiated {len(matches)} times in {top_file}")
module = matches[0][1]
netlist_module = module + "_netlist"

# Rename the netlist's module, so that the other engines keep the RTL
netlist_text = Path(args.netlist).read_text()
modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", netlist_text, re.M)
if modules != [module]:
    fail(f"{args.netlist} defines {', '.join(modules) or 'no module'}, where one flat module {module} is needed")
netlist_text = re.sub(r"^(\s*module\s+)%s\b" % re.escape(module), r"\g<1>" + netlist_module, netlist_text, count=1, flags=re.M)
(out / "netlist.v").write_text(netlist_text)

# Point the instance at the netlist
top_text = instance_pattern.sub(r"\g<1>" + netlist_module + r"\g<3>", top_text, count=1)
(out / Path(top_file).name).write_text(top_text)

# List the sources and the bench's case folder
sources = [str(root / name) for name in design["files"] if name != top_file]
sources += [str(out / Path(top_file).name), str(out / "netlist.v")]
sources += [str(root / name) for name in design["bench"]["files"]]
bench_folders = sorted({str((root / name).parent) for name in design["bench"]["files"]})
lines = [f"+incdir+{folder}" for folder in bench_folders] + sources
lines.append(f"+cases={root / design['bench']['data'][0]}")
(out / "files.f").write_text("\n".join(lines) + "\n")
print(f"power estimate: {args.instance} runs the netlist as {netlist_module}, "
      f"with {len(design['files']) - 1} RTL files beside it")
