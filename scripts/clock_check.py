#!/usr/bin/env python3
# ----------------------------------------------------------------
# clock_check.py  core clock insertion, skew and budget split
# ----------------------------------------------------------------

import argparse
import os
import sys

INSERTION_LIMIT = 5.1
SKEW_LIMIT      = 0.7

# Budget of the specification's clock section, in ns
BUDGET = {
    "top trunk to partition pin": 2.4,
    "partition tree":             2.2,
    "inside a copy":              0.35,
    "between copies":             0.15,
    "top against partitions":     0.20,
}


class CannotRun(Exception):
    pass


def read_corner(folder, corner):
    path = os.path.join(folder, f"clock_{corner}.txt")
    log = os.path.join(folder, f"clock_{corner}.log")
    if os.path.exists(log):
        for line in open(log):
            if "WARNING" in line and ".spef" in line:
                raise CannotRun(f"{corner}: parasitics not read: {line.strip()}")
            if line.startswith("Error"):
                raise CannotRun(f"{corner}: {line.strip()}")
    if not os.path.exists(path):
        raise CannotRun(f"{corner}: the timer wrote no summary {path}")
    registers, pins = {}, {}
    header = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words == ["corner", corner]:
            header = True
        elif len(words) == 13 and words[0] == "registers" and words[3::2] == ["earliest", "latest", "min", "mean", "max"]:
            registers[words[1]] = dict(count=int(words[2]), earliest=float(words[4]), latest=float(words[6]),
                                       min=float(words[8]), mean=float(words[10]), max=float(words[12]))
        elif len(words) == 3 and words[0] == "pin":
            pins[words[1]] = float(words[2])
        else:
            raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
    if not header or "top" not in registers or not pins or set(pins) != set(registers) - {"top"}:
        raise CannotRun(f"{path}: needs the top's and every partition's registers and pins")
    return registers, pins


def figures(registers, pins):
    parts = sorted(pins)
    every = list(registers.values())
    count = sum(group["count"] for group in every)
    part_count = sum(registers[name]["count"] for name in parts)
    part_mean = sum(registers[name]["mean"] * registers[name]["count"] for name in parts) / part_count
    result = {
        "insertion": max(group["latest"] for group in every),
        "mean": sum(group["mean"] * group["count"] for group in every) / count,
        "earliest": min(group["earliest"] for group in every),
        "skew": max(group["max"] for group in every) - min(group["min"] for group in every),
        "partition skew": max(registers[name]["max"] for name in parts) - min(registers[name]["min"] for name in parts),
        "top trunk to partition pin": max(pins.values()),
        "partition tree": max(registers[name]["max"] - pins[name] for name in parts),
        "inside a copy": max(registers[name]["max"] - registers[name]["min"] for name in parts),
        "between copies": max(registers[name]["mean"] for name in parts) - min(registers[name]["mean"] for name in parts),
        "top against partitions": abs(registers["top"]["mean"] - part_mean),
    }
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    try:
        corners = {corner: read_corner(args.dir, corner) for corner in args.corners}
    except (CannotRun, OSError, ValueError) as error:
        print(f"clock-check: FAIL, cannot run: {error}")
        return 1

    lines = ["core_clk arrival at the registers (ns), each counted midway between early and late;",
             "latest is the late arrival with its derate, earliest the early one",
             "",
             "corner  group     registers  earliest    min   mean    max  latest  spread  pin"]
    results = {}
    for corner, (registers, pins) in corners.items():
        for name in ["top"] + sorted(pins):
            group = registers[name]
            pin = f"{pins[name]:5.3f}" if name in pins else "    -"
            lines.append(f"{corner:<7} {name:<9} {group['count']:9d} {group['earliest']:9.3f} {group['min']:6.3f} "
                         f"{group['mean']:6.3f} {group['max']:6.3f} {group['latest']:7.3f} "
                         f"{group['max'] - group['min']:7.3f}  {pin}")
        results[corner] = figures(registers, pins)

    lines += ["", "figure                          " + "".join(f"{corner:>8}" for corner in corners) + "   limit"]
    rows = [("insertion delay, latest", "insertion", INSERTION_LIMIT, "target"),
            ("insertion delay, mean", "mean", None, ""),
            ("insertion delay, earliest", "earliest", None, ""),
            ("skew over all registers", "skew", SKEW_LIMIT, "target"),
            ("skew over the partitions", "partition skew", SKEW_LIMIT, "target")]
    rows += [(name, name, limit, "budget") for name, limit in BUDGET.items()]
    failed, over = [], []
    for label, key, limit, kind in rows:
        values = "".join(f"{results[corner][key]:8.3f}" for corner in corners)
        bound = f"{limit:8.2f} {kind}" if limit is not None else ""
        lines.append(f"{label:<32}{values}{bound}")
        for corner in corners:
            if limit is not None and results[corner][key] > limit:
                (failed if kind == "target" else over).append(f"{label} {results[corner][key]:.3f} ns at {corner}")
    if over:
        lines += ["", "over budget, not a target: " + ", ".join(over)]

    with open(os.path.join(args.dir, "clock_check.rpt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    if failed:
        print("clock-check: FAIL, " + ", ".join(failed))
    else:
        worst = max(results.values(), key=lambda result: result["insertion"])
        print(f"clock-check: PASS, insertion {worst['insertion']:.3f} ns within {INSERTION_LIMIT} ns and skew "
              f"{max(result['skew'] for result in results.values()):.3f} ns within {SKEW_LIMIT} ns at every corner")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
