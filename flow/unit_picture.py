#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the standard cells coloured by unit."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_cells import STATE_MASTERS, TOP_UNIT, unit_of

# unit colours in the order of the flow, then the control units
UNITS = [
    ("u_ingest", 0x1F5FD0),
    ("u_ring", 0x35B8E8),
    ("u_est", 0x2E9E44),
    ("u_resid", 0xA3C92C),
    ("u_wgt", 0xF08A1C),
    ("u_comb", 0xD4262E),
    ("u_idft", 0x8E5CC8),
    ("u_demap", 0xF29AD0),
    ("u_dec", 0x8A4E2E),
    ("u_rebuild", 0xF2CC1A),
    ("u_dft", 0x1AA39A),
    ("u_seq", 0x2B2B6E),
    ("u_regs", 0xC9A27A),
]
OTHER_COLOUR = 0xCCCCCC
MACRO_COLOUR = 0xF2F2F2
INK = 0x202020
BUS_COLOURS = [0x000000, 0xC00060]
SPARE_COLOUR = 0xFFFFFF
SPARE = re.compile(r"^spare_(\d+)_")
# a spare cluster's mark, um a side, large enough to show at 1000 pixels
SPARE_MARK = 3.0

MACRO_LABELS = [
    (r"u_ring\.u_bank(\d)\.", r"ring bank \1"),
    (r"u_est\.u_ce_mem\.", "channel estimates"),
    (r"u_wgt\.u_w_mem\.", "weights"),
    (r"u_idft\.u_rf(\d)\.", r"IDFT reorder \1"),
    (r"u_dft\.u_rf(\d)\.", r"DFT reorder \1"),
    (r"u_dec\.u_llr_mem(\d)\.", r"LLR \1"),
]

# Only gates renamed by synthesis or by repair's remapping take a unit from
# the netlist walk. Buffers added by repair, the clock trees, port buffers and
# scan lockups stay grey even where the walk passes through them.
GATE = re.compile(r"^(_\d+_|remap\d+)$")
HIDDEN = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
BUS_DEPTH = 8


def read_lef(paths):
    """Size in um and output pin names of every LEF macro."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs[name].add(pin)
    if not sizes:
        sys.exit("unit_picture: no macro sizes in the LEF files")
    return sizes, outputs


def def_sections(path, wanted):
    """The UNITS and DIEAREA lines and every line of the wanted sections, each
    with its section name."""
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], line
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            yield section, line


def read_def(path):
    """Die, placed components and signal connections of a DEF."""
    units = 1000.0
    die = None
    components = {}
    nets = {}
    statement = ""
    connections = None
    for section, line in def_sections(path, ("COMPONENTS", "NETS")):
        if section == "UNITS":
            units = float(line.split()[3])
        elif section == "DIEAREA":
            numbers = [float(number) for number in re.findall(r"-?\d+", line)]
            die = [number / units for number in numbers[:4]]

        elif section == "COMPONENTS":
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             statement, re.DOTALL)
            statement = ""
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, float(x) / units, float(y) / units, orient)

        # nets: connections come before the first '+', routing after it
        elif section == "NETS":
            words = line.split()
            if words[0] == "-":
                name = words[1]
                connections = []
                routing = False
                clock = False
                line = line.split(name, 1)[1]
            if connections is None:
                continue
            if not routing:
                head, plus, tail = line.partition("+")
                connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                if plus:
                    routing = True
                    clock = "USE CLOCK" in tail
            if line.rstrip().endswith(";"):
                if not clock:
                    nets[name] = [(inst, pin.replace("\\", "")) for inst, pin in connections if inst != "PIN"]
                connections = None
    if die is None or not components or not nets:
        sys.exit(f"unit_picture: no die, components or nets read from {path}")
    return units, die, components, nets


def read_routes(path, units, names):
    """Wire segments in um of the named nets, vias and patches left out."""
    segments = collections.defaultdict(list)
    name = None
    for section, line in def_sections(path, ("NETS",)):
        words = line.split()
        if words[0] == "-":
            name = words[1] if words[1] in names else None
        if name is None:
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+\S+\s+(.*)", line)
        if not match or "RECT" in match.group(1):
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(1)):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else float(x) / units,
                           previous[1] if y == "*" else float(y) / units))
        segments[name].extend(zip(points, points[1:]))
        if line.rstrip().endswith(";"):
            name = None
    return segments


def netlist(components, nets, outputs):
    """Driver and input net names of every component, clock and scan pins left out."""
    driver_of = {}
    loads_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    driven_by = collections.defaultdict(list)
    for name, pins in nets.items():
        for inst, pin in pins:
            master = components.get(inst, (None,))[0]
            if pin in outputs.get(master, ()):
                driver_of[name] = inst
                driven_by[inst].append(name)
            elif pin not in SCAN_PINS and pin not in CLOCK_PINS:
                inputs_of[inst].append(name)
                loads_of[name].append(inst)
    return driver_of, loads_of, inputs_of, driven_by


def assign_units(components, driver_of, inputs_of):
    """Unit of every component: its own prefix for registers and memories, and
    for gates the unit of the nearest register or memory downstream."""
    owner = {}
    for name in components:
        unit = unit_of(name)
        if unit != TOP_UNIT and not GATE.match(name):
            owner[name] = unit
    queue = collections.deque(sorted(owner))
    while queue:
        name = queue.popleft()
        for net in inputs_of[name]:
            driver = driver_of.get(net)
            if driver is not None and driver not in owner:
                owner[driver] = owner[name]
                queue.append(driver)
    return owner


def bus_nets(components, loads_of, driven_by, owner, source, sink):
    """Nets on the paths from registers matching source to the first cell
    matching sink, through at most BUS_DEPTH cells. A gate is matched under
    its unit's name, as if flattening had kept it (u_comb._12345_)."""
    is_state = lambda inst: components[inst][0].startswith(STATE_MASTERS)
    qualified = lambda inst: f"{owner.get(inst, '')}.{inst}" if GATE.match(inst) else inst
    starts = [inst for inst in components if re.match(source, inst) and is_state(inst)]
    parent = {}
    frontier = [(net, None) for inst in starts for net in driven_by[inst]]
    found = set()
    for _ in range(BUS_DEPTH + 1):
        following = []
        for net, previous in frontier:
            if net in parent:
                continue
            parent[net] = previous
            for load in loads_of[net]:
                if re.match(sink, qualified(load)):
                    found.add(net)
                elif not is_state(load):
                    following.extend((output, net) for output in driven_by[load])
        frontier = following
    chosen = set()
    for net in found:
        while net is not None and net not in chosen:
            chosen.add(net)
            net = parent[net]
    return chosen


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def label_size(lines, box):
    """Text size that fits the lines side by side across a macro, read upwards."""
    longest = max(len(line) for line in lines)
    return min(4.5, 0.8 * box.width() / (1.3 * len(lines)), 0.85 * box.height() / (0.93 * longest))


def label(text, x, y, size, vertical=False, centred=True):
    trans = db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y))
    text = db.DText(text, trans)
    text.size = size
    text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bus", nargs=3, action="append", default=[], metavar=("LABEL", "SOURCE", "SINK"),
                        help="draw the wires from registers matching SOURCE to the cells matching SINK")
    parser.add_argument("--caption", default="", help="line under the legend")
    parser.add_argument("--picture", nargs=2, action="append", required=True, metavar=("WIDTH", "PATH"),
                        help="picture width in pixels and file")
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    units, die, components, nets = read_def(args.def_file)
    driver_of, loads_of, inputs_of, driven_by = netlist(components, nets, outputs)
    owner = assign_units(components, driver_of, inputs_of)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    unit_layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
    other_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    ink_layer = layout.layer(102, 0)
    outline_layer = layout.layer(103, 0)
    bus_layers = [layout.layer(110 + index, 0) for index in range(len(args.bus))]

    spare_layer = layout.layer(104, 0)

    # cells
    counts = collections.Counter()
    clusters = collections.defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if HIDDEN.match(master):
            continue
        if master not in sizes:
            sys.exit(f"unit_picture: no LEF size for {master} ({name})")
        box = placed_box(x, y, orient, sizes[master])
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box)
            continue
        spare = SPARE.match(name)
        if spare:
            clusters[spare.group(1)].append(box.center())
            continue
        unit = owner.get(name) if GATE.match(name) else unit_of(name)
        if unit in unit_layers:
            top.shapes(unit_layers[unit]).insert(box)
            counts[unit] += 1
        else:
            top.shapes(other_layer).insert(box)
            counts["other cells"] += 1
    die_box = db.DBox(*die)
    top.shapes(outline_layer).insert(die_box)

    # spare clusters, each a square mark at the mean of its cells
    for points in clusters.values():
        x = sum(point.x for point in points) / len(points)
        y = sum(point.y for point in points) / len(points)
        top.shapes(spare_layer).insert(db.DBox(x - SPARE_MARK / 2, y - SPARE_MARK / 2, x + SPARE_MARK / 2, y + SPARE_MARK / 2))
    counts["spare clusters"] = len(clusters)
    counts["spare cells"] = sum(len(points) for points in clusters.values())

    # macro names along each macro's long side, on two lines where one is too small
    for name, (master, x, y, orient) in sorted(components.items()):
        if not master.startswith("fake"):
            continue
        text = next((re.sub(pattern + ".*", name_text, name) for pattern, name_text in MACRO_LABELS
                     if re.match(pattern, name)), None)
        if text is None:
            sys.exit(f"unit_picture: no label for macro {name}")
        box = placed_box(x, y, orient, sizes[master])
        lines = [text]
        size = label_size(lines, box)
        if size < 3 and " " in text:
            lines = text.split(" ", 1)
            size = label_size(lines, box)
        for index, line in enumerate(lines):
            offset = (index - (len(lines) - 1) / 2) * 1.3 * size
            top.shapes(ink_layer).insert(label(line, box.center().x + offset, box.center().y, size, vertical=True))

    # buses
    bus_counts = []
    for (text, source, sink), layer in zip(args.bus, bus_layers):
        chosen = bus_nets(components, loads_of, driven_by, owner, source, sink)
        if not chosen:
            sys.exit(f"unit_picture: no path from {source} to {sink}")
        routes = read_routes(args.def_file, units, chosen)
        if not routes:
            sys.exit(f"unit_picture: no wires on the {text} nets")
        for segments in routes.values():
            for start, end in segments:
                if start != end:
                    top.shapes(layer).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.4))
        bus_counts.append((text, len(chosen), len(routes)))

    # legend under the die: units in two rows, buses in a third
    text_size = die_box.width() / 95
    swatch = text_size * 1.2
    entries = [(unit, unit_layers[unit]) for unit, _ in UNITS] + [("other cells", other_layer)]
    if clusters:
        entries.append(("spare clusters", spare_layer))
    columns = (len(entries) + 1) // 2
    # cell entries fill two rows; the buses take the third, half a row apart
    places = [divmod(index, columns) for index in range(len(entries))]
    places += [(2, index * max(1, columns // 2)) for index in range(len(args.bus))]
    entries += [(text, layer) for (text, _, _), layer in zip(args.bus, bus_layers)]
    pitch = die_box.width() / columns
    for (text, layer), (row, column) in zip(entries, places):
        left = die_box.left + column * pitch
        bottom = die_box.bottom - (1.8 + 2 * row) * swatch
        if layer in bus_layers:
            middle = bottom + swatch / 2
            top.shapes(layer).insert(db.DPath([db.DPoint(left, middle), db.DPoint(left + swatch, middle)], swatch / 4))
        else:
            top.shapes(layer).insert(db.DBox(left, bottom, left + swatch, bottom + swatch))
        top.shapes(ink_layer).insert(label(text, left + swatch * 1.5, bottom + swatch / 2, text_size, centred=False))
    bottom = die_box.bottom - (1.8 + 2 * max(row for row, _ in places) + 1.6) * swatch
    if args.caption:
        top.shapes(ink_layer).insert(label(args.caption, die_box.left, bottom, text_size * 0.8, centred=False))
    frame = db.DBox(die_box.left - swatch, bottom - swatch, die_box.right + swatch, die_box.top + swatch)

    # Later layers are drawn on top. Text gets no frame width, which leaves
    # out the mark that KLayout draws at its origin.
    styles = [(unit_layers[unit], colour, colour, 1) for unit, colour in UNITS]
    styles += [(other_layer, OTHER_COLOUR, OTHER_COLOUR, 1), (macro_layer, MACRO_COLOUR, INK, 1), (outline_layer, None, INK, 1)]
    styles += [(layer, colour, colour, 1) for layer, colour in zip(bus_layers, BUS_COLOURS * len(bus_layers))]
    styles += [(spare_layer, SPARE_COLOUR, INK, 1), (ink_layer, None, INK, 0)]
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("text-color", "#202020"), ("apply-text-trans", "true")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, edge, frame_width in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill if fill is not None else edge
        node.frame_color = edge
        node.dither_pattern = 0 if fill is not None else 1
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    for width, path in args.picture:
        width = int(width)
        height = int(round(width * frame.height() / frame.width()))
        view.save_image_with_options(path, width, height, max(1, width // 1000), 0, 0, frame, False)

    for unit, _ in entries[:len(UNITS) + 1]:
        print(f"{unit:<12} {counts[unit]:>7} cells")
    print(f"{'total':<12} {sum(counts[unit] for unit, _ in entries[:len(UNITS) + 1]):>7} cells")
    if clusters:
        print(f"{'spares':<12} {counts['spare cells']:>7} cells in {counts['spare clusters']} clusters, "
              f"drawn as white squares of {SPARE_MARK:g} um")
    for text, chosen, routed in bus_counts:
        print(f"{text:<12} {chosen:>7} nets, {routed} routed")


if __name__ == "__main__":
    main()
