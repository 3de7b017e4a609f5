#!/usr/bin/env python3
# ----------------------------------------------------------------
# ir_trace.py  the top's static drop traced along its supply straps
# ----------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys

NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
STRAP_LAYER = "TopMetal2"
EDGE_SLACK_UM = 1.0


class CannotRun(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: no such file")
    with open(path) as handle:
        return handle.read()


def section(text, name, path):
    found = re.search(rf"^{name}\b.*?^END {name}\s*$", text, re.S | re.M)
    if not found:
        raise CannotRun(f"{path}: no {name} section")
    return found.group(0)


def net_blocks(text):
    """Each '- NAME ... ;' statement of a DEF section, by name."""
    blocks = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text, re.S | re.M):
        blocks.setdefault(match.group(1), match.group(0))
    return blocks


# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------

class Layout:
    """Die, partitions, supply pins and TopMetal2 straps of the top's DEF, in microns."""

    def __init__(self, def_path, part_lef, part_master):
        text = read_text(def_path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise CannotRun(f"{def_path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]

        size = re.search(rf"^MACRO {part_master}\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                         read_text(part_lef), re.S | re.M)
        if not size:
            raise CannotRun(f"{part_lef}: no SIZE of {part_master}")
        width, height = float(size.group(1)), float(size.group(2))
        self.parts = {}
        components = section(text, "COMPONENTS", def_path)
        for name, x, y, orient in re.findall(
                rf"^\s*-\s+(\S+)\s+{part_master}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                components, re.M):
            if orient not in ("N", "FN", "S", "FS"):
                raise CannotRun(f"{def_path}: {name} is placed {orient}, which turns its outline")
            left, bottom = int(x) / self.dbu, int(y) / self.dbu
            self.parts[name] = (left, bottom, left + width, bottom + height)
        if not self.parts:
            raise CannotRun(f"{def_path}: no instance of {part_master}")
        self.row_bottom = min(box[1] for box in self.parts.values())
        self.row_top = max(box[3] for box in self.parts.values())

        pins = net_blocks(section(text, "PINS", def_path))
        nets = net_blocks(section(text, "SPECIALNETS", def_path))
        self.pins = {}
        self.straps = {}
        for net in NETS:
            if net not in pins or net not in nets:
                raise CannotRun(f"{def_path}: no pin or special net {net}")
            self.pins[net] = self.read_pin(pins[net], net, def_path)
            self.straps[net] = self.read_straps(nets[net], net, def_path)

    def read_pin(self, block, net, path):
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
        if not place or place.group(3) != "N":
            raise CannotRun(f"{path}: pin {net} is not placed N")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
            if layer != STRAP_LAYER:
                continue
            shapes.append(((x + int(x0)) / self.dbu, (y + int(y0)) / self.dbu,
                           (x + int(x1)) / self.dbu, (y + int(y1)) / self.dbu))
        if not shapes:
            raise CannotRun(f"{path}: pin {net} has no {STRAP_LAYER} shape")
        return sorted(shapes, key=lambda box: (box[1], box[0]))

    def read_straps(self, block, net, path):
        """Horizontal TopMetal2 stripes merged by row: {(y0, y1): [x0, x1]}."""
        rows = {}
        pattern = re.compile(
            rf"(?:ROUTED|NEW)\s+{STRAP_LAYER}\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?"
            r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+?)(?:\s+-?\d+)?\s*\)")
        for line in block.splitlines():
            if not re.search(rf"(?:ROUTED|NEW)\s+{STRAP_LAYER}\b", line):
                continue
            match = pattern.search(line)
            if not match:
                raise CannotRun(f"{path}: {net}: unread {STRAP_LAYER} wire: {line.strip()}")
            width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if y0 != y1:
                raise CannotRun(f"{path}: {net}: {STRAP_LAYER} wire not horizontal: {line.strip()}")
            half = int(width) / 2
            key = ((y0 - half) / self.dbu, (y0 + half) / self.dbu)
            left, right = min(x0, x1) / self.dbu, max(x0, x1) / self.dbu
            if key in rows:
                rows[key] = [min(rows[key][0], left), max(rows[key][1], right)]
            else:
                rows[key] = [left, right]
        if not rows:
            raise CannotRun(f"{path}: {net} has no {STRAP_LAYER} strap")
        return dict(sorted(rows.items()))

    def reaches_edges(self, left, right):
        return left <= self.die[0] + EDGE_SLACK_UM and right >= self.die[2] - EDGE_SLACK_UM

    def in_rows(self, y):
        return self.row_bottom < y < self.row_top

    def place_of(self, x):
        """Partition or channel that holds x."""
        names = sorted(self.parts, key=lambda name: self.parts[name][0])
        for name in names:
            if self.parts[name][0] <= x <= self.parts[name][2]:
                return name
        for left, right in zip(names, names[1:]):
            if self.parts[left][2] < x < self.parts[right][0]:
                return f"channel {left}-{right}"
        return "west margin" if x < self.parts[names[0]][0] else "east margin"

    def channels(self):
        names = sorted(self.parts, key=lambda name: self.parts[name][0])
        return [(f"{left}-{right}", (self.parts[left][2] + self.parts[right][0]) / 2)
                for left, right in zip(names, names[1:])]


def sheet_resistance(tech_lef, layer):
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", read_text(tech_lef), re.S | re.M)
    value = block and re.search(r"RESISTANCE\s+RPERSQ\s+(\S+)\s*;", block.group(1))
    if not value:
        raise CannotRun(f"{tech_lef}: no RPERSQ of {layer}")
    return float(value.group(1))


# ----------------------------------------------------------------
# Sign-off's drop
# ----------------------------------------------------------------

def read_csv(path, header):
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: no such file")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        first = next(rows, None)
        if first != header:
            raise CannotRun(f"{path}: header {first}, not {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise CannotRun(f"{path}:{number}: {len(row)} fields")
            yield number, row


def read_drop(run_dir, layout, volts):
    report_path = os.path.join(run_dir, "report.json")
    try:
        report = json.loads(read_text(report_path))
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
        notes = report["checks"]["ir"].get("notes", [])
    except (KeyError, TypeError, json.JSONDecodeError) as error:
        raise CannotRun(f"{report_path}: no ir check ({error})")
    drop = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise CannotRun(f"{report_path}: no item drop/{net}")
        worst = re.match(r"(\S+) %.*?, (\S+) mV at (\S+)", item["text"])
        if not worst:
            raise CannotRun(f"{report_path}: unread item drop/{net}: {item['text']}")

        parts = {}
        for number, row in read_csv(os.path.join(run_dir, "ir", f"{net}.voltage.csv"), VOLTAGE_HEADER):
            if row[0] in layout.parts:
                try:
                    value = float(row[5])
                except ValueError:
                    raise CannotRun(f"{run_dir}/ir/{net}.voltage.csv:{number}: voltage {row[5]!r}")
                parts[row[0]] = (volts - value if net == "VDD" else value) * 1e3
        if set(parts) != set(layout.parts):
            raise CannotRun(f"{run_dir}/ir/{net}.voltage.csv: partitions {sorted(parts)}")

        segments = []
        for number, row in read_csv(os.path.join(run_dir, "ir", f"{net}.current.csv"), CURRENT_HEADER):
            try:
                x0, y0, x1, y1, amps = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise CannotRun(f"{run_dir}/ir/{net}.current.csv:{number}: unread row {row}")
            segments.append((row[0], x0, y0, row[3], x1, y1, abs(amps)))
        if not segments:
            raise CannotRun(f"{run_dir}/ir/{net}.current.csv: no segment")
        drop[net] = {"pct": float(worst.group(1)), "mv": float(worst.group(2)), "at": worst.group(3),
                     "parts": parts, "segments": segments}
    return drop, notes


def lane_current(layout, segments, x):
    """Current along the TopMetal2 lanes of the partition rows across x, in mA."""
    total = 0.0
    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        if layer0 == layer1 == STRAP_LAYER and y0 == y1 and layout.in_rows(y0) and min(x0, x1) < x <= max(x0, x1):
            total += amps
    return total * 1e3


def lane_ir(layout, segments, net, y, x_from, x_to, ohms_per_square):
    """Sum of |I| R along the lane centred nearest y, between two x, in mV."""
    rows = {(bottom + top) / 2: top - bottom for bottom, top in layout.straps[net] if layout.in_rows((bottom + top) / 2)}
    centre = min(rows, key=lambda row: abs(row - y))
    total = 0.0
    low, high = min(x_from, x_to), max(x_from, x_to)
    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        if layer0 == layer1 == STRAP_LAYER and y0 == y1 and abs(y0 - centre) < 1e-3:
            overlap = min(high, max(x0, x1)) - max(low, min(x0, x1))
            if overlap > 0:
                total += amps * ohms_per_square * overlap / rows[centre]
    return total * 1e3, centre


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

def report(args):
    layout = Layout(args.top_def, args.part_lef, args.part_master)
    ohms = sheet_resistance(args.tech_lef, STRAP_LAYER)
    lines = [f"die {layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um, "
             f"partition rows {layout.row_bottom:.2f} to {layout.row_top:.2f} um, "
             f"{STRAP_LAYER} {ohms} ohm/sq"]

    lines.append("")
    lines.append("Straps and pins on " + STRAP_LAYER)
    lines.append(f"{'net':4} {'straps':>6} {'to both edges':>13} {'lanes in rows':>13} {'lane ends (um)':>22} "
                 f"{'pin shapes':>10} {'to both edges':>13}  other pin shapes")
    for net in NETS:
        straps = layout.straps[net]
        lanes = [span for (bottom, top), span in straps.items() if layout.in_rows((bottom + top) / 2)]
        full = sum(layout.reaches_edges(*span) for span in straps.values())
        ends = f"{min(s[0] for s in lanes):.2f} to {max(s[1] for s in lanes):.2f}" if lanes else "."
        pins = layout.pins[net]
        pin_full = [box for box in pins if layout.reaches_edges(box[0], box[2])]
        others = sorted({(round(box[0], 2), round(box[2], 2)) for box in pins if box not in pin_full})
        other_text = ", ".join(f"{count} at x {x0:.2f} to {x1:.2f} ({layout.place_of((x0 + x1) / 2)})"
                               for (x0, x1), count in
                               ((span, sum(1 for box in pins if (round(box[0], 2), round(box[2], 2)) == span))
                                for span in others)) or "none"
        lines.append(f"{net:4} {len(straps):6} {full:13} {len(lanes):13} {ends:>22} {len(pins):10} "
                     f"{len(pin_full):13}  {other_text}")

    for run_dir in args.signoff:
        drop, notes = read_drop(run_dir, layout, args.supply_volts)
        lines.append("")
        lines.append(f"Drop of {run_dir}")
        lines.extend(f"  {note}" for note in notes)
        names = sorted(layout.parts, key=lambda name: layout.parts[name][0])
        lines.append(f"{'net':4} {'worst %':>8} {'worst mV':>9} {'at':>8}  " +
                     " ".join(f"{name:>8}" for name in names) + "   (mV at each partition)")
        for net in NETS:
            entry = drop[net]
            lines.append(f"{net:4} {entry['pct']:8.4f} {entry['mv']:9.3f} {entry['at']:>8}  " +
                         " ".join(f"{entry['parts'][name]:8.3f}" for name in names))

        lines.append(f"{'net':4} lane current across each channel and margin (mA)")
        for net in NETS:
            points = [("west edge of the rows", min(box[0] for box in layout.parts.values()))] + \
                     layout.channels() + \
                     [("east edge of the rows", max(box[2] for box in layout.parts.values()))]
            lines.append(f"{net:4} " + ", ".join(f"{name} {lane_current(layout, drop[net]['segments'], x):.1f}"
                                                  for name, x in points))

        lines.append(f"{'net':4} lane I.R between neighbouring partition centres, middle lane (mV)")
        for net in NETS:
            centres = [("west end", layout.die[0])] + \
                      [(name, (layout.parts[name][0] + layout.parts[name][2]) / 2) for name in names] + \
                      [("east end", layout.die[2])]
            middle = (layout.row_bottom + layout.row_top) / 2
            steps = []
            for (first, x0), (second, x1) in zip(centres, centres[1:]):
                value, row = lane_ir(layout, drop[net]["segments"], net, middle, x0, x1, ohms)
                steps.append(f"{first}-{second} {value:.3f}")
            lines.append(f"{net:4} row {row:.2f} um: " + ", ".join(steps))

        lines.append(f"{'net':4} largest segment currents (mA)")
        for net in NETS:
            largest = sorted(drop[net]["segments"], key=lambda segment: -segment[6])[:3]
            lines.append(f"{net:4} " + "; ".join(
                f"{amps * 1e3:.1f} on {layer0}" + ("" if layer0 == layer1 else f"-{layer1}") +
                f" at ({x0:.2f}, {y0:.2f}) in the {layout.place_of(x0)}"
                for layer0, x0, y0, layer1, x1, y1, amps in largest))

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


# ----------------------------------------------------------------
# Sign-off configuration fed at the edges
# ----------------------------------------------------------------

def sources(args):
    layout = Layout(args.top_def, args.part_lef, args.part_master)
    base = read_text(args.config)
    if args.def_path:
        pattern = re.compile(r'^(def\s*=\s*)"[^"]*"', re.M)
        if len(pattern.findall(base)) != 1:
            raise CannotRun(f"{args.config}: not exactly one 'def =' line")
        base = pattern.sub(lambda match: f'{match.group(1)}"{args.def_path}"', base)
    if re.search(r"^\[power\]", base, re.M):
        raise CannotRun(f"{args.config}: has a [power] table already")

    inset = args.inset
    lines = ["", "# Fed where the chip's straps meet the block: both ends of every", "# strap that reaches the die edges.", "[power]"]
    for net in NETS:
        points = []
        for (bottom, top), (left, right) in layout.straps[net].items():
            if layout.reaches_edges(left, right):
                centre = round((bottom + top) / 2, 3)
                points.append(f'["{STRAP_LAYER}", {left + inset:.3f}, {centre}]')
                points.append(f'["{STRAP_LAYER}", {right - inset:.3f}, {centre}]')
        if not points:
            raise CannotRun(f"{args.top_def}: no {net} strap reaches both die edges")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    with open(args.out, "w") as handle:
        handle.write(base.rstrip("\n") + "\n" + "\n".join(lines) + "\n")
    print(f"ir_trace: {args.out} feeds " +
          ", ".join(f"{net} at {sum(layout.reaches_edges(*span) for span in layout.straps[net].values()) * 2} points"
                    for net in NETS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--part-master", default="ceu_part")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("report")
    trace.add_argument("--tech-lef", required=True)
    trace.add_argument("--supply-volts", type=float, required=True)
    trace.add_argument("--signoff", action="append", default=[], help="a sign-off folder with report.json and ir/")
    trace.add_argument("--out")

    feed = commands.add_parser("sources")
    feed.add_argument("--config", required=True)
    feed.add_argument("--def", dest="def_path")
    feed.add_argument("--inset", type=float, default=0.5)
    feed.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        report(args) if args.command == "report" else sources(args)
    except CannotRun as error:
        print(f"ir_trace: FAIL, cannot run: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
