#!/usr/bin/env python3
# Power feed points against the layout

import argparse
import sys
import tomllib


def say(text):
    print(f"power sources check: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--layout", required=True, help="feed points written by the grid stage")
    args = parser.parse_args()

    # Read both lists
    try:
        with open(args.config, "rb") as file:
            configured = tomllib.load(file).get("power", {}).get("sources", {})
        with open(args.layout, "rb") as file:
            laid = tomllib.load(file).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        say(f"cannot read the feed points: {error}")
        say("FAIL")
        return 1

    # Compare each supply's points
    misses = []
    for net in sorted(set(configured) | set(laid)):
        want = sorted(tuple(point) for point in laid.get(net, []))
        have = sorted(tuple(point) for point in configured.get(net, []))
        say(f"{net}: {len(have)} points configured, {len(want)} in the layout")
        if not want:
            misses.append(f"{net}: the layout gives no feed point")
        for point in sorted(set(want) - set(have)):
            misses.append(f"{net}: {point} is in the layout, not in the configuration")
        for point in sorted(set(have) - set(want)):
            misses.append(f"{net}: {point} is in the configuration, not in the layout")
    if not laid:
        misses.append("the layout's list is empty")

    # Give the verdict
    for miss in misses[:20]:
        say(f"miss: {miss}")
    if misses:
        say(f"{len(misses)} misses")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
