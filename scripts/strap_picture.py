#!/usr/bin/env python3
# ----------------------------------------------------------------
# strap_picture.py  close-up of the top's TopMetal2 straps in a GDS
# ----------------------------------------------------------------
#
# Draws TopMetal1 (blue), TopMetal2 (red) and TopVia2 (black) of the
# whole hierarchy in a window given in um, for the run records.

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--window", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=900, help="pixels")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for layer, color, pattern in [("126/0", 0x3060c0, 5), ("134/0", 0xd04040, 5), ("133/0", 0x202020, 0)]:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.out, args.width, int(round(args.width * (y1 - y0) / (x1 - x0))))
    print(f"strap_picture: {args.out} from {args.gds}, window {x0} {y0} {x1} {y1} um")


if __name__ == "__main__":
    main()
