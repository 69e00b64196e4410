#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF and DEF layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty-layer", type=int, action="append", default=[],
                        help="GDS layer number that must hold no shape, at any datatype")
    args = parser.parse_args()

    # the cells' own layouts stand in for their LEF views
    layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    drawn = {cell.name for layout in layouts for cell in layout.each_cell()}

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = layouts
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    design = db.Layout()
    design.read(args.def_path, options)
    top = design.cell(args.top)
    if top is None:
        print(f"no top cell {args.top}")
        return 1

    # every placed master must come from a drawn layout
    missing = set()
    for index in top.each_child_cell():
        child = design.cell(index)
        if child.name.startswith("VIA_") or child.name.startswith("via"):
            continue
        if child.name not in drawn or child.is_empty():
            missing.add(child.name)
    if missing:
        print(f"{len(missing)} masters have no layout: {', '.join(sorted(missing)[:10])}")
        return 1

    # the chip's own layers stay free above the block
    drawn_on = set()
    for index in design.layer_indexes():
        info = design.get_info(index)
        if info.layer in args.empty_layer and not top.begin_shapes_rec(index).at_end():
            drawn_on.add(f"{info.layer}/{info.datatype}")
    if drawn_on:
        print(f"shapes on layers that must stay empty: {', '.join(sorted(drawn_on))}")
        return 1

    design.write(args.out)
    print(f"wrote {args.out}: {top.child_instances()} instances, {len(drawn)} drawn cells read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
