# Torn snapshot planter

import argparse
import json
import os
import re
import sys

# Delayed copies of the counters' low bytes, declared after the counters
# A zero-delay run samples every bit of a counter at one instant. These copies let the
# status snapshot take bits 7:0 of each counter LAG ns late, as a capture window does
# in which the counters' clear arrives at some flops before others.
LATE = """
  // Planted skew: the snapshot takes bits 7:0 of each counter {lag} ns late
  logic [7:0] skipped_late;
  logic [7:0] records_late;
  assign #{lag} skipped_late = core_skipped[7:0];
  assign #{lag} records_late = core_records[7:0];
"""

# Delayed copies of the snapshot's low bytes, declared after status_hold
# These stand for the capture window on the AHB side, where the copies of the counts
# take a snapshot that the core reset clears at once.
HOLD_LATE = """
  // Planted skew: the AHB copies take bits 7:0 of each snapshot count {lag} ns late
  logic [7:0] hold_skipped_late;
  logic [7:0] hold_records_late;
  assign #{lag} hold_skipped_late = status_hold[39:32];
  assign #{lag} hold_records_late = status_hold[7:0];
"""

UNITS = "\n  timeunit 1ns;\n  timeprecision 1ps;\n"
PORTS_END = re.compile(r"^\);\n", re.M)
DECLARATION = re.compile(r"^  logic \[31:0\] core_records;\n", re.M)
# The snapshot load, with or without a mask on the counts, and with or without the
# core's state in front of them
SNAPSHOT = re.compile(r"status_hold <= \{(\w+, )?core_skipped( & \{32\{\w+\}\})?, core_records( & \{32\{\w+\}\})?\};")
# The AHB copies' loads of the snapshot
HOLD_DECLARATION = re.compile(r"^  logic \[63:0\] status_hold;\n", re.M)
SKIPPED_COPY = re.compile(r"skipped_count <= status_hold\[63:32\];")
RECORDS_COPY = re.compile(r"record_count <= status_hold\[31:0\];")


def main():
    parser = argparse.ArgumentParser(description="Copy a source tree's file list with a skewed counter snapshot.")
    parser.add_argument("design", help="design file list (JSON)")
    parser.add_argument("source", help="source root that replaces build/lp/src")
    parser.add_argument("out", help="folder for the planted copy of t1_cfg_cdc.sv")
    parser.add_argument("--lag", type=float, default=0.5, help="delay of the low bytes in ns")
    parser.add_argument("--side", choices=("core", "ahb"), default="core",
                        help="skew the snapshot's load (core) or the AHB copies' load (ahb)")
    parser.add_argument("--list", required=True, help="file list to write")
    args = parser.parse_args()

    # Swap the source root of every file
    files = [f.replace("build/lp/src", args.source, 1) for f in json.load(open(args.design))["files"]]
    targets = [f for f in files if os.path.basename(f) == "t1_cfg_cdc.sv"]
    if len(targets) != 1 or not os.path.isfile(targets[0]):
        print("plant: t1_cfg_cdc.sv not found under %s" % args.source)
        return 1
    text = open(targets[0]).read()

    # Insert the late copies and take the snapshot's low bytes from them
    if args.side == "core":
        if len(DECLARATION.findall(text)) != 1 or len(SNAPSHOT.findall(text)) != 1:
            print("plant: counter declaration or snapshot load not found once in %s" % targets[0])
            return 1
        text = PORTS_END.sub(lambda m: m.group(0) + UNITS, text, count=1)
        text = DECLARATION.sub(lambda m: m.group(0) + LATE.format(lag=args.lag), text)
        text = SNAPSHOT.sub(lambda m: "status_hold <= {%s{core_skipped[31:8], skipped_late}%s, "
                            "{core_records[31:8], records_late}%s};" % (m.group(1) or "", m.group(2) or "",
                                                                        m.group(3) or ""),
                            text)
        what = "the snapshot's low bytes"

    # Insert the late copies of the snapshot and take the AHB copies' low bytes from them
    else:
        if (len(HOLD_DECLARATION.findall(text)) != 1 or len(SKIPPED_COPY.findall(text)) != 1
                or len(RECORDS_COPY.findall(text)) != 1):
            print("plant: status_hold declaration or the loads of skipped_count and record_count not found once in %s"
                  % targets[0])
            return 1
        text = PORTS_END.sub(lambda m: m.group(0) + UNITS, text, count=1)
        text = HOLD_DECLARATION.sub(lambda m: m.group(0) + HOLD_LATE.format(lag=args.lag), text)
        text = SKIPPED_COPY.sub("skipped_count <= {status_hold[63:40], hold_skipped_late};", text)
        text = RECORDS_COPY.sub("record_count <= {status_hold[31:8], hold_records_late};", text)
        what = "the AHB copies' low bytes"
    os.makedirs(args.out, exist_ok=True)
    planted = os.path.join(args.out, "t1_cfg_cdc.sv")
    with open(planted, "w") as handle:
        handle.write(text)

    # Write the file list with the planted copy in place
    with open(args.list, "w") as handle:
        handle.write("\n".join(planted if f == targets[0] else f for f in files) + "\n")
    print("plant: %s with %s %.3f ns late" % (planted, what, args.lag))
    return 0


if __name__ == "__main__":
    sys.exit(main())
