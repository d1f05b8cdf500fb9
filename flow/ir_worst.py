#!/usr/bin/env python3
"""Worst static drop of each rail from the sign-off's voltage maps, with where it lies."""

import argparse
import csv
import math
import re
import sys


def fail(message):
    print(f"ir-worst: FAIL: {message}")
    sys.exit(1)


def read_sources(path):
    """Feed points of each net from the sign-off configuration's [power] lines."""
    sources = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$", line)
            if match:
                points = re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', match.group(2))
                sources[match.group(1)] = [(float(x), float(y)) for _, x, y in points]
    return sources


def read_macros(path):
    """Placed outline of every macro in a DEF, in um."""
    units = 1000.0
    sizes = {}
    macros = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*-\s+(\S+)\s+(fake\S+)\s+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                macros.append((match.group(1), match.group(2), float(match.group(3)) / units,
                               float(match.group(4)) / units, match.group(5)))
    return macros


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def where(x, y, macros, sizes):
    """The macro over the point, or the nearest one and its distance."""
    nearest = None
    for name, master, left, bottom, orientation in macros:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        dx = max(left - x, 0.0, x - left - width)
        dy = max(bottom - y, 0.0, y - bottom - height)
        distance = math.hypot(dx, dy)
        if nearest is None or distance < nearest[1]:
            nearest = (name, distance)
    if nearest is None:
        return "no macro"
    if nearest[1] == 0.0:
        return f"over {nearest[0]}"
    return f"{nearest[1]:.1f} um from {nearest[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    sources = read_sources(arguments.config)
    macros = read_macros(arguments.def_file)
    sizes = lef_sizes(arguments.lef)
    if not macros:
        fail(f"no macro in {arguments.def_file}")

    print(f"{'rail':5s} {'feeds':>5s} {'worst mV':>8s} {'% of supply':>11s} {'x um':>8s} {'y um':>8s} "
          f"{'nearest feed um':>15s}  instance, place")
    for net in arguments.nets:
        path = f"{arguments.ir}/{net}.voltage.csv"
        try:
            table = open(path)
        except OSError:
            fail(f"{path} is missing")
        if net not in sources or not sources[net]:
            fail(f"no feed points of {net} in {arguments.config}")
        worst = None
        count = 0
        with table:
            rows = csv.reader(table)
            header = next(rows, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path} has an unknown header {header}")
            for number, row in enumerate(rows, start=2):
                try:
                    x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    fail(f"{path} line {number} is not understood")
                drop = arguments.supply - voltage if net == "VDD" else voltage
                count += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, x, y, row[0])
        if worst is None:
            fail(f"{path} holds no node")
        drop, x, y, instance = worst
        feed = min(math.hypot(x - fx, y - fy) for fx, fy in sources[net])
        print(f"{net:5s} {len(sources[net]):5d} {1000 * drop:8.2f} {100 * drop / arguments.supply:10.2f}% "
              f"{x:8.2f} {y:8.2f} {feed:15.1f}  {instance}, {where(x, y, macros, sizes)} ({count} nodes)")


if __name__ == "__main__":
    main()
