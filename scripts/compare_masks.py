#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIA = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


def kit_layer_file():
    candidates = [
        os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"),
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/sg13g2.lyp"),
    ]
    for path in candidates:
        if os.path.isfile(path):
            return path
    raise OSError(f"no layer properties of the kit in {' or '.join(candidates)}")


def read_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        match = re.fullmatch(r"(\d+)/(\d+)", (properties.findtext("source") or "").strip())
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    return names


def layer_class(key, names):
    # the class follows the layer number, so every datatype of a metal (pin, text, fill) is metal
    bases = {names[known].split(".")[0] for known in names if known[0] == key[0]}
    if bases & METAL:
        return "metal"
    if bases & VIA:
        return "via"
    return "base"


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0], layers_of(layout)


def layers_of(layout):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def flat_counts(layout, top):
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in copies:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            copies[instance.cell_index] = copies.get(instance.cell_index, 0) + copies[index] * size
    counts = {}
    for key, layer in layers_of(layout).items():
        counts[key] = sum(layout.cell(index).shapes(layer).size() * number for index, number in copies.items())
    return counts


def cell_texts(layout, layer):
    # Texts are compared in the cells that hold them, because the SRAM's arrays make
    # millions of them when flat. An instance that moves takes geometry with it, which
    # the XOR finds.
    found = collections.Counter()
    for cell in layout.each_cell():
        for shape in cell.each_shape(layer, db.Shapes.STexts):
            text = shape.text
            found[(cell.name, text.string, text.x, text.y)] += 1
    return found


def xor_layers(reference, new, keys, threads, tile):
    # Tiles of the flat geometry are XORed in parallel, all layers in one pass.
    # The output is clipped at each tile, so areas add up exactly after merging.
    layout_a, top_a, layers_a = reference
    layout_b, top_b, layers_b = new
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    statements = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", top_a.begin_shapes_rec(layers_a[key]))
        processor.input(f"b{number}", top_b.begin_shapes_rec(layers_b[key]))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        statements.append(f"_output(x{number}, a{number} ^ b{number}, true)")
    processor.queue("; ".join(statements))
    processor.execute("mask compare")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--out", required=True, help="table of the layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--layers", help="KLayout layer properties of the kit (found in PDK_ROOT or FLOW_HOME)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        names = read_names(args.layers or kit_layer_file())
        reference = read_layout(args.reference)
        new = read_layout(args.new)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"FAIL  {error}")
        print("MASKS FAIL")
        return 2

    problems = []
    if reference[0].dbu != new[0].dbu:
        problems.append(f"database units differ: {reference[0].dbu} and {new[0].dbu} um")
    if reference[1].name != new[1].name:
        problems.append(f"top cells differ: {reference[1].name} and {new[1].name}")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print("MASKS FAIL")
        return 1

    common = sorted(set(reference[2]) & set(new[2]))
    results = xor_layers(reference, new, common, args.threads, args.tile)
    dbu = reference[0].dbu

    counts = [flat_counts(layout, top) for layout, top, _ in (reference, new)]

    rows = []
    for key in sorted(set(reference[2]) | set(new[2])):
        kind = layer_class(key, names)
        shapes = [str(count.get(key, "-")) for count in counts]
        if key not in new[2]:
            state, polygons, area = "only in reference", "-", "-"
        elif key not in reference[2]:
            state, polygons, area = "only in new", "-", "-"
        else:
            merged = results[key].merged()
            polygons = merged.count()
            area = f"{merged.area() * dbu * dbu:.3f}"
            texts_differ = cell_texts(reference[0], reference[2][key]) != cell_texts(new[0], new[2][key])
            state = "changed" if polygons or shapes[0] != shapes[1] or texts_differ else "same"
        rows.append((f"{key[0]}/{key[1]}", names.get(key, "-"), kind, state, *shapes, str(polygons), area))
        if state != "same" and (kind == "base" or state.startswith("only")):
            problems.append(f"{key[0]}/{key[1]} ({names.get(key, 'unnamed')}, {kind}) {state}")

    header = ("layer", "name", "class", "state", "reference shapes", "new shapes", "xor polygons", "xor area um2")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    changed = sum(1 for row in rows if row[3] != "same")
    lines.append("")
    lines.append(f"{args.reference} against {args.new}: {len(rows)} layers, {changed} not the same, "
                 f"{time.monotonic() - start:.0f} s")
    lines += [f"FAIL  {problem}" for problem in problems]
    lines.append("MASKS FAIL" if problems else "MASKS PASS")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
