#!/usr/bin/env python3
"""Lists the nets whose wiring or pins a metal-only ECO changed, with their routed lengths before and after."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_windows import compare, read_def  # noqa: E402


def length(items, scale):
    total = sum(abs(item[4] - item[2]) + abs(item[5] - item[3]) for item in items if item[0] == "wire")
    return total / scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--expect", type=int, help="number of nets whose pins must have changed")
    options = parser.parse_args()

    old = read_def(options.old)
    new = read_def(options.new)
    cells, nets = compare(old, new)
    status = 0
    for kind, name, _ in cells:
        print(f"FAIL cell {name} {kind}")
        status = 1

    scale = new["scale"]
    changed_pins = 0
    for name, pins_changed, _, _ in nets:
        before = old["nets"].get(name, (frozenset(), frozenset()))
        after = new["nets"].get(name, (frozenset(), frozenset()))
        if not after[1] and after[0]:
            print(f"FAIL net {name} has pins and no wiring")
            status = 1
        reason = "pins" if pins_changed else "wiring"
        changed_pins += pins_changed
        print(f"rerouted {name} ({reason}): {length(before[1], scale):.2f} -> {length(after[1], scale):.2f} um, "
              f"{len(after[0])} pins")
    print(f"nets rerouted: {len(nets)}, of which {changed_pins} gained or lost a pin")
    if options.expect is not None and changed_pins != options.expect:
        print(f"FAIL {changed_pins} nets changed pins, {options.expect} expected")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
