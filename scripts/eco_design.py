#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_design.py  design description of a patched copy
# ----------------------------------------------------------------
"""Print the design description with its RTL, bench and model paths
moved into the patched copy, and every RTL file of the copy listed."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--runs", default="", help="bench runs that the patch adds")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    return os.path.join(args.prefix, path)


# New RTL files of a patch join the list
listed = set(design["files"])
for folder in ("rtl/common", "rtl/part", "rtl/top"):
    for name in sorted(os.listdir(os.path.join(args.prefix, folder))):
        path = f"{folder}/{name}"
        if name.endswith(".sv") and path not in listed:
            design["files"].append(path)
for path in design["files"]:
    if not os.path.isfile(moved(path)):
        sys.exit(f"eco_design.py: {path} is missing from the copy")

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
# The added runs read their scripts from the copy, since the bench runs
# from the project's root
for run in args.runs.split():
    bench["plusargs"].append(f"+test={run} +cases={moved('tests/cases')}/")

json.dump(design, sys.stdout, indent=2)
print()
