#!/usr/bin/env python3

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, hierarchy depth to which it is drawn, fill colour. Cells show by their
# Metal1, and the routing above them is drawn from the top cell alone, without the
# SRAMs' own metal.
STYLE = [
    ((8, 0), 2, 0xc8d4de),
    ((10, 0), 1, 0x5b8fd0),
    ((30, 0), 1, 0x58b368),
    ((50, 0), 1, 0xd9a441),
    ((189, 4), 1, 0x303a48),
]


def save_picture(view, box, width, path):
    """The box with a margin of 1% of its width, at the given width in pixels."""
    margin = box.width() / 100
    view.zoom_box(box.enlarged(margin, margin))
    height = int(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
    view.save_image(path, width, height)


def open_view(gds, top):
    """A view of the top cell with the layers of STYLE."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, False)
    view.active_cellview().cell = view.cellview(index).layout().cell(top)
    view.clear_layers()
    for (layer, datatype), depth, color in STYLE:
        props = lay.LayerProperties()
        props.source = f"{layer}/{datatype}@1"
        props.set_upper_hier_level(depth, False, 0)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if (layer, datatype) == (189, 4) else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    return view


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="RM_")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"no cell {args.top} in {args.gds}")
    box = top.dbbox()

    view = open_view(args.gds, args.top)

    # the SRAMs, solid
    markers = []
    for instance in top.each_inst():
        if instance.cell.name.startswith(args.macro):
            marker = lay.Marker(view)
            marker.set(instance.dbbox())
            marker.color = 0x303a48
            marker.frame_color = 0x303a48
            marker.dither_pattern = 0
            markers.append(marker)

    save_picture(view, box, args.width, args.out)


if __name__ == "__main__":
    main()
