#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys

ASPECT = (1.2, 1.6)


def read_die(path):
    with open(path) as stream:
        head = stream.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", head)
    if not units or not die:
        raise ValueError(f"{path} has no units or die area")
    points = [tuple(int(value) for value in pair) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    return int(units.group(1)), points


def rectangle(points):
    """The box of a DIEAREA given by two corners, or by four that make a rectangle; else None."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
    xs = sorted({x for x, y in points})
    ys = sorted({y for x, y in points})
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2:
        return xs[0], ys[0], xs[1], ys[1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, whose outline is frozen")
    parser.add_argument("--settings", required=True, action="append", help="flow settings, then the outline's")
    parser.add_argument("--outline", default="frozen")
    args = parser.parse_args()

    try:
        dbu, points = read_die(args.def_path)
        frozen_dbu, frozen_points = read_die(args.floorplan)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 2

    failures = 0
    box = rectangle(points)
    frozen = rectangle(frozen_points)
    if box is None or frozen is None:
        print(f"FAIL  the die is no rectangle: {points}")
        return 1
    width = (box[2] - box[0]) / dbu
    height = (box[3] - box[1]) / dbu
    aspect = width / height
    print(f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.4f} mm2, width to height {aspect:.3f}")
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        print(f"FAIL  width to height {aspect:.3f} outside {ASPECT[0]} to {ASPECT[1]}")
        failures += 1
    scaled = tuple(round(value * dbu / frozen_dbu) for value in frozen)
    if box != scaled:
        print(f"FAIL  die {box} differs from the floorplan's {scaled}")
        failures += 1

    # utilization, macros, keep-outs, pin sides, layers and chains
    sys.stdout.flush()
    settings = [word for path in args.settings for word in ("--settings", path)]
    result = subprocess.run([sys.executable, "flow/check_floorplan.py", "--def", args.def_path,
                             *settings, "--outline", args.outline, "--chains"])
    if result.returncode != 0:
        print("FAIL  floorplan targets of the final layout")
        failures += 1

    if failures:
        return 1
    print("outline unchanged and floorplan targets met on the final layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
