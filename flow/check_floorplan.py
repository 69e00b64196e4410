#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

# targets of both outlines
ASPECT = (1.2, 1.6)
BACK_TO_BACK_UM = 10.0
MIN_CHANNEL_UM = 80.0
TOP_SIGNAL_LAYER = "TopMetal1"
FORBIDDEN_LAYERS = {"TopMetal2"}
SCAN_CHAINS = 8

# The placed design also holds the tie cells and repair buffers that came after the outline was fixed.
UTILIZATION_BELOW = 0.005
UTILIZATION_ABOVE = 0.03

# scan_out must be known from reset on, so chains end on registers that reset to constants
CHAIN_END_FLOPS = ["u_config.shadow_*", "u_config.active_*", "u_config.table_word*"]

# Targets of each outline: utilization of the outline's netlist, die area, the macro
# columns from bottom to top with the side that each pin edge faces, and the macros
# whose pin edges bound the west and east pin regions.
OUTLINES = {
    "frozen": {
        "utilization": 0.56,
        "die_area_max": 3201000.0,
        "west": [("u_linebuf.u_w0", "north"), ("u_linebuf.u_w1", "south"), ("u_linebuf.u_w2", "north"),
                 ("u_linebuf.u_w3", "south"), ("u_linebuf.u_w4", "north")],
        "east": [("u_holefill.u_h0", "north"), ("u_holefill.u_h1", "south"), ("u_holefill.u_c", "north")],
        "west_pins": ("u_linebuf.u_w0", "u_linebuf.u_w1"),
        "east_pins": ("u_holefill.u_c", None),
    },
    "compact": {
        "utilization": 0.7126,
        "die_area_max": 2560000.0,
        "west": [("u_linebuf.u_w0", "north"), ("u_linebuf.u_w1", "south"), ("u_linebuf.u_w2", "north"),
                 ("u_linebuf.u_w3", "south")],
        "east": [("u_holefill.u_h0", "north"), ("u_holefill.u_h1", "south"), ("u_holefill.u_c", "north"),
                 ("u_linebuf.u_w4", "south")],
        "west_pins": ("u_linebuf.u_w0", "u_linebuf.u_w1"),
        "east_pins": ("u_holefill.u_c", "u_linebuf.u_w4"),
    },
}
# release 2.1 changes logic only, in the compact outline, and release 3.0 keeps that outline
OUTLINES["eco"] = OUTLINES["compact"]
OUTLINES["120fps"] = OUTLINES["compact"]
# release 3.1 adds the spare clusters' 12,487 um2 to release 3.0 in the same core
OUTLINES["spares"] = dict(OUTLINES["compact"], utilization=0.7177)
# release 3.2 changes only the metal of release 3.1
OUTLINES["metal"] = OUTLINES["spares"]
# release 4.0 places release 3.1's clusters again, and its netlist's cell area is within
# 1% of release 3.1's
OUTLINES["power"] = OUTLINES["spares"]
# release 5.0 keeps the compact arrangement with 1024-word memories in a die of its own,
# fixed at 56% from its scan-swapped netlist with the spare clusters
OUTLINES["hd"] = dict(OUTLINES["compact"], utilization=0.56, die_area_max=4700000.0)
# release 6.0 keeps release 5.0's outline for its own netlist at the shorter period
OUTLINES["hd60"] = OUTLINES["hd"]

# side that an SRAM's pin edge faces in each DEF orientation, south as drawn
TURNED = {"N": "south", "FS": "north", "S": "north", "FN": "south",
          "W": "east", "FW": "west", "E": "west", "FE": "east"}


def read_settings(paths):
    """Plain 'set name value' lines; braces give Tcl lists. Later files add to earlier ones."""
    settings = {}
    text = "\n".join(open(path).read() for path in paths)
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[name] = value
    return settings


def expand(path):
    path = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), path)
    return path


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "layers": set()}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, count_y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        elif entry.strip():
            name = entry.split()[1]
            design["components"][name.replace("\\", "")] = (entry.split()[2], "UNPLACED", 0, 0, "N")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"LAYER (\S+)", entry)
        design["layers"].update(layers)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        design["pins"][name.group(1)] = (layers, placed and (int(placed.group(1)), int(placed.group(2))), special)
    for section_name in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.M | re.S)
        if not found:
            continue
        body = found.group(1)
        design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\w+)", body))
        if section_name == "NETS":
            for entry in body.split(";\n"):
                head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
                if head:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))
                    design["nets"][head.group(1).replace("\\", "")] = [(i.replace("\\", ""), p) for i, p in pins]
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, action="append", help="flow settings, then the outline's")
    parser.add_argument("--outline", default="frozen", choices=sorted(OUTLINES))
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    target = OUTLINES[args.outline]
    pin_edge_faces = dict(target["west"] + target["east"])
    west_column = [key for key, faces in target["west"]]
    east_column = [key for key, faces in target["east"]]
    platform = expand(settings["platform"]).replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", ""))
    memories = set(settings["sram_masters"])
    lefs = [expand(settings["cell_lef"].replace("$platform", platform))]
    lefs += [expand(settings["sram_lef"].replace("$sram_master", master)) for master in sorted(memories)]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    checker = Checker()

    # core: the rows and the macros that stand in their place
    macros = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if master in memories:
            width, height = (round(value * dbu) for value in sizes[master])
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            key = re.sub(r"[./]u_macro$", "", name)
            macros[key] = (name, status, x, y, x + width, y + height, orient)
    row_height = round(sizes.get("sg13g2_inv_1", (0, 3.78))[1] * dbu)
    boxes = [(x0, y, x1, y + row_height * count) for x0, y, x1, count in design["rows"]]
    boxes += [(m[2], m[3], m[4], m[5]) for m in macros.values()]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu

    # utilization and aspect
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in memories:
            macro_area += area
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += area
    checker.check(not unknown, f"every master has a LEF size {sorted(unknown)[:5] if unknown else ''}")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    planned = target["utilization"]
    checker.check(planned - UTILIZATION_BELOW <= utilization <= planned + UTILIZATION_ABOVE,
                  f"utilization {utilization:.4f}, planned {planned} (cells {cell_area:.0f} um2, "
                  f"macros {macro_area:.0f} um2, core {core_width:.2f} x {core_height:.2f} um)")
    if "utilization" in settings:
        checker.check(abs(float(settings["utilization"]) - planned) < 1e-6,
                      f"settings utilization {settings['utilization']}")
    aspect = core_width / core_height
    checker.check(ASPECT[0] <= aspect <= ASPECT[1], f"aspect {aspect:.3f} within {ASPECT[0]} to {ASPECT[1]}")
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    checker.check(die_area <= target["die_area_max"],
                  f"die area {die_area:.0f} um2, at most {target['die_area_max']:.0f} um2")

    # macros: all there, fixed, inside the core, apart
    checker.check(sorted(macros) == sorted(pin_edge_faces), f"macros found: {', '.join(sorted(macros))}")
    loose = [m[0] for m in macros.values() if m[1] != "FIXED"]
    checker.check(not loose, f"every macro fixed {loose}")
    outside = [m[0] for m in macros.values() if not (core[0] <= m[2] and core[1] <= m[3] and m[4] <= core[2] and m[5] <= core[3])]
    checker.check(not outside, f"every macro inside the core {outside}")
    items = sorted(macros.items())
    closest = min((max(b[2] - a[4], a[2] - b[4], b[3] - a[5], a[3] - b[5]), key, other)
                  for i, (key, a) in enumerate(items) for other, b in items[i + 1:])
    checker.check(closest[0] >= round(BACK_TO_BACK_UM * dbu) - 5,
                  f"macros at least {BACK_TO_BACK_UM} um apart (closest {closest[1]} and {closest[2]}, {closest[0] / dbu:.2f} um)")

    # pin edges toward their channels, and nothing but cells in front of them
    for key, expected in pin_edge_faces.items():
        if key not in macros:
            continue
        name, status, x0, y0, x1, y1, orient = macros[key]
        faces = TURNED.get(orient, "?")
        checker.check(faces == expected, f"{key} ({orient}) pins face {faces}, want {expected}")
        depth = round(MIN_CHANNEL_UM * dbu)
        front = (x0, y1, x1, y1 + depth) if faces == "north" else (x0, y0 - depth, x1, y0)
        blocked = [k for k, m in macros.items() if k != key and m[2] < front[2] and front[0] < m[4]
                   and m[3] < front[3] and front[1] < m[5]]
        inside = front[1] >= core[1] and front[3] <= core[3]
        checker.check(not blocked and inside, f"{key} has a channel of {MIN_CHANNEL_UM:.0f} um in front of its pins")
    west_x = {macros[k][2] for k in west_column if k in macros}
    east_x = {macros[k][2] for k in east_column if k in macros}
    site = round(0.48 * dbu)
    east_edge = max(m[4] for k, m in macros.items() if k in east_column)
    checker.check(len(west_x) == 1 and min(west_x) == core[0], "west column flush with the core's west edge")
    checker.check(len(east_x) == 1 and 0 <= core[2] - east_edge < site,
                  f"east column flush with the core's east edge, within a site ({(core[2] - east_edge) / dbu:.2f} um)")
    for side, keys in (("west", west_column), ("east", east_column)):
        column = [macros[k] for k in keys if k in macros]
        names = ", ".join(k.split(".u_")[-1].upper() for k in keys)
        checker.check(len(column) == len(keys) and all(a[3] < b[3] for a, b in zip(column, column[1:])),
                      f"{side} column {names} bottom to top")

    # keep-outs: no cell within the halo of a macro
    halo = round(float(settings["macro_halo"]) * dbu)
    intruders = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master in memories or master not in sizes:
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        for m in macros.values():
            if x < m[4] + halo and m[2] - halo < x + width and y < m[5] + halo and m[3] - halo < y + height:
                intruders.append(name)
                break
    checker.check(not intruders, f"no cell within {settings['macro_halo']} um of a macro {intruders[:3]}")
    unplaced = [n for n, c in design["components"].items() if c[1] == "UNPLACED"]
    checker.check(not unplaced, f"every component placed {unplaced[:3]}")

    # pin sides
    middle = (die[0] + die[2]) / 2
    span = float(settings["south_pin_span"]) * dbu
    west_below, west_above = (macros.get(key) for key in target["west_pins"])
    east_below = macros.get(target["east_pins"][0])
    east_above = macros.get(target["east_pins"][1]) if target["east_pins"][1] else None
    sides = {"west": settings["west_pins"], "east": settings["east_pins"], "south": settings["south_pins"]}
    for port, (layers, placed, special) in sorted(design["pins"].items()):
        if special:
            continue
        side = next((s for s, patterns in sides.items() if any(fnmatch.fnmatch(port, p) for p in patterns)), None)
        if side is None or not placed:
            checker.check(False, f"pin {port} has a side and a place")
            continue
        x, y = placed
        if side == "west":
            good = x <= die[0] + 1000 and west_below and west_above and west_below[5] <= y <= west_above[3]
        elif side == "east":
            good = (x >= die[2] - 1000 and east_below and y >= east_below[5]
                    and (target["east_pins"][1] is None or (east_above and y <= east_above[3])))
        else:
            good = y <= die[1] + 1000 and abs(x - middle) <= span / 2
        if not good:
            checker.check(False, f"pin {port} at ({x / dbu:.2f}, {y / dbu:.2f}) is not on the {side} edge by its channel")
    bad_pins = [f for f in checker.failures if f.startswith("pin ")]
    checker.check(not bad_pins, "every signal pin on its side, by its channel")

    # routing layers
    checker.check(settings["signal_layer_max"] == TOP_SIGNAL_LAYER, f"signal layers end at {settings['signal_layer_max']}")
    used = design["layers"] & FORBIDDEN_LAYERS
    checker.check(not used, f"nothing drawn on {', '.join(sorted(FORBIDDEN_LAYERS))} {sorted(used)}")
    supply_layers = {layer for port, (layers, placed, special) in design["pins"].items() if special for layer in layers}
    checker.check(supply_layers == {TOP_SIGNAL_LAYER}, f"supply pins on {sorted(supply_layers)}")

    # scan: every register a scan flop, and later every flop on one of the chains
    # spare flops stand outside the chains
    spare = settings.get("spare_prefix")
    flops = {n: c[0] for n, c in design["components"].items() if re.match(r"sg13g2_s?dfrbp", c[0])
             and not (spare and n.startswith(spare + "_"))}
    plain = [n for n, m in flops.items() if not m.startswith("sg13g2_sdf")]
    checker.check(flops and not plain, f"{len(flops)} registers, all scan flops {plain[:3]}")

    # Chains are traced through buffers, inverters, delay cells and lockup latches,
    # from each scan_in port to the scan_out port of the same index. Repair may put
    # inverter pairs on a chain, but every flop must take the chain's data uninverted.
    through = {}
    for name, (master, *_) in design["components"].items():
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            through[name] = ("A", "X", 0)
        elif master.startswith("sg13g2_inv"):
            through[name] = ("A", "Y", 1)
        elif master.startswith("sg13g2_dllrq"):
            through[name] = ("D", "Q", 0)
    drives = {}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            if (inst in flops and pin == "Q") or (inst in through and pin == through[inst][1]):
                drives[inst] = net

    def next_hops(net):
        found, seen, pending = [], {net}, [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin, inverted))
                elif pin == "SCD" and inst in flops:
                    found.append((inst, pin, inverted))
                elif inst in through and pin == through[inst][0] and drives.get(inst) not in seen:
                    seen.add(drives[inst])
                    pending.append((drives[inst], inverted ^ through[inst][2]))
        return found

    chains = {}
    inverted_hops = []
    for port in sorted(p for p in design["pins"] if p.startswith(settings["scan_in_port"] + "[")):
        index = port[port.index("[") + 1:-1]
        length, net, end, last = 0, next((n for n, pins in design["nets"].items() if ("PIN", port) in pins), None), None, None
        visited = set()
        while net and net not in visited:
            visited.add(net)
            hops = next_hops(net)
            scan_data = [(inst, inverted) for inst, pin, inverted in hops if pin == "SCD"]
            outputs = [(pin, inverted) for inst, pin, inverted in hops
                       if inst == "PIN" and pin.startswith(settings["scan_out_port"] + "[")]
            if len(scan_data) == 1:
                length += 1
                last = scan_data[0][0]
                if scan_data[0][1]:
                    inverted_hops.append(scan_data[0][0])
                net = drives.get(scan_data[0][0])
            else:
                if len(scan_data) == 0 and len(outputs) == 1:
                    end = outputs[0][0]
                    if outputs[0][1]:
                        inverted_hops.append(end)
                break
        if length:
            chains[port] = (length, end, index, last)
    if args.chains:
        lengths = [length for length, end, index, last in chains.values()]
        checker.check(len(chains) == SCAN_CHAINS, f"{len(chains)} chains from the scan inputs, want {SCAN_CHAINS}")
        checker.check(sum(lengths) == len(flops),
                      f"chains hold {sum(lengths)} of {len(flops)} flops ({', '.join(str(n) for n in lengths)})")
        checker.check(lengths and max(lengths) - min(lengths) <= 1, "chains equal within one flop")
        wrong_end = [port for port, (length, end, index, last) in chains.items()
                     if end != f"{settings['scan_out_port']}[{index}]"]
        checker.check(not wrong_end, f"each chain ends on the scan_out port of its index {wrong_end}")
        wrong_last = [last for length, end, index, last in chains.values()
                      if not any(fnmatch.fnmatchcase(last or "", pattern) for pattern in CHAIN_END_FLOPS)]
        checker.check(not wrong_last, f"each chain ends on a configuration register {wrong_last[:3]}")
        checker.check(not inverted_hops, f"no chain data inverted on the way {inverted_hops[:3]}")
    else:
        print(f"note  chains not required yet: {len(chains)} stitched")

    if checker.failures:
        print(f"{len(checker.failures)} checks failed")
        return 1
    print("floorplan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
