#!/usr/bin/env python3
"""Pin order of a placed block from its DEF, by pin and by interface."""

import argparse
import csv
import re
import sys
from collections import defaultdict

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


def read_sections(path):
    units = None
    die = None
    pins_text = None
    declared = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise DefError(f"cannot parse DIEAREA as a rectangle: {line.strip()}")
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif words[:1] == ["PINS"]:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise DefError(f"cannot parse the PINS header: {line.strip()}")
                declared = int(words[1])
                body = []
                for line in lines:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    body.append(line)
                else:
                    raise DefError("PINS section has no END PINS")
                pins_text = "".join(body)
                break
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    if die is None:
        raise DefError("no DIEAREA")
    if pins_text is None:
        raise DefError("no PINS section")
    return units, die, declared, pins_text


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"cannot parse pin statement: {statement.strip()[:80]}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(tokens):
            raise DefError(f"cannot parse pin {pin['name']}: statement ends early")
        words = tokens[position:position + count]
        position += count
        return words

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise DefError(f"cannot parse pin {pin['name']}: bad point")
        return int(x), int(y)

    while position < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise DefError(f"cannot parse pin {pin['name']} at '{plus} {keyword}'")
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = take(1)[0]
            while position < len(tokens) and tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            (x1, y1), (x2, y2) = point(), point()
            port["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"cannot parse pin {pin['name']}: placement before any shape")
            x, y = point()
            orientation = take(1)[0]
            if orientation not in ORIENTATIONS:
                raise DefError(f"cannot parse pin {pin['name']}: orientation {orientation}")
            port["place"] = (x, y, orientation)
        else:
            raise DefError(f"cannot parse pin {pin['name']}: keyword {keyword}")

    if pin["direction"] is None:
        raise DefError(f"cannot parse pin {pin['name']}: no DIRECTION")
    if not pin["ports"]:
        raise DefError(f"cannot parse pin {pin['name']}: no shape")
    for port in pin["ports"]:
        if not port["shapes"] or port["place"] is None:
            raise DefError(f"cannot parse pin {pin['name']}: a port without shape or placement")
    return pin


def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def interface_name(name):
    bus = bus_name(name)
    return bus.split("_")[0] + "_*" if "_" in bus else bus


def index_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    try:
        units, die, declared, pins_text = read_sections(arguments.def_file)
        statements = [text for text in pins_text.split(";") if text.strip()]
        pins = [parse_pin(text) for text in statements]
    except DefError as error:
        sys.exit(f"pin order: {error}")
    if len(pins) != declared:
        sys.exit(f"pin order: PINS declares {declared} pins, {len(pins)} parsed")

    die_x1, die_y1, die_x2, die_y2 = die
    rows = []
    supplies = []
    faults = []
    for pin in pins:
        shapes = placed_shapes(pin)
        layers = " ".join(sorted({shape[0] for shape in shapes}))
        if pin["use"] in SUPPLY_USES:
            supplies.append((pin, shapes))
            rows.append([pin["name"], pin["direction"], "area", layers, "", bus_name(pin["name"])])
            continue
        x1 = min(shape[1] for shape in shapes)
        y1 = min(shape[2] for shape in shapes)
        x2 = max(shape[3] for shape in shapes)
        y2 = max(shape[4] for shape in shapes)
        edges = [edge for edge, touches in (("W", x1 == die_x1), ("E", x2 == die_x2),
                                            ("S", y1 == die_y1), ("N", y2 == die_y2)) if touches]
        if len(edges) != 1:
            where = "is not on the die boundary" if not edges else "sits on a corner"
            faults.append(f"pin {pin['name']} {where} ({x1 / units:.3f} {y1 / units:.3f} "
                          f"{x2 / units:.3f} {y2 / units:.3f})")
            continue
        edge = edges[0]
        if edge in ("W", "E"):
            offset = ((y1 + y2) / 2 - die_y1) / units
        else:
            offset = ((x1 + x2) / 2 - die_x1) / units
        rows.append([pin["name"], pin["direction"], edge, layers, f"{offset:.3f}", bus_name(pin["name"])])
    if faults:
        sys.exit("pin order: " + "\npin order: ".join(faults))

    # pins by edge, then along it from the south-west corner
    edge_order = {"W": 0, "S": 1, "E": 2, "N": 3, "area": 4}
    rows.sort(key=lambda row: (edge_order[row[2]], float(row[4]) if row[4] else 0.0, row[0]))
    with open(arguments.csv, "w", newline="") as handle:
        handle.write(f"# written by flow/pin_order.py from {arguments.def_file}; offsets in um along the edge "
                     "from the south-west corner of the die\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "layer", "offset", "bus"])
        writer.writerows(rows)

    # interfaces: each edge and layer with its span and count
    groups = defaultdict(list)
    for name, direction, edge, layer, offset, bus in rows:
        if edge != "area":
            groups[(interface_name(name), edge, layer)].append((float(offset), name))
    lines = []
    for (interface, edge, layer), members in sorted(groups.items(), key=lambda item: (
            edge_order[item[0][1]], min(offset for offset, _ in item[1]), item[0][2])):
        offsets = [offset for offset, _ in members]
        buses = sorted({bus_name(name) for _, name in members})
        lines.append([f"``{interface}``", edge, layer, f"{min(offsets):.1f} to {max(offsets):.1f}",
                      str(len(members)), ", ".join(f"``{bus}``" for bus in buses)])

    header = ["interface", "edge", "layer", "offsets (um)", "pins", "ports"]
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def table_line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    with open(arguments.rst, "w") as handle:
        handle.write(f".. written by flow/pin_order.py from {arguments.def_file}\n\n")
        handle.write(f"Die {(die_x2 - die_x1) / units:.2f} x {(die_y2 - die_y1) / units:.2f} um; offsets run "
                     "from the south-west corner, northwards on the west and east edges.\n\n")
        handle.write("\n".join([rule, table_line(header), rule] + [table_line(line) for line in lines] + [rule]))
        handle.write("\n")
        for pin, shapes in supplies:
            vertical = sum(1 for shape in shapes if shape[4] - shape[2] > shape[3] - shape[1])
            axis, low, high = ("x", 1, 3) if 2 * vertical >= len(shapes) else ("y", 2, 4)
            centres = sorted((shape[low] + shape[high]) / 2 / units for shape in shapes)
            pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
            layers = ", ".join(sorted({shape[0] for shape in shapes}))
            handle.write(f"\n``{pin['name']}`` ({pin['use'].lower()}) is an area pin of {len(shapes)} straps on "
                         f"{layers}, from {axis} {centres[0]:.2f} to {centres[-1]:.2f} um at a mean pitch of "
                         f"{pitch:.2f} um.\n")

    print(f"pin order: {len(rows)} pins, {len(lines)} interface groups, written to {arguments.csv}")


if __name__ == "__main__":
    main()
