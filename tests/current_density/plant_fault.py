#!/usr/bin/env python3
"""Planted supply currents."""

import argparse
import csv
import os
import shutil


def main():
    parser = argparse.ArgumentParser(description="Copy the grid currents with two set over their limits.")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv")
    parser.add_argument("--out", required=True, help="folder for the planted copy")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Copy VSS as it is
    shutil.copyfile(os.path.join(args.ir, "VSS.current.csv"), os.path.join(args.out, "VSS.current.csv"))

    # Find the busiest Metal5 wire and Metal1-to-Metal2 via of VDD
    with open(os.path.join(args.ir, "VDD.current.csv")) as file:
        rows = list(csv.reader(file))
    header, rows = rows[0], rows[1:]
    wire = max((index for index, row in enumerate(rows) if row[0] == row[3] == "Metal5"),
               key=lambda index: abs(float(rows[index][6])))
    via = max((index for index, row in enumerate(rows) if {row[0], row[3]} == {"Metal1", "Metal2"}),
              key=lambda index: abs(float(rows[index][6])))

    # Raise both past their limits
    # 20 mA exceeds 2 mA/um on a Metal5 wire up to 10 um wide, and 5 mA
    # exceeds 0.4 mA a cut on a via of up to 12 cuts.
    rows[wire][6] = "2.000e-02"
    rows[via][6] = "5.000e-03"
    with open(os.path.join(args.out, "VDD.current.csv"), "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"fault: VDD Metal5 segment at ({rows[wire][1]}, {rows[wire][2]}) set to 20 mA")
    print(f"fault: VDD Via1 segment at ({rows[via][1]}, {rows[via][2]}) set to 5 mA")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
