#!/usr/bin/env python3
# ----------------------------------------------------------------
# scale_spef.py  extraction scaled to a max or min RC corner
# ----------------------------------------------------------------

import argparse
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3:
                        raise ValueError(f"{source}:{number}: unparsed line: {line.strip()}")
                    nets += 1
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                    section = keyword
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    raise ValueError(f"{source}:{number}: unparsed capacitance: {line.strip()}")
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            writer.write(line)
    if not nets:
        raise ValueError(f"{source}: no D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--capacitance", type=float, required=True)
    args = parser.parse_args()
    try:
        nets = scale(args.source, args.target, args.capacitance)
    except (OSError, ValueError) as error:
        print(f"scale_spef: {error}", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets of {args.source} at {args.capacitance} times their capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
