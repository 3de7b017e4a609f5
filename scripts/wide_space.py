#!/usr/bin/env python3
# ----------------------------------------------------------------
# wide_space.py  space beside wide lines of one layer of a GDS
# ----------------------------------------------------------------
#
# The kit's wide-line spacing rule of a metal (on TopMetal2, TM2.bR): a
# shape stands at least SPACE um from a line wider than WIDTH um wherever
# the two run side by side for more than RUN um. The layer's drawn shapes
# of the whole hierarchy are merged; the wide part is what an opening by
# half of WIDTH keeps. Every pair of facing edges closer than SPACE whose
# part on the boundary of a wide part runs alongside the other edge for
# more than RUN is a marker, placed at the middle of the pair.
#
# A missing file or cell, an empty layer or a layer with no wide line
# fails: there would be nothing to judge.

import argparse
import sys

import klayout.db as db


def figure(value):
    """A length in um with at least one decimal: 5.0, 0.39"""
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def wide_run(edge, other, wide_edges):
    """The longest run, in database units, of a part of EDGE that bounds a
    wide part, projected onto OTHER"""
    length = other.length()
    if length == 0:
        return 0
    dx, dy = other.dx() / length, other.dy() / length
    along = lambda point: (point.x - other.p1.x) * dx + (point.y - other.p1.y) * dy
    longest = 0
    for part in (db.Edges(edge) & wide_edges).each():
        low, high = sorted((along(part.p1), along(part.p2)))
        longest = max(longest, min(high, length) - max(low, 0))
    return longest


def fail(message):
    print(f"wide-space: FAIL. {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="cell to check, with all below it")
    parser.add_argument("--layer", required=True, help="layer/datatype of the drawn shapes")
    parser.add_argument("--rule", required=True, help="the rule's name in the kit's deck")
    parser.add_argument("--width", type=float, required=True, help="um; lines wider than this are wide")
    parser.add_argument("--space", type=float, required=True, help="um; the least space beside a wide line")
    parser.add_argument("--run", type=float, required=True, help="um; the parallel run above which the rule holds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        layout = db.Layout()
        layout.read(args.gds)
    except Exception as error:  # a missing or unreadable file
        fail(f"cannot run: {args.gds}: {error}")
    cell = layout.cell(args.top)
    if cell is None:
        fail(f"cannot run: no cell {args.top} in {args.gds}")
    layer, datatype = (int(word) for word in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"cannot run: no layer {args.layer} in {args.gds}")

    dbu = layout.dbu
    to_dbu = lambda um: int(round(um / dbu))
    shapes = db.Region(cell.begin_shapes_rec(index))
    shapes.merge()
    if shapes.is_empty():
        fail(f"cannot run: layer {args.layer} of {args.top} is empty")
    half = to_dbu(args.width / 2)
    wide = shapes.sized(-half).sized(half) & shapes
    if wide.is_empty():
        fail(f"cannot run: layer {args.layer} of {args.top} holds no line wider than {args.width} um")

    # Facing edges of different shapes and notches alike, closer than SPACE
    # and projecting on each other over more than RUN
    pairs = shapes.space_check(to_dbu(args.space), False, db.Metrics.Projection, None,
                               to_dbu(args.run) + 1, None)
    wide_edges = wide.edges()
    run = to_dbu(args.run)
    markers = []
    for pair in pairs.each():
        # Only the part of an edge that bounds a wide part counts, and only
        # where it runs alongside the other edge for more than RUN
        if wide_run(pair.first, pair.second, wide_edges) > run or \
           wide_run(pair.second, pair.first, wide_edges) > run:
            centre = pair.bbox().center().to_dtype(dbu)
            markers.append((centre.x, centre.y, pair.distance() * dbu))

    text = (f"Min. space beside a line wider than {figure(args.width)} um, "
            f"over a run of more than {figure(args.run)} um, is {figure(args.space)} um")
    lines = [f"# wide-line space of layer {args.layer} in {args.top} of {args.gds}",
             f"# {shapes.count()} merged shapes, {wide.count()} wide parts, "
             f"{pairs.count()} edge pairs closer than {args.space} um over {args.run} um"]
    for x, y, distance in sorted(markers):
        lines.append(f"rule/{args.rule} at ({x:.2f}, {y:.2f}) space {distance:.2f} um")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    if markers:
        where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y, _ in sorted(markers)[:5])
        print(f"wide-space: FAIL. rule/{args.rule}: {len(markers)} of '{text}' at {where} in {args.top}")
        sys.exit(1)
    print(f"wide-space: PASS. rule/{args.rule}: no marker of '{text}' among {shapes.count()} merged "
          f"shapes of {args.layer} in {args.top}, {wide.count()} of them wide")


if __name__ == "__main__":
    main()
