#!/usr/bin/env python3
"""Writes a layout with one inverter whose input carries an 800 um Metal1 wire.

The wire gives a Metal1 antenna ratio of about 530 against the limit of 200,
so the antenna check must flag it. The inverter is taken from the kit's GDS at
run time, and the result goes to the build folder.
"""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

library = db.Layout()
library.read(args.cells)

layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_case")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

# Metal1 drawing, from pin A (0.31 to 0.625, 1.52 to 1.85 um) westward
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-800.0, 1.60, 0.46, 1.76))

layout.write(args.out)
