#!/usr/bin/env python3
"""Supply feed points of the chip's bumps on the M9 straps of a DEF, as sign-off's power sources.

The bumps form the chip's lattice, not the block's: each supply has a bump
every pitch in both directions, centred on the die, and the other supply's
bumps sit half a pitch away in both directions, so that the two interleave.
Each bump over the block feeds the nearest strap of its net at the bump's
position along that strap (one point, or points over the pad's width). A bump
with no strap of its net within half a pitch fails the script.
"""

import argparse
import math
import re
import sys


def die_area(path):
    """The die's corners in DEF units."""
    with open(path) as lines:
        for line in lines:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return tuple(int(value) for value in match.groups())
    raise SystemExit(f"{path}: no DIEAREA")


def straps(path, layer):
    """Centre lines of the supply straps on a layer, by net: {net: [(x0, y0, x1, y1, width)]} in DEF units, and the units."""
    units = 1000.0
    found = {}
    net = None
    inside = False
    pattern = re.compile(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = pattern.search(line)
                if match and net:
                    width, x0, y0, x1, y1 = (int(value) for value in match.groups())
                    found.setdefault(net, []).append((x0, y0, x1, y1, width))
    return found, units


def lattice(die, pitch, shift, units):
    """Bump centres of one supply over the die: a lattice of the pitch, centred on the die and moved by shift, in um."""
    x0, y0, x1, y1 = (value / units for value in die)
    centre_x, centre_y = (x0 + x1) / 2.0 + shift, (y0 + y1) / 2.0 + shift
    columns = range(math.floor((x0 - centre_x) / pitch), math.ceil((x1 - centre_x) / pitch) + 1)
    rows = range(math.floor((y0 - centre_y) / pitch), math.ceil((y1 - centre_y) / pitch) + 1)
    return [(centre_x + i * pitch, centre_y + j * pitch) for i in columns for j in rows
            if x0 <= centre_x + i * pitch <= x1 and y0 <= centre_y + j * pitch <= y1]


def feed_points(lines, bumps, pitch, pad, units):
    """Points on the nearest strap of the net under each bump; bumps beyond the straps' ends are off the block's grid."""
    vertical = lines[0][0] == lines[0][2]
    points = []
    for bump_x, bump_y in bumps:
        across, along = (bump_x, bump_y) if vertical else (bump_y, bump_x)
        best = None
        for line in lines:
            position = (line[0] if vertical else line[1]) / units
            low, high = sorted(((line[1], line[3]) if vertical else (line[0], line[2])))
            if not low / units <= along <= high / units:
                continue
            if best is None or abs(position - across) < abs(best[0] - across):
                best = (position, low / units, high / units)
        if best is None:
            continue
        if abs(best[0] - across) > pitch / 2.0:
            raise SystemExit(f"bump at ({bump_x:.3f}, {bump_y:.3f}) has no strap within {pitch / 2.0} um")
        for spread in ([-pad / 2.0, 0.0, pad / 2.0] if pad else [0.0]):
            spot = min(max(along + spread, best[1]), best[2])
            x, y = (best[0], spot) if vertical else (spot, best[0])
            points.append((round(x, 3), round(y, 3)))
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each supply in um")
    parser.add_argument("--pad", type=float, default=0.0, help="bump pad width in um; 0 gives one point a bump")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    found, units = straps(arguments.def_file, arguments.layer)
    die = die_area(arguments.def_file)
    for index, net in enumerate(arguments.nets):
        if net not in found:
            print(f"no {arguments.layer} straps on {net}", file=sys.stderr)
            return 1
        bumps = lattice(die, arguments.pitch, index * arguments.pitch / 2.0, units)
        points = feed_points(found[net], bumps, arguments.pitch, arguments.pad, units)
        if not points:
            print(f"no bump of {net} lies over the {arguments.layer} straps", file=sys.stderr)
            return 1
        print(f"sources.{net} = [" + ", ".join(f'["{arguments.layer}", {x}, {y}]' for x, y in points) + "]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
