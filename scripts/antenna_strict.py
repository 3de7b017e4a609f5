#!/usr/bin/env python3
# ----------------------------------------------------------------
# antenna_strict.py  antenna check that counts diodes per metal level
# ----------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck takes a diode as protecting every layer of a net, even
# where only a higher metal joins it, and the layout's abstract of a
# hardened partition carries no antenna values. The deck is rewritten at
# run time so that a layer's area counts until a diode is joined at that
# layer, and the diode flag of the plain rules is cleared.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class CannotRun(Exception):
    pass


def strict_deck(kit_deck, out_path):
    text = open(kit_deck).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            raise CannotRun(f"{kit_deck}: no match for {pattern}; the deck has changed")
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^(\s*)script_dir = .*$", rf"\1script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        raise CannotRun(f"{kit_deck}: no single script_dir line")
    with open(out_path, "w") as out:
        out.write(text)


def read_markers(path):
    """{category: count} from a KLayout report database."""
    if not os.path.exists(path):
        raise CannotRun(f"no report {path}")
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise CannotRun(f"{path}: no items section")
    counts = {}
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise CannotRun(f"{path}: an item without a category")
        category = category.strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    os.makedirs(args.out, exist_ok=True)
    out_dir = os.path.abspath(args.out)
    deck = os.path.join(out_dir, "antenna_strict.drc")
    report = os.path.join(out_dir, "antenna_strict.lyrdb")
    log = os.path.join(out_dir, "antenna_strict.log")
    try:
        if not os.path.exists(args.gds):
            raise CannotRun(f"no layout {args.gds}")
        strict_deck(kit_deck, deck)
        if os.path.exists(report):
            os.remove(report)
        with open(log, "w") as out:
            status = subprocess.run([args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                                     "-rd", f"topcell={args.top}", "-rd", f"report={report}",
                                     "-rd", f"log={log}.deck", "-rd", f"threads={args.threads}"], stdout=out, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise CannotRun(f"the deck stopped with status {status}, see {log}")
        markers = read_markers(report)
    except (CannotRun, OSError, ElementTree.ParseError) as error:
        print(f"antenna-strict: FAIL, cannot run: {error}")
        return 1

    if markers:
        listed = ", ".join(f"{name} {count}" for name, count in sorted(markers.items()))
        print(f"antenna-strict: FAIL, {sum(markers.values())} markers in {args.top}: {listed} (see {report})")
        return 1
    print(f"antenna-strict: PASS, no marker in {args.top} with diodes counted per metal level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
