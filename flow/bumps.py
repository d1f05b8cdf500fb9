#!/usr/bin/env python3
"""Supply feed points of the bumps on the M9 straps of a DEF, as sign-off's power sources."""

import argparse
import re
import sys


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


def feed_points(lines, pitch, offset, pad, units):
    """Bump points on every strap that the pitch picks, each bump spread over the pad's length of strap."""
    # The straps of one net run in one direction. A bump sits on every
    # strap that lies a whole pitch from the first, at a pitch along it.
    vertical = lines[0][0] == lines[0][2]
    across = sorted(set(line[0] if vertical else line[1] for line in lines))
    first = across[0] + offset * units
    chosen = [position for position in across
              if abs((position - first) / (pitch * units) - round((position - first) / (pitch * units))) < 0.05
              and position >= first]
    points = []
    for line in lines:
        position = line[0] if vertical else line[1]
        if position not in chosen:
            continue
        low, high = sorted((line[1], line[3]) if vertical else (line[0], line[2]))
        centre = (low + high) / 2.0
        span = (high - low) / units
        # bumps centred on the strap's middle, with the first one offset
        count = int((span / 2.0) // pitch)
        for step in range(-count - 1, count + 2):
            along = centre + (step * pitch + offset) * units
            for spread in ([-pad / 2.0, 0.0, pad / 2.0] if pad else [0.0]):
                spot = along + spread * units
                if low <= spot <= high:
                    x, y = (position, spot) if vertical else (spot, position)
                    points.append((round(x / units, 3), round(y / units, 3)))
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
    for index, net in enumerate(arguments.nets):
        if net not in found:
            print(f"no {arguments.layer} straps on {net}", file=sys.stderr)
            return 1
        # Each supply's bumps lie half a pitch from the other's both ways, so
        # the two grids interleave.
        offset = index * arguments.pitch / 2.0
        points = feed_points(found[net], arguments.pitch, offset, arguments.pad, units)
        print(f"sources.{net} = [" + ", ".join(f'["{arguments.layer}", {x}, {y}]' for x, y in points) + "]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
