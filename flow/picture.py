#!/usr/bin/env python3

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# layer: fill colour, frame width
STYLE = {
    "cells": (0x8fb3d1, 0),
    "supply": (0xe0a080, 0),
    "macros": (0x3b4f66, 1),
    "pins": (0x000000, 0),
}

# DEF orientations that swap width and height
TURNED = {"W", "E", "FW", "FE"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", default="RM_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    picture = db.Layout()
    picture.dbu = 1.0 / dbu
    canvas = picture.create_cell("layout")
    layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(STYLE)}

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    pattern = r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, components):
        if master not in sizes:
            continue
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in TURNED:
            width, height = height, width
        kind = "macros" if master.startswith(args.macro) else "cells"
        canvas.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in pins.split(";"):
        placed = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed:
            continue
        px, py = int(placed.group(1)), int(placed.group(2))
        kind = "supply" if "+ SPECIAL" in entry else "pins"
        for rect in re.findall(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x0, y0, x1, y1 = (int(value) for value in rect)
            box = db.Box(px + x0, py + y0, px + x1, py + y1)
            if kind == "pins":
                box = box.enlarged(3 * dbu, 3 * dbu)
            canvas.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, (color, width) in STYLE.items():
        props = lay.LayerProperties()
        props.source_layer_index = layers[name]
        props.source_cellview = 0
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    margin = (die[2] - die[0]) // 100
    view.zoom_box(db.DBox(db.Box(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin), ) * picture.dbu)
    height = int(args.width * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
