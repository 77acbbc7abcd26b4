#!/usr/bin/env python3
"""Raw column visits of the workload cases, as plusargs for the lane rate report."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cycles import count_file  # noqa: E402
from t1 import SP, MR  # noqa: E402

# Phase 0 is the workload case and phase 1 the small-block case, as the report numbers them
PHASES = ("workload", "workload_small")


def main():
    arguments = []
    for phase, name in enumerate(PHASES):
        blocks, skipped = count_file(os.path.join(ROOT, "tests", "cases", name + ".cs.hex"))
        if not blocks:
            sys.exit("model_columns: no block in %s" % name)
        for kind in (SP, MR):
            arguments.append("+lane_rate_model_%d_%d=%d" % (phase, kind, sum(block.raw_columns[kind] for block in blocks)))
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
