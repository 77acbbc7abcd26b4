#!/usr/bin/env python3
# Compare extractions with the kit's and the derived rules

import argparse
import statistics
import sys


class SpefError(Exception):
    pass


# Read each net's total capacitance and summed resistance
def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if len(fields) != 3:
                    raise SpefError(f"{path}:{number}: unparsed net header")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = nets[name] = [float(fields[2]), 0.0]
                section = None
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                net = None
                section = None
            elif keyword.startswith("*") and not keyword[1:].isdigit():
                section = "other"
            elif section == "names" and keyword[1:].isdigit():
                if len(fields) != 2:
                    raise SpefError(f"{path}:{number}: unparsed name map line")
                names[keyword] = fields[1]
            elif section == "res":
                if len(fields) != 4 or net is None:
                    raise SpefError(f"{path}:{number}: unparsed resistor line")
                net[1] += float(fields[3])
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets


def read_layers(path):
    layers = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SpefError(f"{path}:{number}: unparsed line")
            layers[fields[0].replace("\\", "")] = fields[1]
    if not layers:
        raise SpefError(f"{path}: no nets")
    return layers


def spread(ratios):
    ordered = sorted(ratios)
    percentile = lambda fraction: ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]
    return (f"median {statistics.median(ordered):.5f}, 1st to 99th percentile {percentile(0.01):.5f} to "
            f"{percentile(0.99):.5f}, min {ordered[0]:.5f}, max {ordered[-1]:.5f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="SPEF extracted with the kit's rules")
    parser.add_argument("--derived", required=True, help="SPEF extracted with the derived rules")
    parser.add_argument("--layers", required=True, help="highest routing layer of each net")
    parser.add_argument("--unscaled-layer", default="TopMetal2")
    parser.add_argument("--scale", type=float, default=1.10)
    parser.add_argument("--median-tolerance", type=float, default=0.002)
    parser.add_argument("--net-tolerance", type=float, default=0.01)
    parser.add_argument("--resistance-tolerance", type=float, default=0.001)
    args = parser.parse_args()

    try:
        print(f"kit rc check: reading {args.kit}", flush=True)
        kit = read_spef(args.kit)
        print(f"kit rc check: reading {args.derived}", flush=True)
        derived = read_spef(args.derived)
        layers = read_layers(args.layers)
    except (SpefError, OSError, ValueError) as error:
        print(f"kit rc check: {error}")
        print("kit rc check: FAIL")
        return 1

    failures = []
    if set(kit) != set(derived):
        failures.append(f"the extractions hold different nets ({len(kit)} and {len(derived)})")
    unlayered = [name for name in kit if name not in layers]
    if unlayered:
        failures.append(f"{len(unlayered)} extracted nets have no routing layer, such as {unlayered[0]}")

    # Ratios of the nets routed below the unscaled layer
    capacitance = []
    resistance = []
    by_layer = {}
    kit_total = derived_total = 0.0
    skipped = 0
    for name, (kit_cap, kit_res) in kit.items():
        if name not in derived or layers.get(name, args.unscaled_layer) == args.unscaled_layer:
            skipped += 1
            continue
        derived_cap, derived_res = derived[name]
        if kit_cap > 0:
            capacitance.append(derived_cap / kit_cap)
            by_layer.setdefault(layers[name], []).append(derived_cap / kit_cap)
            kit_total += kit_cap
            derived_total += derived_cap
        if kit_res > 0:
            resistance.append(derived_res / kit_res)
    print(f"kit rc check: {len(capacitance)} nets compared, {skipped} reaching {args.unscaled_layer} or unmatched left out")
    if len(capacitance) < 100:
        failures.append(f"only {len(capacitance)} nets to compare")
        capacitance = capacitance or [0.0]
    resistance = resistance or [0.0]

    # Capacitance must follow the scale
    median = statistics.median(capacitance)
    print(f"kit rc check: capacitance ratio {spread(capacitance)}")
    for layer, ratios in sorted(by_layer.items()):
        print(f"kit rc check: nets up to {layer}: {len(ratios)}, capacitance ratio {spread(ratios)}")
    if kit_total:
        print(f"kit rc check: summed capacitance {kit_total:.4f} pF to {derived_total:.4f} pF, "
              f"ratio {derived_total / kit_total:.5f}")
    if abs(median - args.scale) > args.median_tolerance:
        failures.append(f"median capacitance ratio {median:.5f}, expected {args.scale} within {args.median_tolerance}")
    outliers = sum(abs(ratio - args.scale) > args.net_tolerance for ratio in capacitance)
    if outliers > len(capacitance) // 100:
        failures.append(f"{outliers} nets have a capacitance ratio off {args.scale} by over {args.net_tolerance}")

    # Resistance must not move
    # A few nets move by some hundredths of a percent between two
    # extractions, so each net is held to a tenth of a percent.
    print(f"kit rc check: resistance ratio {spread(resistance)}")
    if abs(statistics.median(resistance) - 1.0) > 1e-6:
        failures.append(f"median resistance ratio {statistics.median(resistance):.6f}, expected 1")
    moved = sum(abs(ratio - 1.0) > args.resistance_tolerance for ratio in resistance)
    if moved:
        failures.append(f"{moved} nets changed resistance by over {args.resistance_tolerance:.1%}")

    for failure in failures:
        print(f"kit rc check: miss: {failure}")
    print("kit rc check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
