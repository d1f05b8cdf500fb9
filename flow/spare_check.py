#!/usr/bin/env python3
"""Spare cell clusters of a layout: share of the synthesized cells, mix, ties, open outputs and reach."""

import argparse
import collections
import os
import re
import sys

MIX = ["TIELOx1_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R",
       "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R",
       "NOR2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R", "OAI22x1_ASAP7_75t_R",
       "XOR2x1_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"]
CLUSTER = re.compile(r"(spare_\d+)_")
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")
SKIPPED_CLASSES = ("CORE WELLTAP", "CORE SPACER")
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.S)


def fail(message):
    print(f"spares: FAIL {message}")
    print("spare check: FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "") if "\\" in name else name


def open_input(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return open(path)


def read_lef(paths):
    """Class, size in um and pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open_input(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro["pins"].pop(pin, None)
                pin = None
    return macros


def count_instances(path):
    """Instance statements of a flat Verilog netlist, as the sign-off counts cells."""
    text = open_input(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    count = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in NETLIST_KEYWORDS or statement.startswith("assign "):
            continue
        if not INSTANCE.match(statement):
            fail(f"{path}: cannot read statement: {' '.join(statement.split())[:80]}")
        count += 1
    return count


def read_def(path):
    """Placed components of a DEF, and the net of every pin of a spare cell."""
    scale = None
    components = {}
    spare_pins = {}
    section = None
    record = []
    start = 0
    net = None
    in_header = False
    for number, line in enumerate(open_input(path), 1):
        if section == "NETS" and net is not None and not in_header:
            # routing of a net: nothing to read up to its end
            if line.rstrip().endswith(";"):
                net = None
            continue
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS" and len(words) >= 4:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "SPECIALNETS":
            continue

        if section == "COMPONENTS":
            if not record:
                start = number
            record += words
            if record[-1] != ";":
                continue
            if len(record) < 4 or record[0] != "-":
                fail(f"{path} line {start}: component not understood: {' '.join(record)[:100]}")
            name, master = plain(record[1]), record[2]
            location = None
            for index, word in enumerate(record):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    try:
                        x, y = int(record[index + 2]) / scale, int(record[index + 3]) / scale
                        location = (x, y, record[index + 5])
                    except (IndexError, ValueError, TypeError):
                        fail(f"{path} line {start}: placement of {name} not understood: {' '.join(record)[:100]}")
            components[name] = (master, location)
            record = []
            continue

        # NETS: the pin list ahead of the first '+' or the closing ';'
        if net is None:
            if words[0] != "-" or len(words) < 2:
                fail(f"{path} line {number}: net not understood: {line.strip()[:100]}")
            net = plain(words[1])
            in_header = True
            words = words[2:]
        index = 0
        while index < len(words) and in_header:
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    fail(f"{path} line {number}: pin of net {net} not understood: {line.strip()[:100]}")
                cell = plain(words[index + 1])
                if cell.startswith("spare_"):
                    spare_pins[(cell, words[index + 2])] = net
                index += 4
            elif word.startswith("+") or word == ";":
                in_header = False
            else:
                fail(f"{path} line {number}: pin list of net {net} not understood: {line.strip()[:100]}")
        if not in_header and line.rstrip().endswith(";"):
            net = None
    if scale is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not components:
        fail(f"{path} has no components")
    return components, spare_pins


def centre(macros, master, location):
    width, height = macros[master]["size"]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


RINGS = []


def nearest(grid, size, x, y):
    """Cluster centre nearest a point, searched outward over the bucket grid, as (distance, cluster)."""
    column, row = int(x // size), int(y // size)
    best = None
    ring = 0
    while True:
        if ring == len(RINGS):
            RINGS.append([(i, j) for i in range(-ring, ring + 1) for j in range(-ring, ring + 1)
                          if max(abs(i), abs(j)) == ring])
        for i, j in RINGS[ring]:
            for cx, cy, cluster in grid.get((column + i, row + j), ()):
                distance = abs(cx - x) + abs(cy - y)
                if best is None or distance < best[0]:
                    best = (distance, cluster)
        # a cluster in a further ring lies more than ring * size away
        if best is not None and best[0] <= ring * size:
            return best
        ring += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/layout/final.def")
    parser.add_argument("--netlist", default="build/synth/pucch_rx.v", help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("LEF_FILES", "").split())
    parser.add_argument("--reach", type=float, default=20.0, help="um, Manhattan, cell centre to cluster centre")
    parser.add_argument("--share", type=float, default=1.0, help="spare cells in percent of the synthesized cells")
    parser.add_argument("--mix", nargs="+", default=MIX, help="cells of one cluster, tie cells included")
    arguments = parser.parse_args()
    if not arguments.lef:
        fail("no LEF files given")

    macros = read_lef(arguments.lef)
    synthesized = count_instances(arguments.netlist)
    components, spare_pins = read_def(arguments.layout)
    faults = []

    # clusters
    clusters = collections.defaultdict(list)
    for name, (master, location) in components.items():
        if not name.startswith("spare_"):
            continue
        match = CLUSTER.match(name)
        if not match:
            faults.append(f"spare cell {name} belongs to no cluster")
            continue
        if master not in macros:
            fail(f"{name} is a {master}, which no LEF file holds")
        clusters[match.group(1)].append(name)
    if not clusters:
        fail(f"{arguments.layout} holds no spare cells")

    spares = [name for names in clusters.values() for name in names]
    masters = collections.Counter(components[name][0] for name in spares)
    ties = sum(count for master, count in masters.items() if macros[master]["class"] in TIE_CLASSES)
    area = sum(macros[master]["size"][0] * macros[master]["size"][1] * count for master, count in masters.items())
    share = 100.0 * len(spares) / synthesized if synthesized else 0.0
    print(f"spares: {len(clusters)} clusters, {len(spares)} cells ({len(spares) - ties} gates and flops, "
          f"{ties} tie cells), {area:.1f} um2")
    print(f"spares: {share:.2f}% of {synthesized} synthesized cells, at least {arguments.share:g}% asked")
    print("spares: by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if share < arguments.share:
        faults.append(f"{len(spares)} spare cells are {share:.2f}% of {synthesized} synthesized cells, "
                      f"under {arguments.share:g}%")

    # mix, ties and open outputs
    wanted = collections.Counter(arguments.mix)
    untied = 0
    for cluster in sorted(clusters, key=lambda name: int(name.split("_")[1])):
        names = clusters[cluster]
        missing = wanted - collections.Counter(components[name][0] for name in names)
        for master, count in sorted(missing.items()):
            faults.append(f"cluster {cluster} lacks {count} {master}")
        tie_nets = set()
        for name in names:
            master = components[name][0]
            if macros[master]["class"] in TIE_CLASSES:
                tie_nets.update(spare_pins.get((name, pin)) for pin, direction in macros[master]["pins"].items()
                                if direction == "OUTPUT")
        tie_nets.discard(None)
        for name in sorted(names):
            master = components[name][0]
            if macros[master]["class"] in TIE_CLASSES:
                continue
            tied = True
            for pin, direction in sorted(macros[master]["pins"].items()):
                net = spare_pins.get((name, pin))
                if direction == "OUTPUT" and net is not None:
                    faults.append(f"{name} output {pin} is on net {net}")
                elif direction == "INPUT" and net not in tie_nets:
                    tied = False
                    where = f"on net {net}" if net else "open"
                    if pin == "CLK":
                        faults.append(f"spare flop {name} has its clock pin {where}, not tied")
                    else:
                        faults.append(f"{name} input {pin} is {where}, not on a tie net of {cluster}")
            untied += not tied
    print(f"spares: {untied} cells without ties")

    # reach of every standard cell
    grid = collections.defaultdict(list)
    size = arguments.reach
    for cluster, names in clusters.items():
        points = []
        for name in names:
            master, location = components[name]
            if location is None:
                faults.append(f"spare cell {name} is not placed")
                continue
            points.append(centre(macros, master, location))
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            grid[(int(x // size), int(y // size))].append((x, y, cluster))
    worst = None
    over = 0
    cells = 0
    for name, (master, location) in components.items() if grid else ():
        if name.startswith("spare_"):
            continue
        if master not in macros:
            fail(f"{name} is a {master}, which no LEF file holds")
        kind = macros[master]["class"]
        if not kind.startswith("CORE") or kind in SKIPPED_CLASSES:
            continue
        if location is None:
            faults.append(f"cell {name} is not placed")
            continue
        x, y = centre(macros, master, location)
        found = nearest(grid, size, x, y)
        cells += 1
        if found[0] > arguments.reach:
            over += 1
        if worst is None or found[0] > worst[0]:
            worst = (found[0], found[1], name, x, y)
    if worst:
        distance, cluster, name, x, y = worst
        print(f"spares: {cells} standard cells, the farthest {distance:.2f} um from the centre of {cluster}: "
              f"{name} centred at x {x:.3f} y {y:.3f} um; {over} over {arguments.reach:g} um")
        if over:
            faults.append(f"{over} standard cells lie over {arguments.reach:g} um from every spare cluster, "
                          f"the farthest {name} centred at x {x:.3f} y {y:.3f} um, {distance:.2f} um from {cluster}")

    for fault in faults:
        print(f"spares: FAIL {fault}")
    print("spare check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
