#!/usr/bin/env python3
"""Spare cells of a routed layout against the plan in the outline's settings.

Counts by cell, tie-offs and open outputs, placement status, the spare flops' clock and
chains, and the farthest register from its nearest cluster. With --list it also writes
the spare list of the hand-off views.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import Checker, expand, read_def, read_lef_sizes, read_settings  # noqa: E402

CLOCK_GATE = "sg13g2_slgcp"
CLOCK_THROUGH = {"sg13g2_buf": ("A", "X"), "sg13g2_inv": ("A", "Y")}
REGISTER = re.compile(r"sg13g2_s?dfrbp")
FANOUT_LIMIT = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, action="append", help="flow settings, then the outline's")
    parser.add_argument("--chains", required=True, help="chain definitions of the layout")
    parser.add_argument("--list", help="write the spare list here")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for key in ("spare_prefix", "spare_cells", "spare_cluster_count", "spare_distance"):
        if key not in settings:
            sys.exit(f"FAIL  settings hold no {key}")
    prefix = settings["spare_prefix"] + "_"
    spare_cells = settings["spare_cells"]
    clusters_planned = int(settings["spare_cluster_count"])
    distance_target = float(settings["spare_distance"])
    tie_cells = {settings["spare_tie_cell"], settings["spare_tie_high_cell"]}
    platform = expand(settings["platform"]).replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", ""))
    sizes = read_lef_sizes([expand(settings["cell_lef"].replace("$platform", platform))])
    design = read_def(args.def_path)
    dbu = design["dbu"]
    components = design["components"]
    checker = Checker()
    check = checker.check

    # spares by cluster
    spares = {name: entry for name, entry in components.items() if name.startswith(prefix)}
    cluster_of = {}
    for name in spares:
        match = re.match(re.escape(prefix) + r"(\d+)_", name)
        if match is None:
            check(False, f"{name} names its cluster")
            continue
        cluster_of[name] = int(match.group(1))
    clusters = sorted(set(cluster_of.values()))
    check(len(clusters) == clusters_planned, f"{len(clusters)} clusters, planned {clusters_planned}")
    for cell in spare_cells:
        count = sum(1 for entry in spares.values() if entry[0] == cell)
        check(count == clusters_planned, f"{cell}: {count}, planned {clusters_planned}")
    stray = sorted({entry[0] for entry in spares.values()} - set(spare_cells) - tie_cells)
    check(not stray, f"no spare of a cell outside the plan {stray}")
    loose = [name for name, entry in spares.items() if entry[1] != "FIXED"]
    check(not loose, f"every spare and its tie cells fixed in place {loose[:3]}")

    # connections of every spare pin
    pins_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net
    driver_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst in components and pin in ("L_LO", "L_HI", "X", "Y", "Q", "Q_N", "GCLK"):
                driver_of[net] = (inst, pin)

    clock_net = next((net for net, pins in design["nets"].items() if ("PIN", "clk") in pins), None)
    check(clock_net is not None, "the clk port has a net")
    untied, not_open, off_tree = [], [], []
    for name, (master, *_) in sorted(spares.items()):
        if master in tie_cells:
            continue
        inputs = [pin for (inst, pin) in pins_of if inst == name]
        for pin in inputs:
            net = pins_of[(name, pin)]
            if pin in ("X", "Y", "Q", "Q_N"):
                others = [p for p in design["nets"][net] if p != (name, pin)]
                if others:
                    not_open.append(f"{name}/{pin}")
                continue
            if pin == "CLK":
                continue
            driver = driver_of.get(net)
            if driver is None or components[driver[0]][0] not in tie_cells \
                    or cluster_of.get(driver[0]) != cluster_of[name]:
                untied.append(f"{name}/{pin} on {net}")
        if REGISTER.match(master):
            # back from the clock pin to the port through buffers and inverters, never a gate
            net, steps = pins_of.get((name, "CLK")), 0
            while net is not None and net != clock_net and steps < 64:
                driver = driver_of.get(net)
                kind = components[driver[0]][0] if driver else ""
                through = next((pins for stem, pins in CLOCK_THROUGH.items() if kind.startswith(stem)), None)
                if through is None:
                    net = None
                    break
                net, steps = pins_of.get((driver[0], through[0])), steps + 1
            if net != clock_net:
                off_tree.append(name)
        expected_inputs = {"sg13g2_sdfrbp_1": {"D", "SCD", "SCE", "RESET_B"}}.get(master)
        if expected_inputs is not None:
            missing = expected_inputs - set(inputs)
            if missing:
                untied.append(f"{name} leaves {sorted(missing)} unconnected")
    check(not untied, f"every spare input on a tie cell of its cluster {untied[:3]}")
    check(not not_open, f"every spare output open {not_open[:3]}")
    spare_flops = [name for name, entry in spares.items() if REGISTER.match(entry[0])]
    check(spare_flops and not off_tree, f"{len(spare_flops)} spare flops clocked from the ungated tree {off_tree[:3]}")

    chained = set()
    for line in open(args.chains):
        words = line.split()
        if len(words) == 2 and words[0] == "flop":
            chained.add(words[1])
    in_chain = sorted(set(spare_flops) & chained)
    check(chained and not in_chain, f"no spare flop on a scan chain {in_chain[:3]}")

    # farthest register from its nearest cluster centre, along the axes
    def centre(name):
        master, status, x, y, orient = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x / dbu + width / 2, y / dbu + height / 2

    centres = {}
    for name, cluster in cluster_of.items():
        box = centres.setdefault(cluster, [1e9, 1e9, -1e9, -1e9])
        master, status, x, y, orient = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        box[0], box[1] = min(box[0], x / dbu), min(box[1], y / dbu)
        box[2], box[3] = max(box[2], x / dbu + width), max(box[3], y / dbu + height)
    points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in centres.values()]
    registers = [name for name, entry in components.items() if REGISTER.match(entry[0]) and name not in spares]
    farthest, farthest_name = 0.0, None
    for name in registers:
        x, y = centre(name)
        nearest = min(abs(x - px) + abs(y - py) for px, py in points) if points else float("inf")
        if nearest > farthest:
            farthest, farthest_name = nearest, name
    check(registers and farthest <= distance_target,
          f"farthest register from a cluster {farthest:.1f} um ({farthest_name}), at most {distance_target:.1f} um"
          f" over {len(registers)} registers")

    if args.list:
        # reset nets that can take one more load, for a spare flop's RESET_B
        reset_nets = {pins_of[(name, "RESET_B")] for name, entry in components.items()
                      if REGISTER.match(entry[0]) and name not in spares and (name, "RESET_B") in pins_of}
        room = {}
        for net in reset_nets:
            loads = [inst for inst, pin in design["nets"][net] if inst in components and (inst, pin) != driver_of.get(net)]
            if len(loads) < FANOUT_LIMIT:
                room[net] = [centre(inst) for inst in loads]
        with open(args.list, "w") as stream:
            stream.write("# spare cells: instance, cell, x and y of the lower left corner (um), orientation, cluster\n")
            for name in sorted(spares, key=lambda n: (cluster_of.get(n, -1), n)):
                master, status, x, y, orient = components[name]
                stream.write(f"{name} {master} {x / dbu:.2f} {y / dbu:.2f} {orient} {cluster_of.get(name, -1)}\n")
            stream.write(f"# clusters: cluster, x and y of the centre (um), the nearest reset net with fewer than "
                         f"{FANOUT_LIMIT} loads and its distance to the centre (um)\n")
            for cluster, box in sorted(centres.items()):
                px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                nearest = min(((abs(px - x) + abs(py - y), net) for net, points in room.items() for x, y in points),
                              default=(float("inf"), "none"))
                stream.write(f"cluster {cluster} {px:.2f} {py:.2f} {nearest[1]} {nearest[0]:.1f}\n")

    print(f"spares {len(spares)} cells in {len(clusters)} clusters, {len(spare_flops)} flops")
    if checker.failures:
        print(f"SPARES FAIL: {len(checker.failures)} checks failed")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
