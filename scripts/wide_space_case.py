#!/usr/bin/env python3
# ----------------------------------------------------------------
# wide_space_case.py  small layouts for the wide-line space check
# ----------------------------------------------------------------
#
# Each case is a cell of TopMetal2 bars (134/0) in a GDS of its own. The
# first three break the rule and must fail; the last four keep it and
# must pass, so that the check is seen to tell the two apart.
#   wide_close        two 8 um bars 3 um apart over 100 um
#   narrow_by_wide    a 4 um bar 4.34 um from an 8 um bar over 100 um
#   notch             one U-shaped polygon whose 8 um arms stand 3 um apart
#                     over 100 um
#   at_space          two 8 um bars exactly 5 um apart over 100 um
#   short_run         two 8 um bars 3 um apart over 40 um
#   narrow_pair       two 4 um bars 3 um apart over 100 um, and an 8 um
#                     bar 20 um away
#   wide_end          two 3 um bars 3 um apart over 100 um, one with an
#                     8 um square at its end, which faces the other over
#                     8 um only

import argparse
import os

import klayout.db as db

CASES = {
    "wide_close":     [(0, 0, 100, 8), (0, 11, 100, 19)],
    "narrow_by_wide": [(0, 0, 100, 8), (0, 12.34, 100, 16.34)],
    "notch":          [(0, 0, 100, 8), (0, 11, 100, 19), (100, 0, 108, 19)],
    "at_space":       [(0, 0, 100, 8), (0, 13, 100, 21)],
    "short_run":      [(0, 0, 40, 8), (0, 11, 40, 19)],
    "narrow_pair":    [(0, 0, 100, 4), (0, 7, 100, 11), (0, 31, 100, 39)],
    "wide_end":       [(0, 0, 3, 100), (-5, 0, 3, 8), (6, 0, 9, 100)],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, bars in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("wide_space_case")
        shapes = cell.shapes(layout.layer(134, 0))
        for x0, y0, x1, y1 in bars:
            shapes.insert(db.DBox(x0, y0, x1, y1))
        layout.write(os.path.join(args.out, f"{name}.gds"))
    print(f"wide_space_case: {len(CASES)} cases written to {args.out}")


if __name__ == "__main__":
    main()
