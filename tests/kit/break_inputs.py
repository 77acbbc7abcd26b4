#!/usr/bin/env python3
# Broken copies of the kit's inputs

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Drop the capacitance tables of layer 6, keeping its resistance tables
    with open(args.rules) as file:
        text = file.read()
    sections = re.split(r"\n(?=Metal \d+ )", text)
    kept = [section for section in sections
            if not re.match(r"Metal 6 (OVER|UNDER|DIAGUNDER|OVERUNDER)\b", section)]
    if len(kept) == len(sections):
        print("break inputs: no capacitance section of layer 6 found")
        return 1
    with open(os.path.join(args.out, "no_layer6.rules"), "w") as file:
        file.write("\n".join(kept))
    print(f"break inputs: no_layer6.rules without {len(sections) - len(kept)} sections of layer 6")

    # Drop the Metal3 line of the wire values
    with open(args.set_rc) as file:
        lines = file.readlines()
    kept = [line for line in lines if "-layer Metal3 " not in line]
    if len(kept) != len(lines) - 1:
        print("break inputs: no single Metal3 line in the wire values")
        return 1
    with open(os.path.join(args.out, "no_metal3.tcl"), "w") as file:
        file.writelines(kept)
    print("break inputs: no_metal3.tcl without the Metal3 line")

    # Rename one banned cell, so that the library lacks it
    with open(args.lib) as file:
        text = file.read()
    text, count = re.subn(r"cell \(sg13g2_mux4_1\)", "cell (sg13g2_mux4_renamed)", text)
    if count != 1:
        print("break inputs: no single sg13g2_mux4_1 group in the library")
        return 1
    with open(os.path.join(args.out, os.path.basename(args.lib)), "w") as file:
        file.write(text)
    print(f"break inputs: {os.path.basename(args.lib)} without sg13g2_mux4_1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
