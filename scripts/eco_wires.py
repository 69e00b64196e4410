#!/usr/bin/env python3
import argparse
import re
import sys


def read_nets(path):
    # each regular net's text: connections, use and wiring
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("FAIL  no NETS section in %s" % path)
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = block
    if not nets:
        sys.exit("FAIL  no nets read from %s" % path)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--changed", required=True, help="file of the nets whose pins the ECO changed")
    parser.add_argument("--max-neighbours", type=int, required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    changed = set(open(args.changed).read().split())
    if not changed:
        print("FAIL  no changed nets listed in %s" % args.changed)
        return 1

    rerouted = sorted(name for name in final if start.get(name) != final[name])
    gone = sorted(name for name in start if name not in final)
    neighbours = [name for name in rerouted if name not in changed]
    held = [name for name in rerouted + gone
            if re.search(r"\+ USE CLOCK|\( PIN ", start.get(name, final.get(name, "")))]

    failures = 0
    print("nets rerouted %d: %d whose pins changed, %d neighbours" % (
        len(rerouted), len(rerouted) - len(neighbours), len(neighbours)))
    for name in neighbours:
        print("  neighbour %s" % name)
    for name in gone:
        print("FAIL  net %s of the released layout is gone" % name)
        failures += 1
    for name in held:
        print("FAIL  clock or port net %s was rerouted" % name)
        failures += 1
    if len(neighbours) > args.max_neighbours:
        print("FAIL  %d neighbours rerouted, at most %d" % (len(neighbours), args.max_neighbours))
        failures += 1
    missing = sorted(changed - set(rerouted))
    for name in missing:
        print("FAIL  changed net %s was not rerouted" % name)
        failures += 1
    if failures:
        return 1
    print("ECO WIRES PASS: no clock or port net rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
