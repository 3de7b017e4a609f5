#!/usr/bin/env python3
# ----------------------------------------------------------------
# rc_correlation.py  per-layer RC table against extracted capacitance
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

LIMIT = 0.10


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------
# Readers
# ----------------------------------------------------------------

def read_table(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text.startswith("set_layer_rc") or " -via " in f" {text} ":
            continue
        match = re.fullmatch(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
        if not match:
            raise CannotRun(f"{path}:{number}: unparsed line: {text}")
        table[match[1]] = float(match[3])
    if not table:
        raise CannotRun(f"{path}: no set_layer_rc line for a layer")
    return table


def read_wire_rc(path, level):
    """Signal and clock capacitance per um that a level's placement estimate used."""
    values = {}
    for kind in ("wire", "clock"):
        match = re.search(rf"set tech_{level}_{kind}_rc\s+\{{-resistance\s+\S+\s+-capacitance\s+(\S+)\}}",
                          open(path).read())
        if not match:
            raise CannotRun(f"{path}: no tech_{level}_{kind}_rc")
        values[kind] = float(match[1])
    return values


def read_routes(path):
    """{net: ({layer: length um}, is_clock)} from the regular wiring of a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        raise CannotRun(f"{path}: no units or NETS section")
    units = float(units[1])
    nets = {}
    for entry in section[2].split(";\n"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CannotRun(f"{path}: unparsed net entry: {entry[:80]}")
        name = unescape(words[1])
        clock = "NONDEFAULTRULE" in words or re.search(r"\+\s+USE\s+CLOCK\b", entry) is not None
        lengths = {}
        layer = None
        points = []
        position = 2
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[position + 1]
                points = []
                position += 2
                continue
            if word == "(" and layer:
                close = words.index(")", position)
                coordinates = words[position + 1:close]
                if len(coordinates) < 2:
                    raise CannotRun(f"{path}: net {name}: unparsed point {' '.join(coordinates)}")
                last = points[-1] if points else (None, None)
                x = last[0] if coordinates[0] == "*" else float(coordinates[0])
                y = last[1] if coordinates[1] == "*" else float(coordinates[1])
                if points:
                    length = (abs(x - last[0]) + abs(y - last[1])) / units
                    lengths[layer] = lengths.get(layer, 0.0) + length
                points.append((x, y))
                position = close + 1
                continue
            if word == "RECT":
                position = words.index(")", position) + 1
                continue
            position += 1
        if lengths:
            nets[name] = (lengths, clock)
    return nets


def read_spef(path):
    """{net: total capacitance pF}."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
            key, name = line.split()
            names[key] = unescape(name)
        elif line.startswith("*D_NET"):
            in_map = False
            words = line.split()
            if len(words) != 3:
                raise CannotRun(f"{path}: unparsed line: {line.strip()}")
            totals[names.get(words[1], unescape(words[1]))] = float(words[2])
    if scale is None or not totals:
        raise CannotRun(f"{path}: no C_UNIT or no D_NET")
    return {name: value * scale for name, value in totals.items()}


# ----------------------------------------------------------------
# Fit of the extracted capacitance per layer
# ----------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise CannotRun("the layers' lengths do not determine a capacitance each")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit_layers(samples, layers):
    """Least-squares capacitance per um of each layer, from each net's lengths and extracted total."""
    normal = [[0.0] * len(layers) for _ in layers]
    right = [0.0] * len(layers)
    for lengths, extracted in samples:
        row = [lengths.get(layer, 0.0) for layer in layers]
        for i, a in enumerate(row):
            right[i] += a * extracted
            for j, b in enumerate(row):
                normal[i][j] += a * b
    return dict(zip(layers, solve(normal, right)))


# ----------------------------------------------------------------
# One level
# ----------------------------------------------------------------

def correlate(level, def_path, spef_path, table, share_floor, fits, placement=None):
    routes = read_routes(def_path)
    extracted = read_spef(spef_path)
    missing = [name for name in routes if name not in extracted]
    if missing:
        raise CannotRun(f"{level}: {len(missing)} routed nets have no extracted capacitance, such as {missing[0]}")
    unknown = sorted({layer for lengths, _ in routes.values() for layer in lengths} - set(table))
    if unknown:
        raise CannotRun(f"{level}: routed layers {' '.join(unknown)} have no set_layer_rc entry")

    signal = [(lengths, extracted[name]) for name, (lengths, is_clock) in routes.items() if not is_clock]
    clock = [(lengths, extracted[name]) for name, (lengths, is_clock) in routes.items() if is_clock]
    if not signal:
        raise CannotRun(f"{level}: no routed signal net in {def_path}")
    layers = [layer for layer in table if any(layer in lengths for lengths, _ in signal)]
    fitted = fit_layers(signal, layers)
    wire = sum(sum(lengths.values()) for lengths, _ in signal)
    for layer in layers:
        share = sum(lengths.get(layer, 0.0) for lengths, _ in signal) / wire
        if share >= share_floor:
            fits.append((level, layer, fitted[layer], share))
    if clock:
        clock_length = sum(sum(lengths.values()) for lengths, _ in clock)
        fits.append((level, "clock", sum(value for _, value in clock) / clock_length,
                     clock_length / (clock_length + wire)))

    rows = []
    for layer in layers:
        length = sum(lengths.get(layer, 0.0) for lengths, _ in signal)
        estimate = length * table[layer]
        fit = length * fitted[layer]
        error = estimate / fit - 1 if fit > 0 else float("inf")
        rows.append((level, "signal", layer, length, length / wire, estimate, fit, error, length / wire >= share_floor))
    explained = sum(row[6] for row in rows) / sum(value for _, value in signal)

    def total(kind, samples):
        length = sum(sum(lengths.values()) for lengths, _ in samples)
        estimate = sum(sum(table[layer] * value for layer, value in lengths.items()) for lengths, _ in samples)
        extracted_sum = sum(value for _, value in samples)
        return (level, kind, "total", length, 1.0, estimate, extracted_sum, estimate / extracted_sum - 1, kind != "clock")

    rows.append(total("signal", signal))
    if clock:
        rows.append(total("clock", clock))
    rows.append(total("all", signal + clock))

    # Placement estimate against extraction, over the nets that both hold:
    # the capacitance per um of estimated wire that the estimate should use
    if placement:
        estimate_spef, wire_rc_path = placement
        estimated = read_spef(estimate_spef)
        used = read_wire_rc(wire_rc_path, level)
        for kind, is_clock_kind in (("wire", False), ("clock", True)):
            names = [name for name, (_, is_clock) in routes.items()
                     if is_clock == is_clock_kind and name in estimated and estimated[name] > 0]
            if not names:
                raise CannotRun(f"{level}: no {kind} net in both {estimate_spef} and {spef_path}")
            estimate_sum = sum(estimated[name] for name in names)
            extracted_sum = sum(extracted[name] for name in names)
            rows.append((level, f"placed {kind}", "total", float(len(names)), 1.0, estimate_sum, extracted_sum,
                         estimate_sum / extracted_sum - 1, False))
            fits.append((level, f"placement_{kind}", used[kind] * extracted_sum / estimate_sum,
                         len(names) / len(routes)))
    return rows, explained


def write_fits(path, fits, args):
    """The fitted capacitance of each judged layer, as Tcl for the technology set-up."""
    sources = " ".join(f"{level}: {def_path} {spef_path}" for level, def_path, spef_path, _ in args.level)
    lines = ["# ----------------------------------------------------------------",
             f"# {os.path.basename(path)}  extracted capacitance per layer and level",
             "# ----------------------------------------------------------------",
             "# Generated by scripts/rc_correlation.py --fit-out; do not edit.",
             f"# Layouts: {args.source or sources}",
             "# Each entry: least-squares capacitance per um (pF) of the layer's",
             "# routed signal wire, and the layer's share of that wire; for clock,",
             "# the clock nets' extracted total over their length, and their share",
             "# of all wire; for placement_wire and placement_clock, the capacitance",
             "# per um of placement-estimated wire that would have matched extraction,",
             "# and the share of nets compared.",
             ""]
    for level, layer, value, share in fits:
        lines.append(f"set tech_rc_fit({level},{layer}) {{{value:.4e} {share:.4f}}}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "SPEF", "TABLE"))
    parser.add_argument("--share", type=float, default=0.02)
    parser.add_argument("--report", required=True)
    parser.add_argument("--placement", nargs=3, action="append", default=[], metavar=("NAME", "SPEF", "WIRE_RC"),
                        help="a level's placement estimate, and the set-up file with the wire RC it used")
    parser.add_argument("--fit-out", help="write the fitted capacitance of each judged layer as a calibration")
    parser.add_argument("--source", default="", help="the run and commit of the layouts, for the calibration's head")
    args = parser.parse_args()

    fits = []
    try:
        rows = []
        explained = {}
        placements = {level: (spef, wire_rc) for level, spef, wire_rc in args.placement}
        for level, def_path, spef_path, table_path in args.level:
            table = read_table(table_path)
            level_rows, explained[level] = correlate(level, def_path, spef_path, table, args.share, fits,
                                                     placements.get(level))
            rows += level_rows
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"rc-correlation: FAIL, cannot run: {error}")
        return 1

    lines = ["level  nets          layer       length um  share   estimate pF  extracted pF  error   judged   "
             "table fF/um  extracted fF/um"]
    for level, kind, layer, length, share, estimate, extracted, error, judged in rows:
        mark = ("over" if abs(error) > LIMIT else "within") if judged else "-"
        per_length = (f"{1000 * estimate / length:12.4f} {1000 * extracted / length:16.4f}"
                      if layer != "total" else "")
        lines.append(f"{level:<6} {kind:<13} {layer:<10} {length:11.0f} {share:6.1%} {estimate:12.3f} "
                     f"{extracted:13.3f} {error:+7.1%}  {mark:<7}{per_length}".rstrip())
    held = ", ".join(f"{level} {share:.1%}" for level, share in explained.items())
    lines += ["",
              "A layer's extracted pF is a least-squares fit of the signal nets' extracted totals to their",
              f"routed lengths, and it holds {held} of the extracted signal capacitance.",
              f"Layers under {args.share:.0%} of the wire are not judged. Clock nets, some on non-default rules,",
              "are shown apart and judged within all nets. The placed rows compare the placement estimate",
              "at the clock-repair stage with extraction over the nets that both hold (the length column",
              "gives their count); they are not judged, and calibrate the estimate before routing."]
    failed = [row for row in rows if row[8] and abs(row[7]) > LIMIT]
    verdict = ("FAIL, beyond 10%: " + ", ".join(
        f"{row[0]} {row[2] if row[2] != 'total' else row[1] + ' nets'} {row[7]:+.1%}" for row in failed) if failed else
               "PASS, estimated wire capacitance within 10% of extraction at every level")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if args.fit_out:
        write_fits(args.fit_out, fits, args)
    print(f"rc-correlation: {verdict}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
