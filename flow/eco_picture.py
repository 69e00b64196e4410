#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import open_view, save_picture  # noqa: E402


def cell_boxes(def_path, prefix, lef_sizes):
    # placed boxes of the cells whose names start with the prefix, in microns
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    pattern = r"^\s*- (%s\S*) (\S+) (?:\+ SOURCE \w+ )?\+ PLACED \( (-?\d+) (-?\d+) \)" % re.escape(prefix)
    for name, master, x, y in re.findall(pattern, text, re.M):
        width, height = lef_sizes[master]
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name, db.DBox(x0, y0, x0 + width, y0 + height)))
    return boxes


def cell_marker(view, box):
    # a changed cell, outlined in red
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = 0xd02020
    marker.frame_color = 0xd02020
    marker.line_width = 3
    marker.dither_pattern = 1
    return marker


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the standard cells' LEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco_cell_")
    parser.add_argument("--margin", type=float, default=30.0, help="microns around the new cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    boxes = cell_boxes(args.def_path, args.prefix, lef_sizes(args.lef))
    if not boxes:
        raise SystemExit(f"no cell named {args.prefix}* in {args.def_path}")
    window = db.DBox()
    for _, box in boxes:
        window += box
    window = window.enlarged(args.margin, args.margin)

    view = open_view(args.gds, args.top)

    # the new cells
    markers = [cell_marker(view, box) for _, box in boxes]

    save_picture(view, window, args.width, args.out)
    print(f"wrote {args.out}: {len(boxes)} cells in {window.width():.1f} x {window.height():.1f} um "
          f"at ({window.left:.1f}, {window.bottom:.1f})")


if __name__ == "__main__":
    main()
