#!/usr/bin/env python3
"""Compares a block's LEF with a reference in outline, pins and obstructions.

Antenna figures follow each layout's own wiring and cells, so they are listed as
differences but do not fail the comparison.
"""
import argparse
import re
import sys


def read_lef(path):
    """The macro's size, and per pin and for the obstructions the lines that define them."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(.+?)\s*;", text, re.M)
    if size is None:
        sys.exit("%s: no SIZE in the macro" % path)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        pins[match.group(1)] = match.group(2).splitlines()
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not pins or obstruction is None:
        sys.exit("%s: no pins or no obstructions" % path)
    return size.group(1), pins, obstruction.group(1).splitlines()


def shape_lines(lines):
    """Lines that define a pin's kind and shapes; antenna figures are left out."""
    return [" ".join(line.split()) for line in lines if line.strip() and "ANTENNA" not in line]


def antenna_lines(lines):
    return [" ".join(line.split()) for line in lines if "ANTENNA" in line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the LEF to check")
    parser.add_argument("--reference", required=True, help="the LEF that it must match")
    args = parser.parse_args()

    size, pins, obstruction = read_lef(args.lef)
    reference_size, reference_pins, reference_obstruction = read_lef(args.reference)
    failures = []
    if size != reference_size:
        failures.append("outline %s, reference %s" % (size, reference_size))
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins or name not in reference_pins:
            failures.append("pin %s only in %s" % (name, args.lef if name in pins else args.reference))
        elif shape_lines(pins[name]) != shape_lines(reference_pins[name]):
            failures.append("pin %s differs in kind or shape" % name)
    if shape_lines(obstruction) != shape_lines(reference_obstruction):
        failures.append("obstructions differ")
    antenna = sum(1 for name in pins if name in reference_pins
                  and antenna_lines(pins[name]) != antenna_lines(reference_pins[name]))

    for failure in failures:
        print("FAIL  " + failure)
    print("%d pins compared, outline %s; antenna figures differ on %d pins" % (len(pins), size, antenna))
    if failures:
        return 1
    print("outline, pins and obstructions equal to %s" % args.reference)
    return 0


if __name__ == "__main__":
    sys.exit(main())
