#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_unchanged.py  ECO outputs against the released top
# ----------------------------------------------------------------
"""Pass only if the ECO stage changed nothing: no cell or net in its
reports, the synthesized netlist, DEF, netlist and parasitics equal to
the release's byte for byte, and the GDS files equal by content."""

import argparse
import filecmp
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="released top folder")
parser.add_argument("--eco", required=True, help="ECO folder")
args = parser.parse_args()

# Figures of the ECO's reports that must be zero
FIGURES = {
    "reports/9_eco_netlist.rpt": ["cells added", "cells removed", "cells resized", "cells put back",
                                  "nets changed", "nets removed"],
    "reports/10_eco_place.rpt": ["cells placed", "clock leaf copies", "released cells moved"],
    "reports/11_eco_route.rpt": ["nets to reroute", "nets rerouted", "released nets removed",
                                 "repair rounds"],
}
BYTE_EQUAL = ["synth/synth.v", "13_final.def", "13_final.v", "13_final.spef"]
GDS_EQUAL = ["13_final.gds", "14_filled.gds"]


class CannotRun(Exception):
    pass


def figures(path):
    if not os.path.exists(path):
        raise CannotRun(f"no report {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(\S.*?)\s+(-?\d+)\s*", line)
            if match:
                found[match.group(1)] = int(match.group(2))
    return found


def gds_equal(first, second):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"no layout reader: {error}")
    layouts = []
    for path in (first, second):
        if not os.path.exists(path):
            raise CannotRun(f"no GDS {path}")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    return db.LayoutDiff().compare(layouts[0], layouts[1], 0)


def main():
    misses = []
    for report, names in FIGURES.items():
        found = figures(os.path.join(args.eco, report))
        for name in names:
            if name not in found:
                raise CannotRun(f"no figure '{name}' in {report}")
            if found[name] != 0:
                misses.append(f"{report}: {name} {found[name]}")
    for name in BYTE_EQUAL:
        released, eco = os.path.join(args.released, name), os.path.join(args.eco, name)
        for path in (released, eco):
            if not os.path.exists(path):
                raise CannotRun(f"no file {path}")
        if not filecmp.cmp(released, eco, shallow=False):
            misses.append(f"{name} differs from the release's")
    for name in GDS_EQUAL:
        if not gds_equal(os.path.join(args.released, name), os.path.join(args.eco, name)):
            misses.append(f"{name} differs from the release's in content")
    if misses:
        for miss in misses:
            print(f"  MISS {miss}")
        print(f"eco-unchanged: FAIL, the ECO on the released RTL changed {len(misses)} things")
        return 1
    print("eco-unchanged: PASS, no cell or net changed; synthesis, DEF, netlist and SPEF equal byte for "
          "byte, GDS equal by content")
    return 0


try:
    sys.exit(main())
except CannotRun as error:
    print(f"eco-unchanged: FAIL, cannot run: {error}")
    sys.exit(1)
