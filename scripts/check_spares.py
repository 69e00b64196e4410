#!/usr/bin/env python3
"""Spare cells of a routed layout against the plan in the outline's settings.

Counts by cell, tie-offs and open outputs, placement status, the spare flops' clock and
chains, and the farthest register from its nearest cluster. Where the settings hold a
metal-only change (metal_gates), the spares that it uses are checked against it and left
out of the other checks. With --list it also writes the spare list of the hand-off views.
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


def tcl_list(text):
    """Words and braced groups of a Tcl list, nested groups as lists."""
    stack = [[]]
    word = ""
    for char in text:
        if char == "{":
            stack.append([])
        elif char == "}":
            if word:
                stack[-1].append(word)
                word = ""
            group = stack.pop()
            stack[-1].append(group)
        elif char.isspace():
            if word:
                stack[-1].append(word)
                word = ""
        else:
            word += char
    if word:
        stack[-1].append(word)
    return stack[0]


def metal_change(paths):
    """The metal-only change of the settings: (register, [(gate, cell, [(pin, source)])]), or None."""
    text = "\n".join(open(path).read() for path in paths)
    start = re.search(r"^set metal_gates \{", text, re.M)
    register = re.search(r"^set metal_register \{(\S+)\}", text, re.M)
    if start is None or register is None:
        return None
    depth, index = 1, start.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    words = tcl_list(text[start.end():index - 1])
    gates = []
    for gate, cell, inputs in zip(words[0::3], words[1::3], words[2::3]):
        gates.append((gate, cell, list(zip(inputs[0::2], inputs[1::2]))))
    return register.group(1), gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, action="append", help="flow settings, then the outline's")
    parser.add_argument("--chains", required=True, help="chain definitions of the layout")
    parser.add_argument("--list", help="write the spare list here")
    parser.add_argument("--base", help="layout before the metal-only change, for the nets that it broke")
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

    # spares used by a metal-only change, connected as its settings say
    used = set()
    change = metal_change(args.settings)
    if change is not None:
        register, gates = change
        driving = {name for name, entry in spares.items() if entry[0] not in tie_cells and any(
            len(design["nets"][pins_of[(name, pin)]]) > 1 for pin in ("X", "Y", "Q", "Q_N") if (name, pin) in pins_of)}
        used_clusters = sorted({cluster_of.get(name) for name in driving})
        check(len(used_clusters) == 1, f"the change uses one cluster: {used_clusters}")
        cluster = used_clusters[0] if used_clusters else -1
        planned = {f"{prefix}{cluster:02d}_{cell}": gate for gate, cell, _ in gates}
        check(driving == set(planned), f"the used spares are the planned ones: {sorted(driving)}")
        used = set(planned)
        base_pins = {}
        if args.base:
            for net, pins in read_def(args.base)["nets"].items():
                for inst, pin in pins:
                    base_pins[(inst, pin)] = net
        pins_by_inst = {}
        for (inst, pin), net in pins_of.items():
            pins_by_inst.setdefault(inst, []).append((pin, net))

        def gate_output(function, nets):
            """Output net of the one gate of that function whose inputs are exactly these nets."""
            found = []
            for name, entry in components.items():
                if not entry[0].startswith(f"sg13g2_{function}_"):
                    continue
                pins = pins_by_inst.get(name, [])
                if sorted(net for pin, net in pins if pin not in ("X", "Y")) == sorted(nets):
                    found += [net for pin, net in pins if pin in ("X", "Y")]
            return found[0] if len(found) == 1 else None

        output_of = {}
        for name in planned:
            output_of[planned[name]] = pins_of.get((name, "X"), pins_of.get((name, "Y")))
        wrong = []
        for gate, cell, inputs in gates:
            name = f"{prefix}{cluster:02d}_{cell}"
            for pin, (kind, *source) in inputs:
                if kind == "q":
                    expected = pins_of.get((source[0], "Q"))
                elif kind == "gate":
                    expected = output_of.get(source[0])
                elif kind == "old":
                    expected = base_pins.get((register, "D"))
                else:
                    expected = gate_output(kind, [pins_of.get((name, "Q")) for name in source])
                if expected is None or pins_of.get((name, pin)) != expected:
                    wrong.append(f"{name}/{pin} on {pins_of.get((name, pin))}, planned {expected}")
        last = output_of.get(gates[-1][0]) if gates else None
        if last is None or pins_of.get((register, "D")) != last:
            wrong.append(f"{register}/D on {pins_of.get((register, 'D'))}, planned {last}")
        check(args.base and not wrong, f"the used spares connected as planned {wrong[:3]}")
        for cell in spare_cells:
            free = sum(1 for name, entry in spares.items() if entry[0] == cell and name not in used)
            print(f"      {cell}: {free} free")

    clock_net = next((net for net, pins in design["nets"].items() if ("PIN", "clk") in pins), None)
    check(clock_net is not None, "the clk port has a net")
    untied, not_open, off_tree = [], [], []
    for name, (master, *_) in sorted(spares.items()):
        if master in tie_cells or name in used:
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
            stream.write("# spare cells: instance, cell, x and y of the lower left corner (um), orientation, cluster, "
                         "and 'used' where a metal-only change took the cell\n")
            for name in sorted(spares, key=lambda n: (cluster_of.get(n, -1), n)):
                master, status, x, y, orient = components[name]
                mark = " used" if name in used else ""
                stream.write(f"{name} {master} {x / dbu:.2f} {y / dbu:.2f} {orient} {cluster_of.get(name, -1)}{mark}\n")
            stream.write(f"# clusters: cluster, x and y of the centre (um), the nearest reset net with fewer than "
                         f"{FANOUT_LIMIT} loads and its distance to the centre (um)\n")
            for cluster, box in sorted(centres.items()):
                px, py = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                nearest = min(((abs(px - x) + abs(py - y), net) for net, points in room.items() for x, y in points),
                              default=(float("inf"), "none"))
                stream.write(f"cluster {cluster} {px:.2f} {py:.2f} {nearest[1]} {nearest[0]:.1f}\n")

    print(f"spares {len(spares)} cells in {len(clusters)} clusters, {len(spare_flops)} flops, {len(used)} used")
    if checker.failures:
        print(f"SPARES FAIL: {len(checker.failures)} checks failed")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
