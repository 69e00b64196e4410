#!/usr/bin/env python3
"""Power by unit and by cell class, from a per-instance power table."""
import argparse
import collections
import re
import sys

MEMORIES = {
    "u_linebuf.u_w0.u_macro": "W0", "u_linebuf.u_w1.u_macro": "W1",
    "u_linebuf.u_w2.u_macro": "W2", "u_linebuf.u_w3.u_macro": "W3",
    "u_linebuf.u_w4.u_macro": "W4", "u_holefill.u_h0.u_macro": "H0",
    "u_holefill.u_h1.u_macro": "H1", "u_holefill.u_c.u_macro": "C",
}

# instance name prefixes of cells that the flow adds
FLOW_CELLS = [
    ("clkbuf", "clock tree buffers"),
    ("sram_clock", "clock tree buffers"),
    ("scan_enable_buffer", "scan_en tree"),
    ("scan_lockup", "lockup latches"),
    ("spare", "spare cells"),
    ("hold", "hold buffers"),
    ("rebuffer", "repair buffers"),
    ("fanout", "repair buffers"),
    ("load_slew", "repair buffers"),
    ("max_cap", "repair buffers"),
    ("split", "repair buffers"),
    ("wire", "repair buffers"),
    ("sram_input", "SRAM input buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("remap", "repair logic"),
]

UNITS = {
    "u_input": "input", "u_config": "configuration", "u_frame": "frame control",
    "u_linebuf": "line buffers", "u_jbf": "bilateral filter", "u_holefill": "hole fill",
    "u_output": "output", "u_reset_sync": "reset synchronizer",
}


def read_table(path):
    """(instance, cell, internal, switching, leakage, total) in watts, from a sign-off
    instances.tsv or from report_power -instances."""
    rows = []
    with open(path) as table:
        first = table.readline()
        if first.startswith("instance\tcell"):
            for line in table:
                fields = line.rstrip("\n").split("\t")
                rows.append((fields[0], fields[1], *map(float, fields[2:6])))
            return rows
        for line in [first] + table.readlines():
            fields = line.split()
            if len(fields) != 5 or not re.match(r"^-?[0-9.]+(e[-+]?\d+)?$", fields[0]):
                continue
            rows.append((fields[4].replace("\\", ""), None, *map(float, fields[:4])))
    if not rows:
        raise SystemExit("no instance rows in %s" % path)
    return rows


def read_cells(path):
    """Instance to cell, from a DEF's COMPONENTS."""
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def read_clock_density(path):
    """Transitions a second at each register's clock pin, from a sign-off activity file."""
    density = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
    return density


def classify(instance, cell, clock_density, free_density):
    """(group, unit, class) of one instance."""
    if cell.startswith("RM_IHPSG13"):
        return "macro", "memories", "memory " + MEMORIES.get(instance, instance)
    top = instance.split(".")[0]
    if "." not in instance:
        for prefix, name in FLOW_CELLS:
            if instance.startswith(prefix):
                group = "clock" if name == "clock tree buffers" else "flow"
                if name in ("spare cells", "lockup latches"):
                    group = "sequential" if re.search(r"dfrbp|dllrq", cell) else "flow"
                return group, "flow cells", name
        if re.match(r"^sg13g2_tie", cell):
            return "flow", "flow cells", "tie cells"
        return "logic", "top level", "logic"
    unit = UNITS.get(top, top)
    if "slgcp" in cell or "lgcp" in cell:
        return "clock", unit, "clock gates"
    part = ""
    if top == "u_jbf":
        if ".lane_row[" in instance:
            part = "tap lanes "
        elif ".window_row[" in instance:
            part = "window "
        elif ".u_divider." in instance:
            part = "divider "
        else:
            part = "weight sums and other "
    if re.search(r"dfrbp|sdfr", cell):
        if clock_density is None:
            return "sequential", unit, part + "flops"
        register = instance
        density = clock_density.get(register)
        if density is None:
            return "sequential", unit, part + "flops, clock not annotated"
        gated = "free-running" if density >= 0.99 * free_density else "gated"
        return "sequential", unit, part + "flops, " + gated
    return "logic", unit, part + "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv or report_power -instances")
    parser.add_argument("--def", dest="def_file", help="DEF that gives the cells, for report_power output")
    parser.add_argument("--activity", help="activity file: splits flops into gated and free-running")
    parser.add_argument("--clock-density", type=float, default=2.85144e8)
    args = parser.parse_args()

    rows = read_table(args.instances)
    cells = read_cells(args.def_file) if args.def_file else {}
    clock_density = read_clock_density(args.activity) if args.activity else None

    by_group = collections.defaultdict(float)
    by_unit = collections.defaultdict(float)
    by_class = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for instance, cell, internal, switching, leakage, power in rows:
        cell = cell or cells.get(instance)
        if cell is None:
            raise SystemExit("no cell for %s: give --def" % instance)
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")) and power == 0.0:
            continue
        group, unit, kind = classify(instance, cell, clock_density, args.clock_density)
        by_group[group] += power
        by_unit[unit] += power
        by_class[(unit, kind)][0] += 1
        by_class[(unit, kind)][1] += power
        total += power

    out = sys.stdout
    out.write("total %.3f mW over %d instances\n\n" % (total * 1e3, len(rows)))
    out.write("%-12s %10s\n" % ("group", "mW"))
    for group in ("macro", "clock", "sequential", "logic", "flow"):
        out.write("%-12s %10.3f\n" % (group, by_group[group] * 1e3))
    out.write("\n%-22s %10s\n" % ("unit", "mW"))
    for unit, power in sorted(by_unit.items(), key=lambda item: -item[1]):
        out.write("%-22s %10.3f\n" % (unit, power * 1e3))
    out.write("\n%-22s %-42s %7s %10s\n" % ("unit", "class", "cells", "mW"))
    for (unit, kind), (count, power) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        out.write("%-22s %-42s %7d %10.3f\n" % (unit, kind, count, power * 1e3))


if __name__ == "__main__":
    main()
