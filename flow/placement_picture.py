#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import expand, read_def, read_lef_sizes, read_settings  # noqa: E402
from picture import save_picture  # noqa: E402

# layer, fill colour, dither pattern (0 solid, 1 hollow)
STYLE = {
    "cells": (1, 0x8fb3d9, 0),
    "macros": (2, 0x303a48, 0),
    "channels": (3, 0xd9a441, 1),
    "overflow": (4, 0xd02020, 0),
    "spares": (5, 0x1f9e4a, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--channels", required=True, help="channels.tcl of the floorplan stage")
    parser.add_argument("--overflow", required=True, help="gcells over capacity, from the placement report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = expand(settings["platform"]).replace("$::env(FLOW_HOME)", os.environ.get("FLOW_HOME", ""))
    memories = set(settings["sram_masters"])
    lefs = [expand(settings["cell_lef"].replace("$platform", platform))]
    lefs += [expand(settings["sram_lef"].replace("$sram_master", master)) for master in sorted(memories)]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_path)
    dbu = design["dbu"]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("placement")
    layers = {name: layout.layer(number, 0) for name, (number, color, dither) in STYLE.items()}

    # cells and macros by their LEF size; a turned macro swaps its sides
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        kind = "macros" if master in memories else "cells"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))

    # spare clusters, drawn larger than they are so that they show
    prefix = settings.get("spare_prefix")
    clusters = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if prefix and name.startswith(prefix + "_") and master in sizes:
            cluster = name.split("_")[1]
            width, height = (round(value * dbu) for value in sizes[master])
            box = clusters.setdefault(cluster, [x, y, x + width, y + height])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
    margin = 6 * dbu
    for x0, y0, x1, y1 in clusters.values():
        top.shapes(layers["spares"]).insert(db.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin))

    # channel outlines, from "set channels {NAME {x0 y0 x1 y1} ...}"
    words = open(args.channels).read().replace("{", " ").replace("}", " ").split()[2:]
    for index in range(0, len(words), 5):
        x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[index + 1:index + 5])
        top.shapes(layers["channels"]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                        db.Point(x0, y1), db.Point(x0, y0)], 2 * dbu))

    # gcells over capacity, one 7.2 um square each
    for line in open(args.overflow).read().splitlines()[1:]:
        fields = line.split()
        x, y = (round(float(value) * dbu) for value in fields[1:3])
        top.shapes(layers["overflow"]).insert(db.Box(x, y, x + round(7.2 * dbu), y + round(7.2 * dbu)))

    die = design["die"]
    top.shapes(layers["channels"]).insert(db.Box(*die).enlarged(0, 0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for name, (number, color, dither) in STYLE.items():
        props = lay.LayerProperties()
        props.source = f"{number}/0@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    save_picture(view, db.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu), args.width, args.out)


if __name__ == "__main__":
    main()
