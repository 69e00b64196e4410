#!/usr/bin/env python3

import argparse
import os
import re
import sys

from scan_chains import CHAINS, read_chains


def field(name, width, value):
    return [f"{name}[{bit}]" for bit in range(width) if value >> bit & 1]


CONFIG_BEAT = ["u_input.in_valid", "u_input.in_user[1]"]
PIXEL_BEAT = ["u_input.in_valid"]
FRAME_START = ["u_input.in_valid", "u_input.in_user[0]"]
FRAME = ["u_frame.state[0]"]
GAP = ["u_frame.state[1]"]
RUN = ["u_frame.state[0]", "u_frame.state[1]"]

# The line width stays at its reset value of 1280 because every active_width flop
# loads 0 (bits 5 and 7 reset to 1 and are stored inverted). Column 1278 then makes
# the beat's pixel the last of its line.
BEFORE_LAST_COLUMN = field("u_frame.f_col", 11, 1278)

# registers set to 1 by each pattern, every other flop loads 0 (its reset value)
PATTERNS = {
    "frame": CONFIG_BEAT + FRAME,
    "idle": CONFIG_BEAT,
    "config_run": CONFIG_BEAT + RUN,
    "config_gap": CONFIG_BEAT + GAP,
    "config_no_valid": ["u_input.in_user[1]"] + FRAME,
    "last_pixel_tlast": PIXEL_BEAT + FRAME + BEFORE_LAST_COLUMN + ["u_input.in_last"],
    "stray_pixel": PIXEL_BEAT,
    "start_in_gap": FRAME_START + GAP,
    "last_pixel_no_tlast": PIXEL_BEAT + FRAME + BEFORE_LAST_COLUMN,
}

# registers whose place the testbench needs, by plusarg key
PLACES = {
    "error": "u_frame.error",
    "state0": "u_frame.state[0]",
    "state1": "u_frame.state[1]",
    "stray_seen": "u_frame.stray_seen",
    "in_valid": "u_input.in_valid",
    "tready": "u_input.s_axis_tready",
}


def register(flop):
    return flop.split("$")[0]


def set_flop(flop):
    return re.search(r"\$_DFFE?_[PN][PN]1", flop) is not None


def load_lines(chains, ones):
    # The definitions list each chain from scan_in to scan_out, so the first bit
    # shifted in ends on the last flop. A lockup latch passes its bit within the
    # cycle and takes no place. Each line is scan_in[7:0] for one edge.
    longest = max(len(chain["flops"]) for chain in chains)
    lines = []
    for shift in range(longest):
        position = longest - 1 - shift
        bits = ""
        for chain in reversed(chains):
            flops = chain["flops"]
            bits += "1" if position < len(flops) and register(flops[position]) in ones else "0"
        lines.append(bits)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain definitions of the routed layout")
    parser.add_argument("--out", required=True, help="folder for the load files and the simulator arguments")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 2
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        print(f"FAIL  chains {[chain['index'] for chain in chains]}, want 0 to {CHAINS - 1}")
        return 1

    places = {}
    flops = {}
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            places.setdefault(register(flop), []).append((chain["index"], position))
            flops[register(flop)] = flop
    wanted = set(PLACES.values()) | {name for ones in PATTERNS.values() for name in ones}
    problems = [f"{name} stands in {len(places.get(name, []))} places" for name in sorted(wanted) if len(places.get(name, [])) != 1]

    # A 1 shifted into a set flop would load its register with 0.
    loaded = {name for ones in PATTERNS.values() for name in ones}
    for name in sorted(loaded):
        if name in flops and set_flop(flops[name]):
            problems.append(f"{name} is a set flop ({flops[name]})")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    arguments = [f"+length{chain['index']}={len(chain['flops'])}" for chain in chains]
    for pattern, ones in PATTERNS.items():
        path = os.path.join(args.out, f"{pattern}.mem")
        with open(path, "w") as stream:
            stream.write("\n".join(load_lines(chains, set(ones))) + "\n")
        arguments.append(f"+{pattern}_load={path}")
    for key, name in PLACES.items():
        chain, position = places[name][0]
        arguments += [f"+{key}_chain={chain}", f"+{key}_position={position}"]
    for name in sorted(wanted):
        chain, position = places[name][0]
        print(f"{name}: chain {chain}, flop {position} from scan_in")
    with open(os.path.join(args.out, "capture.f"), "w") as stream:
        stream.write("\n".join(arguments) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
