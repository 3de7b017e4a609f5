#!/usr/bin/env python3
# ----------------------------------------------------------------
# margin_check.py  stage setup margins against the extracted slack
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

# Each margin's stage and the report of its repaired result. The clock
# tree's margin is spent by the repair that follows the tree.
STAGE_REPORTS = {
    "detail_place": "6_wns.rpt",
    "clock_tree":   "8_clock_repair.rpt",
    "global_route": "9_global_route.rpt",
    "detail_route": "11_detail_route.rpt",
}
# Margins that are not setup slack
NOT_SETUP = {"hold"}
# Setup slack that the fill takes, which the extraction does not see
FILL = "fill"
# Final timing of each corner and the RC corner that its parasitics must
# be scaled to, as sign-off scales them
EXTRACTED_REPORTS = {"13_timing_slow.rpt": "max", "13_timing_fast.rpt": "min"}
ROUNDING = 0.0005


class CannotRun(Exception):
    pass


def read_margins(path):
    margins = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"set\s+margin\((\w+)\)\s+(-?\d+(?:\.\d+)?)", text)
        if not match:
            raise CannotRun(f"{path}:{number}: unparsed line: {text}")
        margins[match[1]] = float(match[2])
    if FILL not in margins:
        raise CannotRun(f"{path}: no allowance for the fill, margin({FILL})")
    setup = {stage: value for stage, value in margins.items() if stage not in NOT_SETUP | {FILL}}
    unknown = sorted(set(setup) - set(STAGE_REPORTS))
    if unknown:
        raise CannotRun(f"{path}: no stage report is known for the margin of {' '.join(unknown)}")
    missing = sorted(set(STAGE_REPORTS) - set(setup))
    if missing:
        raise CannotRun(f"{path}: no setup margin for {' '.join(missing)}")
    return setup, margins[FILL]


def worst_setup(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    for line in open(path):
        match = re.match(r"^worst slack (?:max )?(-?\d+(?:\.\d+)?)\s*$", line)
        if match:
            return float(match[1])
    raise CannotRun(f"{path}: no worst setup slack line")


def extracted_setup(path, rc):
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    names = [line.split()[1] for line in open(path) if re.match(r"^parasitics \S+\s*$", line)]
    if len(names) != 1:
        raise CannotRun(f"{path}: no line naming the parasitics that were timed")
    if not names[0].endswith(f"_{rc}.spef"):
        raise CannotRun(f"{path}: timed on {names[0]}, not on the extraction scaled to {rc} RC")
    return worst_setup(path)


def check_level(level, reports, margins, fill, stages):
    extracted = min(extracted_setup(os.path.join(reports, name), rc) for name, rc in EXTRACTED_REPORTS.items())
    filled = extracted - fill
    rows = []
    for stage in STAGE_REPORTS:
        if stage not in stages:
            continue
        estimate = worst_setup(os.path.join(reports, STAGE_REPORTS[stage]))
        held = estimate - margins[stage] <= filled + ROUNDING
        rows.append((level, stage, margins[stage], estimate, estimate - margins[stage], extracted, filled,
                     max(0.0, estimate - filled), held))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", required=True)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "REPORTS"))
    parser.add_argument("--report", required=True)
    # A level that only some stages made, as an ECO that starts from a
    # routed layout: the others' estimates are of another netlist.
    parser.add_argument("--stages", nargs="+", action="append", default=[], metavar="LEVEL STAGE")
    args = parser.parse_args()

    try:
        margins, fill = read_margins(args.margins)
        only = {}
        for level, *stages in args.stages:
            unknown = sorted(set(stages) - set(STAGE_REPORTS))
            if not stages or unknown:
                raise CannotRun(f"--stages {level}: no known stage among {' '.join(stages) or 'none'}")
            only[level] = set(stages)
        rows = []
        skipped = []
        for level, reports in args.level:
            stages = only.get(level, set(STAGE_REPORTS))
            rows += check_level(level, reports, margins, fill, stages)
            skipped += [f"{level} {stage}" for stage in STAGE_REPORTS if stage not in stages]
    except (CannotRun, OSError, ValueError) as error:
        print(f"margin-check: FAIL, cannot run: {error}")
        return 1

    lines = ["worst setup slack (ns): each stage's estimate less its margin against the final extracted figure,",
             f"the worse of the slow corner at max RC and the fast one at min RC, less the fill's {fill:.2f} ns,",
             "which the extraction does not see; 'needs' is the least margin that would hold",
             "",
             "level  stage          margin  estimate  less margin  extracted  less fill   needs  verdict"]
    for level, stage, margin, estimate, less, extracted, filled, needs, held in rows:
        lines.append(f"{level:<6} {stage:<13} {margin:7.2f} {estimate:9.3f} {less:12.3f} {extracted:10.3f} "
                     f"{filled:10.3f} {needs:7.3f}  {'holds' if held else 'FAILS'}")
    if skipped:
        lines += ["", "not checked, since that layout did not run these stages: " + ", ".join(skipped)]
    failed = [row for row in rows if not row[8]]

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if failed:
        print("margin-check: FAIL, estimate less margin better than extracted less fill at " +
              ", ".join(f"{row[0]} {row[1]} ({row[4]:.3f} > {row[6]:.3f} ns)" for row in failed))
    else:
        print("margin-check: PASS, every stage's estimate less its margin is no better than the extracted "
              "slack less the fill's")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
