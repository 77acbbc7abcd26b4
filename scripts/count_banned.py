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
    for path in args.defs:
        # Read the components of one level
        counts = dict.fromkeys(BANNED, 0)
        total = 0
        inside = False
        try:
            with open(path) as file:
                for line in file:
                    if line.startswith("COMPONENTS"):
                        inside = True
                    elif line.startswith("END COMPONENTS"):
                        break
                    elif inside:
                        match = component.match(line)
                        if match:
                            total += 1
                            if match.group(1) in counts:
                                counts[match.group(1)] += 1
        except OSError as error:
            print(f"banned cells: cannot read {path}: {error}")
            status = 1
            continue
        if not total:
            print(f"banned cells: {path} has no components")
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
