#!/usr/bin/env python3
# Cells of a flat netlist counted by unit
#
# Registers, memories and clock gates keep their unit's instance prefix
# (u_wgt, u_est, ...) through flat synthesis, but gates get bare numbers. We
# give each gate the unit of the nearest register or memory that it feeds,
# by a breadth-first walk backwards from them, so that the units add up to
# the whole netlist. Gates that feed only output ports count as top level.

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out", "rdata_out"}
STATE_MASTERS = ("DFF", "SDF", "DHL", "DLL", "ICG", "fake")
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
TOP_UNIT = "top level"


def unit_of(name):
    match = re.match(r"\\?(u_[a-z_]+?)[.]", name)
    if not match or match.group(1).startswith(("u_cg_", "u_rst_")):
        return TOP_UNIT
    return match.group(1)


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression.strip("{}").split(",") if net.strip()]
    return [expression] if expression else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="pucch_rx")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = text.find(f"module {args.module}(")
    if start < 0:
        sys.exit(f"unit_cells: module {args.module} not found in {args.netlist}")
    body = text[start:text.find("endmodule", start)]

    # connectivity
    driver_of = {}
    inputs_of = {}
    master_of = {}
    state = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = PIN.findall(pins)
        if not connections:
            sys.exit(f"unit_cells: no pins read on {name}")
        inputs_of[name] = []
        master_of[name] = master
        for pin, expression in connections:
            for net in nets_of(expression):
                if pin in OUTPUT_PINS:
                    driver_of[net] = name
                else:
                    inputs_of[name].append(net)
        if master.startswith(STATE_MASTERS):
            state.append(name)
    if not state:
        sys.exit("unit_cells: no register or memory found")

    # nearest register or memory downstream
    owner = {name: unit_of(name) for name in state}
    queue = collections.deque(sorted(state))
    while queue:
        name = queue.popleft()
        for net in inputs_of[name]:
            driver = driver_of.get(net)
            if driver is not None and driver not in owner:
                owner[driver] = owner[name]
                queue.append(driver)
    for name in inputs_of:
        owner.setdefault(name, TOP_UNIT)

    counts = collections.Counter(owner.values())
    registers = collections.Counter(owner[name] for name in state if not master_of[name].startswith(("ICG", "fake")))
    width = max(len(unit) for unit in counts)
    print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>6}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:<{width}}  {count:>7}  {registers[unit]:>6}")
    print(f"{'total':<{width}}  {sum(counts.values()):>7}  {sum(registers.values()):>6}")


if __name__ == "__main__":
    main()
