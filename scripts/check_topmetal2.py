#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

# IHP SG13G2 layer map
TOPMETAL2 = 134
TOPMETAL2_DRAWING = 0

# kit rule TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
PARALLEL_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, needed where the file has several")
    parser.add_argument("--allow-shapes", action="store_true",
                        help="judge TM2.bR alone and let the block draw on TopMetal2")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  cannot read {args.gds}: {error}")
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL  no cell {args.top} in {args.gds}")
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL  {len(tops)} top cells in {args.gds}: name one with --top")
            return 2
        top = tops[0]
    dbu = layout.dbu

    # every datatype of the layer counts as a shape on it
    counts = {}
    drawn = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        counts[info.datatype] = shapes.count()
        if info.datatype == TOPMETAL2_DRAWING:
            drawn = shapes
    total = sum(counts.values())
    listed = ", ".join(f"{TOPMETAL2}/{datatype}: {count}" for datatype, count in sorted(counts.items()) if count)
    print(f"cell {top.name}, TopMetal2 shapes {total}" + (f" ({listed})" if listed else ""))

    # TM2.bR: lines wider than WIDE_UM survive an opening by half that width
    drawn.merge()
    half = round(WIDE_UM / 2 / dbu)
    wide = drawn.sized(-half).sized(half)
    # Unshielded, because the wide lines lie in both regions and their own edges would shield every space.
    # Each space between two wide lines is then found from both sides and kept once.
    found = drawn.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                                   round(PARALLEL_UM / dbu) + 1, None, False)
    pairs = db.EdgePairs()
    seen = set()
    for pair in found.each():
        key = frozenset(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second))
        if key not in seen:
            seen.add(key)
            pairs.insert(pair)
    print(f"lines wider than {WIDE_UM} um: {wide.count()}, TM2.bR violations: {pairs.count()}")
    for pair in list(pairs.each())[:10]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
              f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

    failed = False
    if pairs.count():
        print(f"FAIL  {pairs.count()} TopMetal2 spaces under {SPACE_UM} um beside a wide line over {PARALLEL_UM} um")
        failed = True
    if total and not args.allow_shapes:
        print(f"FAIL  {total} shapes on TopMetal2, which belongs to the chip's grid")
        failed = True
    if failed:
        return 1
    print("TopMetal2 clear" if not total else "TopMetal2 meets TM2.bR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
