#!/usr/bin/env python3
"""Holds the floorplan and placement of pucch_rx to the planned outline, macro rows, pins and scan chains."""

import argparse
import os
import re
import sys

NORTH_ROW = [
    ("u_ring.u_bank0", "u_ring.u_bank1"),
    ("u_ring.u_bank2", "u_ring.u_bank3"),
    ("u_ring.u_bank4", "u_ring.u_bank5"),
    ("u_ring.u_bank6", "u_ring.u_bank7"),
    ("u_est.u_ce_mem", "u_wgt.u_w_mem"),
]
SOUTH_ROW = [
    ("u_idft.u_rf0", "u_idft.u_rf1"),
    ("u_dft.u_rf0", "u_dft.u_rf1"),
    ("u_dec.u_llr_mem0", "u_dec.u_llr_mem1"),
]
WEST_PINS = ("re_", "desc_", "reg_", "clk", "rst_n", "scan_en", "scan_mode", "scan_in")
EAST_PINS = ("llr_", "uci_", "scan_out")
PIN_LAYERS = ("M4", "M6")
TRACK = 0.048


def read_config(path):
    """Reads the exported settings of a make include."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    """Reads the size of every macro and cell of the LEF files in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Reads die, rows, components, pins, placement blockages and nets of a DEF."""
    text = open(path).read().replace("\\", "")
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        design["components"][name] = (master, location)
    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None)
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
    for entry in section.group(1).split(";") if section else []:
        if "PLACEMENT" in entry:
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                design["blockages"].append(tuple(int(value) / scale for value in rect.groups()))
    section = re.search(r"\nNETS \d+ ;(.*?)END NETS", text, re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design


def box(design, sizes, name):
    """Gives the placed outline of a component in um."""
    master, (x, y, orientation) = design["components"][name]
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_of(design):
    """Gives the core as the outline of all rows."""
    boxes = [(x, y, x + count_x * step, y + 0.27 * count_y) for x, y, count_x, count_y, step in design["rows"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_outline(design, sizes, settings, faults):
    """Utilization and aspect ratio of the floorplan."""
    core = core_of(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
               if not master.startswith("TAPCELL"))
    utilization = 100.0 * area / core_area
    target = float(settings["CORE_UTILIZATION"])
    print(f"outline: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, utilization {utilization:.2f}%")
    if abs(utilization - target) > 0.5:
        faults.append(("floorplan_utilization", f"utilization {utilization:.2f}% at the floorplan, planned {target:.0f}%"))
    ratio = 1.0 / float(settings["CORE_ASPECT_RATIO"])
    for label, (x0, y0, x1, y1) in (("core", core), ("die", design["die"])):
        if abs((x1 - x0) / (y1 - y0) - ratio) > 0.001 * ratio:
            faults.append(f"{label} aspect {(x1 - x0) / (y1 - y0):.4f}, planned {ratio:.0f}:1")


def find_macro(design, prefix):
    """Gives the one component below an instance of the RTL."""
    unit, leaf = prefix.split(".")
    pattern = re.compile(rf"{re.escape(unit)}\.([^.]+\.)*{re.escape(leaf)}\.")
    found = [name for name, (master, _) in design["components"].items()
             if pattern.match(name) and master.startswith("fake")]
    return found[0] if len(found) == 1 else None


def check_macros(design, sizes, settings, faults):
    """Rows, orientations and channels of the macros, and cells in the channels."""
    core = core_of(design)
    channel = float(settings["MACRO_CHANNEL"])
    channels = []
    for rows, edge, orientations in ((NORTH_ROW, "north", ("S", "FS")), (SOUTH_ROW, "south", ("FN", "N"))):
        last_east = None
        for pair in rows:
            names = [find_macro(design, prefix) for prefix in pair]
            if None in names:
                faults.append(f"macro pair {pair[0]}, {pair[1]} not found exactly once")
                continue
            boxes = [box(design, sizes, name) for name in names]
            for name, outline, orientation in zip(names, boxes, orientations):
                if design["components"][name][1][2] != orientation:
                    faults.append(f"macro {name} is {design['components'][name][1][2]}, planned {orientation}")
                if edge == "north" and abs(outline[3] - core[3]) > TRACK:
                    faults.append(f"macro {name} is not flush with the north edge")
                if edge == "south" and abs(outline[1] - core[1]) > TRACK:
                    faults.append(f"macro {name} is not flush with the south edge")
            gap = boxes[1][0] - boxes[0][2]
            if abs(gap - channel) > 0.1:
                faults.append(f"channel of {pair[0]} and {pair[1]} is {gap:.3f} um, planned {channel:.0f}")
            if last_east is not None and boxes[0][0] < last_east:
                faults.append(f"macro {names[0]} is out of the row's west-to-east order")
            last_east = boxes[1][2]
            channels.append((boxes[0][2], max(boxes[0][1], boxes[1][1]), boxes[1][0], min(boxes[0][3], boxes[1][3])))
    for x0, y0, x1, y1 in channels:
        if not any(b[0] <= x0 + 0.01 and b[2] >= x1 - 0.01 and b[1] <= y0 + 0.01 and b[3] >= y1 - 0.01
                   for b in design["blockages"]):
            faults.append(f"channel at x {x0:.3f} to {x1:.3f} um has no placement blockage")
    keep_out = design["blockages"] + channels
    for name, (master, location) in design["components"].items():
        if location is None or master not in sizes or master.startswith("fake"):
            continue
        outline = box(design, sizes, name)
        for x0, y0, x1, y1 in keep_out:
            if outline[0] < x1 - 0.001 and x0 < outline[2] - 0.001 and outline[1] < y1 - 0.001 and y0 < outline[3] - 0.001:
                faults.append(f"cell {name} lies in the channel keep-out at x {x0:.3f} to {x1:.3f} um")
                break


def check_pins(design, faults):
    """Sides and layers of the signal pins."""
    x0, y0, x1, y1 = design["die"]
    west_heights = {}
    for name, (layer, place) in design["pins"].items():
        if place is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = place
        side = "west" if abs(x - x0) < 0.5 else "east" if abs(x - x1) < 0.5 else \
            "south" if abs(y - y0) < 0.5 else "north" if abs(y - y1) < 0.5 else "inside"
        planned = "west" if name.startswith(WEST_PINS) else "east" if name.startswith(EAST_PINS) else None
        if side != planned:
            faults.append(f"pin {name} is on the {side} side, planned {planned}")
        if layer not in PIN_LAYERS:
            faults.append(f"pin {name} is on {layer}, planned {' or '.join(PIN_LAYERS)}")
        if side == "west":
            west_heights[name] = y
    ingest = [y for name, y in west_heights.items() if name.startswith("re_")]
    others = [y for name, y in west_heights.items() if not name.startswith("re_")]
    if ingest and others and min(ingest) < max(others):
        faults.append("the RE ingest pins are not the west edge's topmost group, next to the ring")


def check_layers(settings, faults):
    """Highest signal routing layer of the settings."""
    layer = settings.get("MAX_ROUTING_LAYER", "")
    if not re.fullmatch(r"M[1-7]", layer):
        faults.append(f"MAX_ROUTING_LAYER is {layer or 'unset'}, planned M7 at most")


def check_chains(design, settings, faults):
    """Scan chains from each scan_in to its scan_out, with balanced lengths."""
    masters = {name: master for name, (master, _) in design["components"].items()}
    # Spare flops stay off the chains until an ECO uses one, and that ECO
    # wires its clock and scan input and flushes the chains again.
    spares = {name for name, master in masters.items() if master.startswith("SDFH") and name.startswith("spare_")}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")} - spares
    on_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            on_net[connection] = net
    expected = int(settings["SCAN_CHAINS"])
    lengths = []
    seen = set()
    for chain in range(expected):
        net = on_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        end = False
        while net is not None:
            frontier = [net]
            following = []
            end = False
            while frontier:
                for instance, pin in design["nets"].get(frontier.pop(), []):
                    if instance == "PIN" and pin == f"scan_out[{chain}]":
                        end = True
                    elif pin == "SI" and (instance in scan_flops or instance in spares):
                        following.append((instance, "QN"))
                    elif pin == "D" and masters.get(instance, "").startswith("DLL"):
                        following.append((instance, "Q"))
                    elif pin == "A" and masters.get(instance, "").startswith(("BUF", "INV")):
                        if on_net.get((instance, "Y")):
                            frontier.append(on_net[(instance, "Y")])
            if end or len(following) != 1 or following[0][0] in seen:
                break
            instance, output = following[0]
            seen.add(instance)
            length += instance in scan_flops or instance in spares
            net = on_net.get((instance, output))
        if not end:
            faults.append(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(length)
    outside = spares - seen
    print(f"scan: {len(scan_flops)} scan flops, {len(outside)} spares outside the chains, "
          f"chains of {', '.join(str(length) for length in lengths)}")
    strays = sorted(scan_flops - seen)
    if strays:
        faults.append(f"{len(strays)} scan flops are on no chain, for example {strays[0]}")
    if lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) > 0.01 * min(lengths) + 1:
        faults.append(f"scan chains of {min(lengths)} to {max(lengths)} flops, more than 1% apart")


# keys of this check in the list of open items
KEYS = {"floorplan_utilization"}


def read_pending(path):
    """Gives the keys of the open items."""
    keys = set()
    with open(path) as lines:
        for line in lines:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before taps")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched design")
    parser.add_argument("--lef", nargs="*", default=os.environ.get("LEF_FILES", "").split())
    parser.add_argument("--pending", help="the project's list of open items")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    sizes = read_lef_sizes(arguments.lef)
    faults = []
    check_outline(read_def(arguments.floorplan), sizes, settings, faults)
    placed = read_def(arguments.placed)
    check_macros(placed, sizes, settings, faults)
    check_pins(placed, faults)
    check_layers(settings, faults)
    check_chains(placed, settings, faults)

    # A fault whose key stands in the list of open items is printed and does
    # not fail the check; a listed key with nothing behind it does.
    pending = read_pending(arguments.pending) if arguments.pending else set()
    failing = []
    for fault in faults:
        key, text = fault if isinstance(fault, tuple) else ("", fault)
        if key and key in pending:
            print(f"PENDING {key}: {text}")
            pending.discard(key)
        else:
            failing.append(text)
    for key in sorted(pending & KEYS):
        failing.append(f"{key} is listed as open, but the check finds nothing behind it")
    for fault in failing:
        print(f"FAIL {fault}")
    print("floorplan check:", "FAIL" if failing else "PASS")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
