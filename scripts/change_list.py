#!/usr/bin/env python3
"""Pins whose net differs between two layouts, for the hand-off of a metal-only change."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import read_def  # noqa: E402


def pin_nets(design):
    """Net of every cell pin and port; the reader also returns routing points, which go."""
    nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in design["components"] or inst == "PIN":
                nets[(inst, pin)] = net
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the layout before the change")
    parser.add_argument("--after", required=True, help="DEF of the layout after it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    if set(before["components"]) != set(after["components"]):
        sys.exit("FAIL  the two layouts hold different cells")
    nets_before = pin_nets(before)
    nets_after = pin_nets(after)
    changed = sorted(key for key in set(nets_before) | set(nets_after)
                     if nets_before.get(key) != nets_after.get(key))
    with open(args.out, "w") as stream:
        stream.write(f"# pins whose net changed from {args.before} to {args.after} (scripts/change_list.py)\n")
        stream.write("# instance, cell, pin, net before, net after ('-' for none)\n")
        for inst, pin in changed:
            cell = after["components"][inst][0] if inst in after["components"] else "port"
            stream.write(f"{inst} {cell} {pin} {nets_before.get((inst, pin), '-')} {nets_after.get((inst, pin), '-')}\n")
    print(f"{len(changed)} pins changed their net, written to {args.out}")


if __name__ == "__main__":
    main()
