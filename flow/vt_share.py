#!/usr/bin/env python3
"""Threshold voltage mix of the standard cells in a DEF, with the SLVT share held to its limit."""

import argparse
import re
import sys
from collections import Counter

# Taps and fillers hold no transistors that switch, so they do not count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_flavours(path):
    """Standard cell count by flavour (R, L, SL) from the COMPONENTS of a DEF."""
    counts = Counter()
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                master = line.split()[2]
                match = FLAVOUR.search(master)
                if match and not PHYSICAL.match(master):
                    counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="most SLVT share in percent")
    arguments = parser.parse_args()

    counts = count_flavours(arguments.def_file)
    total = sum(counts.values())
    shares = {flavour: 100.0 * counts[flavour] / total for flavour in ("R", "L", "SL")}
    print(f"cells {total}: RVT {shares['R']:.1f}%, LVT {shares['L']:.1f}%, SLVT {shares['SL']:.1f}%")
    if shares["SL"] > arguments.limit:
        print(f"SLVT share {shares['SL']:.1f}% is over the limit of {arguments.limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
