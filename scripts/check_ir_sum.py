#!/usr/bin/env python3
"""Summed IR drop check."""

import argparse
import csv
import json
import os
import re
import sys

NAME = "ir sum check"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def worst_drop(path, net, supply):
    """Largest drop in mV on one net, with the pin where it occurs."""
    worst = None
    with open(path) as file:
        reader = csv.DictReader(file)
        if not reader.fieldnames or "Voltage" not in reader.fieldnames:
            raise ValueError(f"{path} has no Voltage column")
        for row in reader:
            volts = float(row["Voltage"])
            drop = (supply - volts if net == "VDD" else volts) * 1000.0
            if worst is None or drop > worst[0]:
                where = f"{row['Instance']}/{row['Terminal']} ({float(row['X location']):.2f}, {float(row['Y location']):.2f})"
                worst = (drop, where)
    if worst is None:
        raise ValueError(f"{path} holds no voltages")
    return worst


def reported_drop(report, net):
    """Drop in mV that the level's sign-off report gives for one net."""
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise ValueError("the report has no ir check")
    for item in ir.get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.search(r"([0-9.]+) mV", item.get("text", ""))
            if match:
                return float(match.group(1)), item.get("status", "")
    raise ValueError(f"the report's ir check has no drop/{net} figure")


def level_drops(name, folder, nets, supply, misses):
    """Worst drop of each net at one level, checked against its report."""
    drops = {}
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        misses.append(f"{name}: no sign-off report {report_path}")
        return drops
    with open(report_path) as file:
        report = json.load(file)
    for net in nets:
        path = os.path.join(folder, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(path):
            misses.append(f"{name} {net}: no voltages {path}")
            continue
        try:
            drop, where = worst_drop(path, net, supply)
            figure, status = reported_drop(report, net)
        except ValueError as error:
            misses.append(f"{name} {net}: {error}")
            continue

        # The report rounds its figure, so the two agree within 2% or 0.01 mV.
        if abs(drop - figure) > max(0.01, 0.02 * figure):
            misses.append(f"{name} {net}: {drop:.3f} mV in {path} but {figure:.3f} mV in the report")
            continue
        say(f"{name} {net}: worst drop {drop:.3f} mV at {where}, from {path} "
            f"(the report gives {figure:.3f} mV, ir item {status})")
        drops[net] = drop
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add the worst static IR drop of the engine and of the top.")
    parser.add_argument("--engine", required=True, help="output folder of the engine's sign-off run")
    parser.add_argument("--top", required=True, help="output folder of the top's sign-off run")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit in percent of the supply")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    nets = args.nets.split(",")
    limit = args.supply * args.limit_pct * 10.0
    misses = []
    say(f"limit {limit:.1f} mV per net, {args.limit_pct:g}% of {args.supply:g} V")
    say("the sum takes each level's worst pin, wherever it lies, so it bounds the drop at any engine cell")

    # Find the worst drop of each level
    engine = level_drops("engine", args.engine, nets, args.supply, misses)
    top = level_drops("top", args.top, nets, args.supply, misses)

    # Add the drops of each net
    for net in nets:
        if net not in engine or net not in top:
            continue
        total = engine[net] + top[net]
        say(f"{net}: engine {engine[net]:.3f} mV + top {top[net]:.3f} mV = {total:.3f} mV "
            f"({100.0 * total / (args.supply * 1000.0):.3f}% of {args.supply:g} V, at most {limit:.1f} mV)")
        if total > limit:
            misses.append(f"{net}: {total:.3f} mV, over {limit:.1f} mV")

    # Give the verdict
    if misses:
        for miss in misses:
            say(f"miss: {miss}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
