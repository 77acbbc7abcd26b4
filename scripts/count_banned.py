#!/usr/bin/env python3
# Count the cells that the kit update bans

import argparse
import re
import sys

BANNED = ["sg13g2_buf_16", "sg13g2_inv_16", "sg13g2_mux4_1", "sg13g2_dlygate4sd1_1"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="routed DEF of each level")
    parser.add_argument("--max", type=int, default=None, help="fail above this many banned cells in a level")
    args = parser.parse_args()

    status = 0
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    header = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
    for path in args.defs:
        # Read the components of one level
        # A line that neither starts an instance nor continues one with "+"
        # stops the count, because a cell could hide in it.
        counts = dict.fromkeys(BANNED, 0)
        total = 0
        declared = None
        ended = False
        unparsed = None
        try:
            with open(path) as file:
                for number, line in enumerate(file, 1):
                    if declared is None:
                        match = header.match(line)
                        if match:
                            declared = int(match.group(1))
                    elif line.startswith("END COMPONENTS"):
                        ended = True
                        break
                    else:
                        match = component.match(line)
                        if match:
                            total += 1
                            if match.group(1) in counts:
                                counts[match.group(1)] += 1
                        elif line.strip() and not line.lstrip().startswith("+"):
                            unparsed = f"line {number}: {line.strip()[:80]}"
                            break
        except OSError as error:
            print(f"banned cells: cannot read {path}: {error}")
            status = 1
            continue
        if unparsed:
            print(f"banned cells: {path}: cannot parse {unparsed}")
            status = 1
            continue
        if not total or not ended:
            print(f"banned cells: {path} has no complete COMPONENTS section")
            status = 1
            continue
        if total != declared:
            print(f"banned cells: {path}: {total} instances read, {declared} declared")
            status = 1
            continue

        # Report them
        banned = sum(counts.values())
        listed = ", ".join(f"{name} {count}" for name, count in counts.items())
        print(f"banned cells: {path}: {banned} of {total} instances ({listed})")
        if args.max is not None and banned > args.max:
            print(f"banned cells: {path}: over the allowed {args.max}")
            status = 1

    print("banned cells: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
