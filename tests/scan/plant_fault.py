#!/usr/bin/env python3
# Scan fault on a netlist copy

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order traced from the same netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("broken", "scan_enable"), required=True)
    parser.add_argument("--chain", type=int, default=1)
    arguments = parser.parse_args()

    # Pick the flop in the middle of the chain
    chains = {chain["chain"]: chain for chain in json.load(open(arguments.chains))["chains"]}
    order = chains[arguments.chain]["order"]
    flop = order[len(order) // 2]
    text = open(arguments.netlist).read()
    name = re.escape(flop.rstrip()) + (r"\s" if flop.startswith("\\") else r"\b")
    match = re.search(r"sg13g2_sdf\w+\s+" + name + r"\s*\(.*?\)\s*;", text, re.S)
    if not match:
        sys.exit("fault: flop %s not found" % flop)

    # Tie the scan data or the scan enable of that flop low
    pin = "SCD" if arguments.fault == "broken" else "SCE"
    instance, count = re.subn(r"\.%s\((.*?)\)" % pin, ".%s(1'b0)" % pin, match.group(0), count=1, flags=re.S)
    if count != 1:
        sys.exit("fault: %s has no %s pin" % (flop, pin))
    open(arguments.output, "w").write(text[:match.start()] + instance + text[match.end():])
    print("fault: %s of %s (flop %d of %d on chain %d) tied low"
          % (pin, flop.strip(), len(order) // 2 + 1, len(order), arguments.chain))


if __name__ == "__main__":
    main()
