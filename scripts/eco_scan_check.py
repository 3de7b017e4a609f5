#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_scan_check.py  scan links after the ECO against the release
# ----------------------------------------------------------------
"""Each released link must stand, or lead through new flops only; every
new flop must be on a link; a released flop may go only with its links
taken over by its successor."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--final", required=True)
args = parser.parse_args()


def read_links(path):
    """Map each flop or scan output to the flop or port that feeds it."""
    links = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                words = line.rstrip("\n").split("\t")
                if len(words) != 4:
                    sys.exit(f"eco_scan_check: FAIL, cannot read line {number} of {path}: {line.strip()}")
                kind, name, source_kind, source = words
                links[(kind, name)] = (source_kind, source)
    except OSError as error:
        sys.exit(f"eco_scan_check: FAIL, cannot run: {error}")
    if not links:
        sys.exit(f"eco_scan_check: FAIL, cannot run: no links in {path}")
    return links


released = read_links(args.released)
final = read_links(args.final)
released_flops = {name for kind, name in released if kind == "flop"}
final_flops = {name for kind, name in final if kind == "flop"}
new_flops = final_flops - released_flops
gone_flops = released_flops - final_flops

misses = []
spliced = []
for (kind, name), source in released.items():
    if kind == "flop" and name in gone_flops:
        continue
    # The released source, past any flops that the patch removed
    while source[0] == "flop" and source[1] in gone_flops:
        source = released[("flop", source[1])]
    if (kind, name) not in final:
        misses.append(f"{kind} {name} lost its scan link")
        continue
    found = final[(kind, name)]
    path = []
    while found != source and found[0] == "flop" and found[1] in new_flops and found[1] not in path:
        path.append(found[1])
        found = final[("flop", found[1])]
    if found != source:
        misses.append(f"{kind} {name} is fed by {found[1]}, released {source[1]}")
    elif path:
        spliced.extend(path)

for name in sorted(new_flops - set(spliced)):
    misses.append(f"new flop {name} is on no released link")

print(f"eco_scan_check: {len(released)} released links, {len(new_flops)} new flops "
      f"({len(spliced)} spliced), {len(gone_flops)} released flops gone")
for name in spliced:
    print(f"  spliced {name}")
if misses:
    for miss in misses[:20]:
        print(f"  MISS {miss}")
    sys.exit(f"eco_scan_check: FAIL, {len(misses)} scan links differ from the release")
print("eco_scan_check: PASS, every released scan link stands")
