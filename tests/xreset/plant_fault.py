#!/usr/bin/env python3
# Reset fault on an RTL copy

import argparse
import os
import re
import sys

# Each fault names the file it copies, the text it changes and what it leaves
FAULTS = {
    "register": (
        "rtl/t1_input_stage.sv",
        r"(if \(!rst_n\) begin\n)\s*cs_ready <= 1'b0;\n",
        r"\1",
        "cs_ready register without its reset",
    ),
    "unconnected": (
        "rtl/hinterland_t1.sv",
        r"(t1_merge u_merge \(\n(?:.*\n)*?\s*\.rst_n\s*\()south_reset_n\)",
        r"\g<1>1'b1)",
        "merge with its reset input tied inactive",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("folder", help="where the copy is written, under its own name")
    arguments = parser.parse_args()

    # Copy the file with exactly one change
    source, pattern, replacement, description = FAULTS[arguments.fault]
    text = open(source).read()
    changed, count = re.subn(pattern, replacement, text, count=1)
    if count != 1 or changed == text:
        sys.exit("fault: %s no longer matches %s" % (arguments.fault, source))
    open(os.path.join(arguments.folder, os.path.basename(source)), "w").write(changed)
    print("fault: %s, in a copy of %s" % (description, source))


if __name__ == "__main__":
    main()
