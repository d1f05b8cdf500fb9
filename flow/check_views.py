#!/usr/bin/env python3
"""Hold the hand-off views (LEF, Liberty) to the final layout and to its flat timing."""

import argparse
import re
import sys

# DEF orientation of a pin shape around its placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

GROUPS = ["re", "desc", "reg", "llr", "uci", "scan"]
CORNERS = ["SS", "TT", "FF"]


class CheckError(Exception):
    pass


def read_def(path):
    """Die (dbu) and pins: name -> (direction, use, set of (layer, rect in dbu))."""
    units = die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = tuple(numbers)
            elif line.startswith("PINS"):
                break
        else:
            raise CheckError(f"{path}: no PINS section")
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise CheckError(f"{path}: PINS section has no end")
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA ahead of PINS")

    for entry in " ".join(text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed pin entry: {entry.strip()[:80]}")
        name = words[1]
        fields = " ".join(words)
        direction = re.search(r"\+ DIRECTION (\w+)", fields)
        use = re.search(r"\+ USE (\w+)", fields)
        shapes = set()
        for port in fields.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise CheckError(f"{path}: pin {name} has a port without placement")
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENT:
                raise CheckError(f"{path}: pin {name} has orientation {orient}")
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                raise CheckError(f"{path}: pin {name} has a port without a shape")
            for layer, *corners in layers:
                xa, ya = ORIENT[orient](int(corners[0]), int(corners[1]))
                xb, yb = ORIENT[orient](int(corners[2]), int(corners[3]))
                shapes.add((layer, min(xa, xb) + x0 - die[0], min(ya, yb) + y0 - die[1],
                            max(xa, xb) + x0 - die[0], max(ya, yb) + y0 - die[1]))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
    return units, die, pins


def read_lef(path, units):
    """The macro's size (dbu) and pins, as read_def gives them."""
    size = None
    pins = {}
    pin = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, "SIGNAL", set()]
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise CheckError(f"{path}:{number}: unparsed shape of pin {pin}")
                xa, ya, xb, yb = (round(float(value) * units) for value in words[1:])
                pins[pin][2].add((layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
            elif words[0] in ("POLYGON", "VIA"):
                raise CheckError(f"{path}:{number}: pin {pin} has a {words[0]}, which the check does not read")
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    return size, pins


def read_liberty(path):
    """The cell's pins (name -> attributes and timing groups), pg pins and cell name."""
    group_start = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{\s*$')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$')
    table = re.compile(r'^\s*values\s*\(')
    stack = []
    cells = {}
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    lines = text.replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        start = group_start.match(line)
        if start:
            kind, name = start.groups()
            record = {"kind": kind, "name": name, "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(record)
            if kind == "cell":
                cells[name] = record
            stack.append(record)
            continue
        if line.strip() == "}":
            if not stack:
                raise CheckError(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        if table.match(line) and stack:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", line)]
            stack[-1]["values"] = numbers
            continue
        found = attribute.match(line)
        if found and stack:
            stack[-1]["attributes"][found.group(1)] = found.group(2)
        elif "{" in line or "}" in line:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")
    return cells


def liberty_pins(cell):
    """name -> (direction, clock, timing groups), with a bus's direction passed to its bits."""
    pins = {}
    power = {}

    def visit(record, inherited):
        for child in record["children"]:
            if child["kind"] == "bus":
                visit(child, child["attributes"].get("direction", inherited))
            elif child["kind"] == "pg_pin":
                power[child["name"]] = child["attributes"].get("pg_type")
            elif child["kind"] == "pin":
                attributes = child["attributes"]
                timing = [group for group in child["children"] if group["kind"] == "timing"]
                pins[child["name"]] = (attributes.get("direction", inherited),
                                       attributes.get("clock") == "true", timing)

    visit(cell, None)
    return pins, power


def first_value(timing, table_kind):
    tables = [child for child in timing["children"] if child["kind"] == table_kind]
    if len(tables) != 1 or not tables[0].get("values"):
        return None
    return tables[0]["values"][0]


def check_layout(args):
    failures = []
    units, die, def_pins = read_def(args.def_file)
    size, lef_pins = read_lef(args.lef, units)
    die_size = (die[2] - die[0], die[3] - die[1])

    # abstract against the layout
    if size != die_size:
        failures.append(f"LEF SIZE {size[0] / units} x {size[1] / units} um, die {die_size[0] / units} x {die_size[1] / units} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if def_direction != lef_direction or def_use != lef_use:
            failures.append(f"pin {name}: DEF {def_direction} {def_use}, LEF {lef_direction} {lef_use}")
        if def_shapes != lef_shapes:
            only_def = sorted(def_shapes - lef_shapes)[:2]
            only_lef = sorted(lef_shapes - def_shapes)[:2]
            failures.append(f"pin {name}: shapes differ, DEF has {only_def}, LEF has {only_lef}")
    signals = {name: pin for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND")}
    print(f"LEF {args.lef}: {size[0] / units} x {size[1] / units} um, {len(lef_pins)} pins against {len(def_pins)} in the DEF")

    # each timing model against the layout's ports
    clock_to_output = {}
    insertion = {}
    for path in args.liberty:
        corner = re.search(r"_(SS|TT|FF)\.lib$", path)
        if not corner:
            raise CheckError(f"{path}: no corner in the file name")
        corner = corner.group(1)
        cells = read_liberty(path)
        if list(cells) != [args.cell]:
            failures.append(f"{path}: cells {list(cells)}, expected {args.cell}")
            continue
        pins, power = liberty_pins(cells[args.cell])
        before = len(failures)
        for name, (direction, use, _) in sorted(def_pins.items()):
            if use in ("POWER", "GROUND"):
                expected = "primary_power" if use == "POWER" else "primary_ground"
                if power.get(name) != expected:
                    failures.append(f"{corner}: supply {name} is not a {expected} pg_pin")
            elif name not in pins:
                failures.append(f"{corner}: port {name} is missing")
            elif pins[name][0] != direction.lower():
                failures.append(f"{corner}: port {name} is {pins[name][0]}, DEF {direction}")
        for name in sorted(set(pins) - set(signals)):
            failures.append(f"{corner}: pin {name} is not a port of the DEF")
        for name in args.clocks:
            if name not in pins or not pins[name][1]:
                failures.append(f"{corner}: {name} is not a clock pin")
        for name, (direction, clock, _) in pins.items():
            if clock and name not in args.clocks:
                failures.append(f"{corner}: {name} is a clock pin")

        # clock-to-output at ideal clock slew and the smallest load, early and late
        for name, (direction, _, timing) in pins.items():
            if direction != "output":
                continue
            for group in timing:
                if group["attributes"].get("timing_type") != "rising_edge":
                    continue
                side = "early" if "sdf_cond" in group["attributes"] else "late"
                for edge in ("cell_rise", "cell_fall"):
                    value = first_value(group, edge)
                    if value is None:
                        failures.append(f"{corner}: {name} has no {edge} table")
                        continue
                    clock_to_output.setdefault(corner, {})[(name, side, edge)] = value
        # insertion delay of the model's clock tree at ideal slew
        for name in args.clocks:
            for group in pins.get(name, (None, None, []))[2]:
                kind = group["attributes"].get("timing_type", "")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    insertion.setdefault(name, {}).setdefault(corner, {})[kind[:3]] = first_value(group, "cell_rise")
        if len(failures) == before:
            print(f"{corner} {path}: {len(pins)} ports with their directions, clock pins {' '.join(args.clocks)}")

    # a fast view with the slow corner's delays would hide hold at the top
    if set(clock_to_output) >= {"SS", "FF"}:
        slower = [key for key, value in clock_to_output["FF"].items()
                  if key not in clock_to_output["SS"] or value >= clock_to_output["SS"][key]]
        for name, side, edge in slower[:10]:
            failures.append(f"FF clock-to-output of {name} ({side} {edge}) is not below SS")
        print("clock-to-output at ideal clock slew and the smallest load, ps")
        print("| corner | outputs | early min | early max | late min | late max |")
        for corner in CORNERS:
            if corner not in clock_to_output:
                continue
            values = clock_to_output[corner]
            early = [value for (_, side, _), value in values.items() if side == "early"]
            late = [value for (_, side, _), value in values.items() if side == "late"]
            if not early or not late:
                failures.append(f"{corner}: no clock-to-output arcs")
                continue
            outputs = len({name for name, _, _ in values})
            print(f"| {corner} | {outputs} | {min(early):.1f} | {max(early):.1f} | {min(late):.1f} | {max(late):.1f} |")
        print(f"FF below SS on all {len(clock_to_output['FF'])} clock-to-output values" if not slower else
              f"FF not below SS on {len(slower)} clock-to-output values")
    else:
        failures.append("the SS and FF views are both needed for the clock-to-output comparison")
    print("model clock tree (rise, ideal slew at the pin), ps")
    for name in args.clocks:
        for corner in CORNERS:
            tree = insertion.get(name, {}).get(corner, {})
            if corner in clock_to_output and (tree.get("min") is None or tree.get("max") is None):
                failures.append(f"{corner}: {name} has no min and max clock tree path")
            elif tree:
                print(f"  {name} {corner}: min {tree['min']:.1f} max {tree['max']:.1f}")
    return failures


def write_wrapper(args):
    _, _, pins = read_def(args.def_file)
    ports = {}
    for name, (direction, use, _) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if direction not in ("INPUT", "OUTPUT"):
            raise CheckError(f"port {name} is {direction}")
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = ports.setdefault(base, [direction.lower(), []])
        if index is not None:
            entry[1].append(index)
    with open(args.output, "w") as out:
        out.write(f"module {args.cell}_wrapper ({', '.join(ports)});\n")
        for base, (direction, bits) in ports.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            out.write(f"  {direction} {width}{base};\n")
        connections = ", ".join(f".{base}({base})" for base in ports)
        out.write(f"  {args.cell} u_block ({connections});\nendmodule\n")
    return []


def read_slacks(path):
    """slack and clock lines of one STA session of check_views.tcl"""
    slacks = {}
    clocks = {}
    errors = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 8:
                slacks[tuple(fields[1:5])] = (float(fields[5]), fields[6], fields[7])
            elif fields[0] == "insertion" and len(fields) == 4:
                clocks[fields[1]] = {"min": float(fields[2]), "max": float(fields[3])}
            elif fields[0] == "reference" and len(fields) == 5:
                clocks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif fields[0] == "mean" and len(fields) == 3:
                clocks.setdefault(fields[1], {})["mean"] = float(fields[2])
            elif fields[0] == "error":
                errors.append(f"{path}: {' '.join(fields[1:])}")
            else:
                errors.append(f"{path}: unparsed line: {line.strip()[:80]}")
    return slacks, clocks, errors


def check_timing(args):
    failures = []
    sessions = {}
    for kind, folder in (("flat", args.flat), ("view", args.view)):
        for corner in CORNERS:
            path = f"{folder}/{kind}_{corner}.tsv"
            try:
                slacks, clocks, errors = read_slacks(path)
            except OSError as error:
                failures.append(f"{path}: {error.strerror}")
                continue
            failures += errors
            sessions[(kind, corner)] = (slacks, clocks)

    # The budgets count from the registers' mean clock arrival, and OpenSTA
    # takes that reference pin's late arrival on setup paths and its early one
    # on hold paths. The wrapper counts them from the block's pin, so each view
    # slack moves by the flat reference arrival of the port's clock.
    shift = {("input", "setup"): ("max", -1), ("output", "setup"): ("max", 1),
             ("input", "hold"): ("min", 1), ("output", "hold"): ("min", -1)}
    rows = []
    for corner in CORNERS:
        if ("flat", corner) not in sessions or ("view", corner) not in sessions:
            continue
        flat, references = sessions[("flat", corner)]
        view = sessions[("view", corner)][0]
        order = lambda key: (GROUPS.index(key[0]), ("input", "output").index(key[1]),
                             ("setup", "hold").index(key[2]), ("own", "crossing").index(key[3]))
        for key in sorted(set(flat) | set(view), key=order):
            group, direction, check, scope = key
            held = scope == "own" and (corner, check) in (("SS", "setup"), ("FF", "hold"))
            if key not in flat or key not in view:
                failures.append(f"{corner} {group}_ {direction} {check} {scope}: a path only in the "
                                f"{'flat timing' if key in flat else 'view'}")
                continue
            clock = "reg_clk" if group == "reg" else "clk"
            side, sign = shift[(direction, check)]
            latency = references.get(clock, {}).get(side)
            if latency is None:
                failures.append(f"{corner}: no {side} reference arrival of {clock} in the flat timing")
                continue
            flat_slack = flat[key][0]
            view_slack = view[key][0] + sign * latency
            difference = view_slack - flat_slack
            port = flat[key][1] if direction == "input" else flat[key][2]
            rows.append((corner, group, direction, check, scope, flat_slack, view_slack, difference, port, held))
            if held and abs(difference) > args.tolerance:
                failures.append(f"{corner} {group}_ {direction} {check}: view {view_slack:.1f} ps, "
                                f"flat {flat_slack:.1f} ps, off by {difference:+.1f} ps")
        for group in GROUPS:
            for direction in ("input", "output"):
                for check in ("setup", "hold"):
                    if (corner, check) in (("SS", "setup"), ("FF", "hold")) and \
                            (group, direction, check, "own") not in flat:
                        failures.append(f"{corner} {group}_ {direction} {check}: no path")

    print(f"port slacks in ps; view = the model's slack at its pin moved by the flat reference arrival; "
          f"rows held to {args.tolerance:g} ps are marked")
    print("| corner | group | path | check | clock | flat | view | view - flat | held | worst port |")
    for corner, group, direction, check, scope, flat_slack, view_slack, difference, port, held in rows:
        path = "in to register" if direction == "input" else "register to out"
        print(f"| {corner} | {group}_ | {path} | {check} | {scope} | {flat_slack:.1f} | {view_slack:.1f} | "
              f"{difference:+.1f} | {'yes' if held else 'no'} | {port} |")

    print("clock insertion delay in ps; view: pin arrival plus the model's clock tree, early and late; "
          "flat: registers' mean and the reference register")
    print("| clock | corner | view early | view late | flat mean | flat reference early | flat reference late |")
    for clock in ("clk", "reg_clk"):
        for corner in CORNERS:
            view = sessions.get(("view", corner), ({}, {}))[1].get(clock)
            flat = sessions.get(("flat", corner), ({}, {}))[1].get(clock)
            if not view or not flat or len(flat) != 3:
                failures.append(f"{corner}: no insertion delay of {clock}")
                continue
            print(f"| {clock} | {corner} | {view['min']:.1f} | {view['max']:.1f} | {flat['mean']:.1f} | "
                  f"{flat['min']:.1f} | {flat['max']:.1f} |")
            if corner != "SS" and ("view", "SS") in sessions:
                slow = sessions[("view", "SS")][1].get(clock, {})
                if slow and (view["min"] >= slow["min"] or view["max"] >= slow["max"]):
                    failures.append(f"{corner} insertion delay of {clock} is not below SS")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="LEF and Liberty ports against the DEF")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", required=True)
    layout.add_argument("--liberty", nargs="+", required=True)
    layout.add_argument("--cell", default="pucch_rx")
    layout.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])

    wrapper = commands.add_parser("wrapper", help="top-level netlist with the block as one cell")
    wrapper.add_argument("--def", dest="def_file", required=True)
    wrapper.add_argument("--cell", default="pucch_rx")
    wrapper.add_argument("-o", dest="output", required=True)

    timing = commands.add_parser("timing", help="port slacks of the views against flat timing")
    timing.add_argument("--flat", required=True, help="folder of flat_CORNER.tsv")
    timing.add_argument("--view", required=True, help="folder of view_CORNER.tsv")
    timing.add_argument("--tolerance", type=float, default=5.0)

    args = parser.parse_args()
    run = {"layout": check_layout, "wrapper": write_wrapper, "timing": check_timing}[args.command]
    try:
        failures = run(args)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"views check: {len(failures)} failures")
        return 1
    if args.command != "wrapper":
        print(f"views check {args.command}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
