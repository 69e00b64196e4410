#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_picture import cell_marker, lef_sizes  # noqa: E402
from picture import open_view, save_picture  # noqa: E402

# colour of a changed net's wires by layer
WIRE_COLORS = {"Metal1": 0x808080, "Metal2": 0x2060e0, "Metal3": 0x20a020, "Metal4": 0xe08020, "Metal5": 0xa020a0}


def placed(text, dbu, sizes, names):
    # boxes of the named cells, in microns
    boxes = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         text, re.M):
        plain = name.replace("\\", "")
        if plain in names:
            width, height = sizes[master]
            boxes[plain] = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
    return boxes


def wires(text, dbu, nets):
    # path segments of the named nets, as thin boxes by layer
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for statement in section.split(";\n"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1).replace("\\", "") not in nets:
            continue
        for layer, x1, y1, x2, y2 in re.findall(r"(Metal\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)",
                                                statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            box = db.DBox(int(x1) / dbu, int(y1) / dbu, int(x2) / dbu, int(y2) / dbu).enlarged(0.6, 0.6)
            segments.append((layer, box))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the standard cells' LEF")
    parser.add_argument("--changes", required=True, help="the change list of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="microns around the changed cells and wires")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    changes = [line.split() for line in open(args.changes) if line.strip() and not line.startswith("#")]
    cells = {words[0] for words in changes}
    nets = {net for words in changes for net in words[3:5] if net != "-" and "_tie_" not in net}
    text = open(args.def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = placed(text, dbu, lef_sizes(args.lef), cells)
    segments = wires(text, dbu, nets)
    if len(boxes) != len(cells) or not segments:
        raise SystemExit(f"found {len(boxes)} of {len(cells)} cells and {len(segments)} wire segments in {args.def_path}")

    window = db.DBox()
    for box in list(boxes.values()) + [box for _, box in segments]:
        window += box
    window = window.enlarged(args.margin, args.margin)
    view = open_view(args.gds, args.top)

    # the changed nets' wires, then the changed cells outlined in red
    markers = []
    for layer, box in segments:
        marker = lay.Marker(view)
        marker.set(box)
        marker.color = WIRE_COLORS.get(layer, 0x000000)
        marker.frame_color = marker.color
        marker.dither_pattern = 0
        markers.append(marker)
    markers += [cell_marker(view, box) for box in boxes.values()]

    save_picture(view, window, args.width, args.out)
    print(f"wrote {args.out}: {len(boxes)} cells and {len(segments)} wire segments of {len(nets)} nets in "
          f"{window.width():.1f} x {window.height():.1f} um at ({window.left:.1f}, {window.bottom:.1f})")


if __name__ == "__main__":
    main()
