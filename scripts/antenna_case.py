#!/usr/bin/env python3
# ----------------------------------------------------------------
# antenna_case.py  small layout that breaks the antenna rule
# ----------------------------------------------------------------

import argparse
import os

import klayout.db as db

METAL1 = (8, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise SystemExit("antenna_case: no sg13g2_inv_1 in the kit's cells")
top = layout.create_cell("antenna_case")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

# A 300 um Metal1 wire on input A: 75 um2 against a gate of 0.24 um2,
# with no diode, so the ratio is about 310 against a limit of 200.
metal1 = layout.layer(*METAL1)
top.shapes(metal1).insert(db.DBox(-300.0, 1.55, 0.5, 1.80))

for index in [cell.cell_index() for cell in layout.each_cell() if cell.is_top() and cell.name != "antenna_case"]:
    layout.delete_cell_rec(index)
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)
print(f"antenna_case: wrote {args.out}")
