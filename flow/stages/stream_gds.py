# ----------------------------------------------------------------
# stream_gds.py  routed DEF merged with cell layouts into GDS
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)

    # The reader takes relative paths from the DEF's folder, and skips a
    # LEF that it can't find with a warning only, so every path is made
    # absolute. The cells' own layouts replace their LEF abstracts.
    for path in args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: {path} is missing")
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream_gds: {len(top)} top cells in {args.def_file}")
    top = top[0]

    # Every macro that the DEF places must come from a layout file, and
    # none may be left empty.
    laid = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        laid.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in top.each_child_cell()}
    macros = used & macro_names(args.lef)
    missing = sorted(macros - laid)
    if missing:
        sys.exit("stream_gds: no layout for " + ", ".join(missing))
    empty = sorted(name for name in macros if layout.cell(name).bbox().empty())
    if empty:
        sys.exit("stream_gds: empty layout for " + ", ".join(empty))

    # Only layers with a GDS number are written.
    for index in layout.layer_indexes():
        if layout.get_info(index).layer < 0:
            layout.delete_layer(index)

    layout.write(args.out)
    print(f"stream_gds: {top.name} written to {args.out}, {len(used)} cells placed")


if __name__ == "__main__":
    main()
