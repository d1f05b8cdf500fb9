#!/usr/bin/env python3
"""Utilization and aspect ratio of a DEF's core and die."""

import argparse
import re
import sys

# Fillers only fill gaps, so they stay out of the utilization.
FILL = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(lef_files):
    """Width and height in um of each LEF macro and site."""
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Units, die box, row boxes and component masters of a DEF."""
    units = 1000.0
    die = None
    rows = []
    masters = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("ROW "):
                rows.append(line.split())
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("-"):
                masters.append(line.split()[2])
    return units, die, rows, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    units, die, rows, masters = read_def(arguments.def_file)

    # The core is the bounding box of the rows. A row reads
    # ROW name site x y orientation DO count BY 1 STEP step 0.
    boxes = []
    for row in rows:
        site, x, y, count, step = row[2], float(row[3]), float(row[4]), int(row[7]), float(row[11])
        boxes.append((x, y, x + count * step, y + sizes[site][1] * units))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master in masters:
        if FILL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macro_area += width * height
        else:
            cell_area += width * height
    if missing:
        print("no LEF size for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    print(f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, aspect ratio {die_height / die_width:.3f}")
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    core_area = core_width * core_height
    print(f"core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2, aspect ratio {core_height / core_width:.3f}")
    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {100.0 * (cell_area + macro_area) / core_area:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
