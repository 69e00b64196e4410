#!/usr/bin/env python3

import argparse
import re
import sys

CHAINS = 8


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            match = re.fullmatch(r"chain (\d+) (\S+) (\S+) flops (\d+)", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            index, scan_in, scan_out, count = match.groups()
            chains.append({"index": int(index), "in": scan_in, "out": scan_out, "stated": int(count), "flops": [], "lockups": 0})
        elif words[0] in ("flop", "lockup") and len(words) == 2 and chains:
            if words[0] == "flop":
                chains[-1]["flops"].append(words[1])
            else:
                chains[-1]["lockups"] += 1
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain definitions of the routed layout")
    parser.add_argument("--plusargs", required=True, help="simulator arguments with each chain's length")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 2

    problems = []
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        problems.append(f"chains {[chain['index'] for chain in chains]}, want 0 to {CHAINS - 1}")
    for chain in chains:
        index = chain["index"]
        if chain["in"] != f"scan_in[{index}]" or chain["out"] != f"scan_out[{index}]":
            problems.append(f"chain {index} runs from {chain['in']} to {chain['out']}")
        if chain["stated"] != len(chain["flops"]):
            problems.append(f"chain {index} states {chain['stated']} flops and lists {len(chain['flops'])}")
    names = [name for chain in chains for name in chain["flops"]]
    if len(set(names)) != len(names):
        problems.append(f"{len(names) - len(set(names))} flops stand in more than one place")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {lengths} differ by more than one")

    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['flops'])} flops, {chain['lockups']} lockup latches")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1

    with open(args.plusargs, "w") as stream:
        for chain in chains:
            stream.write(f"+length{chain['index']}={len(chain['flops'])}\n")
    print(f"{len(names)} flops in {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
