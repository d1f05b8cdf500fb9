#!/usr/bin/env python3
"""The sign-off's power by instance, summed by class and by unit over the final netlist."""

import argparse
import collections
import re
import sys

from unit_cells import INSTANCE, OUTPUT_PINS, PIN, TOP_UNIT, nets_of, unit_of

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILL = ("FILLER", "TAPCELL", "DECAP")
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def fail(message):
    print(f"power split: FAIL: {message}")
    sys.exit(1)


def read_netlist(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    start = max(text.find(f"module {module}("), text.find(f"module {module} ("))
    if start < 0:
        fail(f"module {module} not found in {path}")
    body = text[start:text.find("endmodule", start)]
    master_of = {}
    driver_of = {}
    inputs_of = {}
    clock_of = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        connections = PIN.findall(pins)
        if not connections:
            fail(f"no pins read on {name}")
        master_of[name] = master
        inputs_of[name] = []
        for pin, expression in connections:
            for net in nets_of(expression):
                if pin in OUTPUT_PINS:
                    driver_of[net] = name
                else:
                    inputs_of[name].append(net)
                    if pin in CLOCK_PINS or (master.startswith("BUF") and pin == "A"):
                        clock_of.setdefault(name, net)
    return master_of, driver_of, inputs_of, clock_of


def clock_classes(master_of, driver_of, clock_of):
    """Each clock buffer's place: free tree, below a unit gate, or below a bank or memory gate."""
    place = {}
    sinks = [name for name, master in master_of.items() if master.startswith(REGISTERS + ("ICG", "fake"))]
    for sink in sinks:
        net = clock_of.get(sink)
        chain = []
        while net is not None:
            driver = driver_of.get(net)
            if driver is None or driver in place:
                kind = place.get(driver, "clock tree, free")
                break
            master = master_of[driver]
            if master.startswith("ICG"):
                kind = "clock tree, below a unit gate" if driver.startswith("u_cg_") else "clock tree, below a bank or memory gate"
                break
            if not master.startswith("BUF"):
                kind = "clock tree, free"
                break
            chain.append(driver)
            net = clock_of.get(driver)
        else:
            kind = "clock tree, free"
        for buffer in chain:
            place[buffer] = kind
    return place


def owners(master_of, driver_of, inputs_of):
    """Each cell's unit: its own name for registers, gates and memories, else the nearest one it feeds."""
    state = sorted(name for name, master in master_of.items() if master.startswith(REGISTERS + ("ICG", "fake")))
    owner = {name: unit_of(name) for name in state}
    queue = collections.deque(state)
    while queue:
        name = queue.popleft()
        for net in inputs_of[name]:
            driver = driver_of.get(net)
            if driver is not None and driver not in owner:
                owner[driver] = owner[name]
                queue.append(driver)
    return owner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--module", default="pucch_rx")
    arguments = parser.parse_args()

    master_of, driver_of, inputs_of, clock_of = read_netlist(arguments.netlist, arguments.module)
    place = clock_classes(master_of, driver_of, clock_of)
    owner = owners(master_of, driver_of, inputs_of)

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    try:
        table = open(arguments.instances)
    except OSError as error:
        fail(f"cannot read {arguments.instances}: {error.strerror}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{arguments.instances}: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                internal, switching, leakage = (1e3 * float(field) for field in fields[2:5])
            except ValueError:
                fail(f"{arguments.instances}: line {number} is not understood")
            name, cell = fields[0], fields[1]
            if cell.startswith(FILL):
                continue
            if name not in master_of:
                fail(f"{arguments.instances}: {name} is not in {arguments.netlist}")
            if name.startswith("spare_"):
                kind = "spare cells"
            elif cell.startswith("fake"):
                kind = "memories, from the views"
            elif cell.startswith(REGISTERS):
                kind = "registers and latches"
            elif cell.startswith("ICG"):
                kind = "clock gates"
            elif name in place:
                kind = place[name]
            elif name.startswith("hold"):
                kind = "hold buffers"
            else:
                kind = "logic and repair buffers"
            row = by_class[kind]
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            unit = TOP_UNIT if kind == "clock tree, free" else owner.get(name, TOP_UNIT)
            group = "clock tree" if kind.startswith("clock tree") or kind == "clock gates" else kind.split(",")[0]
            by_unit[unit][group] += internal + switching + leakage
            by_unit[unit]["total"] += internal + switching + leakage

    print(f"Power by class in mW, from {arguments.instances}")
    print(f"{'class':42s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for kind, (count, internal, switching, leakage) in sorted(by_class.items(), key=lambda item: -sum(item[1][1:])):
        print(f"{kind:42s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {internal + switching + leakage:8.3f}")
    total = [sum(row[index] for row in by_class.values()) for index in range(4)]
    print(f"{'total':42s} {total[0]:7d} {total[1]:9.3f} {total[2]:9.3f} {total[3]:8.3f} {sum(total[1:]):8.3f}")

    groups = ["memories", "registers and latches", "clock tree", "hold buffers", "logic and repair buffers", "spare cells"]
    print()
    print("Power by unit in mW: registers, memories and clock gates by name, clock buffers and logic by the")
    print("nearest register, memory or gate that they feed")
    print(f"{'unit':12s} " + " ".join(f"{group.split()[0]:>10s}" for group in groups) + f" {'total':>8s}")
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
        print(f"{unit:12s} " + " ".join(f"{row[group]:10.3f}" for group in groups) + f" {row['total']:8.3f}")


if __name__ == "__main__":
    main()
