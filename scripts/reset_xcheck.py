#!/usr/bin/env python3
# ----------------------------------------------------------------
# reset_xcheck.py  four-state reset run on RTL or netlist
# ----------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HARNESS = "scripts/reset_xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--design", required=True, help="name of the design in the verdict")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--skip-reset", choices=["core", "tbus", "reg"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    label = f"reset-xcheck-{arguments.design}"
    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.sources + arguments.models + [HARNESS]:
        if not os.path.isfile(path):
            print(f"{label}: FAIL, missing {path}")
            return 1

    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write("+define+FUNCTIONAL\n")
        if arguments.level == "top":
            files.write("+define+XCHECK_TOP\n")
        for path in arguments.models + arguments.sources + [HARNESS]:
            files.write(path + "\n")

    # Simulation
    command = arguments.simulate
    if arguments.skip_reset:
        command += f" +skip_reset={arguments.skip_reset}"
    log_path = os.path.join(arguments.out, "sim.log")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"{label}: FAIL, the simulation ran past {arguments.timeout} s")
            return 1
        except OSError as error:
            print(f"{label}: FAIL, the simulator does not start: {error}")
            return 1
    seconds = time.time() - started

    # Verdict
    lines = [line.rstrip() for line in open(log_path) if line.startswith("XCHECK")]
    summary = next((line for line in lines if re.match(r"XCHECK \d+ accesses", line)), None)
    passed = status == 0 and "XCHECK PASS" in lines and summary is not None
    if passed:
        counts = re.match(r"XCHECK (\d+) accesses, (\d+) strobes.*end at (\S+ us)", summary).groups()
        print(f"{label}: PASS, no control output unknown from the first edge of reset to {counts[2]} "
              f"({counts[0]} accesses, {counts[1]} strobes, {seconds:.0f} s)")
        return 0
    first = next((line[len("XCHECK FAIL first "):] for line in lines if line.startswith("XCHECK FAIL first")), None)
    reason = first or f"the simulation exited {status} without a verdict (see {log_path})"
    print(f"{label}: FAIL, {reason} ({seconds:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
