#!/usr/bin/env python3
"""Every hold buffer of a routed layout, sorted by the cause of its hold path."""

import argparse
import collections
import os
import re
import sys

from scan_chains import LATCH, SCAN_FLOP, Design, clock_root, plain, read_lef, read_verilog, source

HEADER = "buffers,loads,mode,startpoint,endpoint,launch_ps,capture_ps,slack_ps"
RESET_PORTS = ("rst_n", "reg_rst_n")
MACRO = re.compile(r"fake(ram|regfile)_")
CAUSES = ["scan stitch across branches", "scan stitch, same branch", "memory pins", "tree-to-tree skew in shift",
          "reset paths", "input ports", "other"]
NOTES = ("Each chain takes the first cause that fits its worst hold path at the fast corner: scan stitch (from the "
         "flop that drives the chain to a scan input or lockup latch), memory pins, tree-to-tree skew in shift (launch "
         "and capture under different clock ports), reset paths, input ports, other.\n"
         "A branch is the clock gate, or the clock port for an ungated flop. Skew is capture minus launch clock arrival, "
         "each midway between early and late. Hold kept is the worst path's hold slack through each chain at FF, with its "
         "buffers, on the layout's final parasitics.")


def fail(message):
    sys.exit(f"hold_causes: {message}")


def read_buses(design, path):
    """Bit connections of the bus pins, which the scan reader leaves open."""
    for statement in open(path).read().split(";"):
        if "({" not in statement:
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", statement)
        cell = plain(match.group(2))
        master = match.group(1)
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", statement):
            bits = [plain(net) for net in nets.split(",")]
            for index, net in enumerate(bits):
                name = f"{pin}[{len(bits) - 1 - index}]"
                design.add_pin(cell, name, net)
                if design.directions.get(master, {}).get(pin) == "OUTPUT":
                    design.drivers[net] = (cell, name)


def read_rows(path):
    """Chain rows of the timing script, by buffer."""
    lines = open(path).read().splitlines()
    if not lines or lines[0] != HEADER:
        fail(f"{path} does not begin with the header {HEADER}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            buffers, loads, mode, start, end, launch, capture, slack = fields
            row = {"buffers": buffers.split(), "loads": loads.split(), "mode": mode, "start": start, "end": end,
                   "launch": float(launch) if launch else None, "capture": float(capture) if capture else None,
                   "slack": float(slack)}
        except ValueError:
            fail(f"{path} line {number} is not understood: {line[:120]}")
        if mode not in ("func", "shift", "both") or not row["buffers"] or not start or not end:
            fail(f"{path} line {number} is not understood: {line[:120]}")
        for buffer in row["buffers"]:
            if buffer in rows:
                fail(f"{path} line {number}: {buffer} is in two rows")
            rows[buffer] = row
    return rows


def chains_of(design, loads):
    """Maximal runs of hold buffers: head, driver through buffers, buffers and the loads that leave them."""
    holds = sorted(cell for cell in design.cells if cell.startswith("hold"))
    found = []
    for head in holds:
        driver = design.drivers.get(design.net(head, "A"))
        if driver and driver[0].startswith("hold"):
            continue
        driver, _ = source(design, design.net(head, "A"))
        buffers = []
        leaving = []
        queue = [head]
        while queue:
            buffer = queue.pop(0)
            buffers.append(buffer)
            for cell, pin in loads.get(design.net(buffer, "Y"), []):
                if cell.startswith("hold"):
                    queue.append(cell)
                else:
                    leaving.append((cell, pin))
        found.append((head, driver, buffers, leaving))
    return holds, found


def instance(pin):
    """Instance of a timer pin name, None for a port."""
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def clock_net(design, cell):
    for pin in ("CLK", "clk", "rclk", "wclk"):
        if design.net(cell, pin):
            return design.net(cell, pin)
    return None


def branch(design, cell):
    """Clock gate or clock port that a cell's clock comes from, through buffers and inverters."""
    driver, _ = source(design, clock_net(design, cell) or "")
    if driver is None:
        return None
    return driver[1] if driver[0] == "port" else driver[0]


def tree(design, cell):
    return clock_root(design, clock_net(design, cell) or "") if cell else None


def unit(name):
    return name.split(".")[0] if name else "port"


def classify(design, row, driver):
    """Cause and detail of one chain, from its worst hold path and, for a stitch, the flop that drives it."""
    start = instance(row["start"])
    end = instance(row["end"])
    port = None if start else row["start"]
    flop = driver[0] if driver and driver[0] != "port" else None
    if flop and end and (row["end"].endswith("/SI") and SCAN_FLOP.match(design.master(end)) or
                         LATCH.match(design.master(end))):
        pair = f"{unit(flop)} -> {unit(end)}"
        if branch(design, flop) != branch(design, end):
            return "scan stitch across branches", pair
        return "scan stitch, same branch", pair
    if end and MACRO.match(design.master(end)):
        return "memory pins", None
    if row["mode"] == "shift" and start and end and tree(design, start) != tree(design, end):
        return "tree-to-tree skew in shift", f"{tree(design, start)} -> {tree(design, end)}"
    if port in RESET_PORTS or unit(start).startswith("u_rst_") or unit(end).startswith("u_rst_"):
        return "reset paths", None
    if port:
        return "input ports", None
    modes = "both modes" if row["mode"] == "both" else row["mode"]
    if not end:
        return "other", f"output ports from the {tree(design, start)} tree, {modes}"
    if MACRO.match(design.master(start)):
        return "other", f"memory outputs, {modes}"
    where = "same branch" if branch(design, start) == branch(design, end) else "across branches"
    return "other", f"{unit(start)} -> {unit(end)} data, {where}, {modes}"


def cell_kind(master):
    return "LVT" if master.endswith("_L") else master.split("_")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, help="most hold buffers the layout may have")
    arguments = parser.parse_args()
    for path in [arguments.netlist, arguments.csv] + arguments.lef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    # netlist and chains
    design = Design()
    read_lef(design, arguments.lef)
    try:
        read_verilog(design, arguments.netlist)
    except SystemExit as error:
        fail(f"{arguments.netlist}: {' '.join(str(error).removeprefix('scan: ').split())}")
    design.connect()
    read_buses(design, arguments.netlist)
    loads = collections.defaultdict(list)
    for cell, (master, pins) in design.cells.items():
        for pin, net in pins.items():
            if net and design.directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin)) == "INPUT":
                loads[net].append((cell, pin))
    for port in design.outputs:
        loads[port].append(("port", port))
    holds, chains = chains_of(design, loads)
    if not holds:
        fail(f"{arguments.netlist} has no hold buffers")
    rows = read_rows(arguments.csv)
    strays = sorted(set(rows) - set(holds))
    if strays:
        fail(f"{arguments.csv} names {strays[0]}, which is no hold buffer of {arguments.netlist}")

    # one cause a chain
    buffers = collections.Counter()
    counts = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    pairs = collections.defaultdict(collections.Counter)
    details = collections.Counter()
    shared = 0
    skews = collections.defaultdict(list)
    slacks = collections.defaultdict(list)
    pair_chains = collections.Counter()
    for head, driver, members, leaving in chains:
        missing = [buffer for buffer in members if buffer not in rows]
        if missing:
            fail(f"hold buffer {missing[0]} has no row in {arguments.csv}")
        row = rows[head]
        if sorted(row["buffers"]) != sorted(members):
            fail(f"the chain from {head} differs between the netlist and {arguments.csv}")
        cause, detail = classify(design, row, driver)
        if not row["end"].endswith("/SI") and any(pin == "SI" for _, pin in leaving):
            shared += 1
        if row["launch"] is not None and row["capture"] is not None:
            skews[cause].append(row["capture"] - row["launch"])
        slacks[cause].append(row["slack"])
        buffers[cause] += len(members)
        counts[cause] += 1
        for buffer in members:
            kinds[cause][cell_kind(design.master(buffer))] += 1
        if cause.startswith("scan stitch"):
            pairs[cause][detail] += len(members)
            pair_chains[cause, detail] += 1
        elif detail:
            details[f"{cause}: {detail}"] += len(members)

    # table
    columns = sorted({kind for counter in kinds.values() for kind in counter}, key=lambda kind: (kind == "LVT", kind))
    print(NOTES)
    print(f"{'cause':30s} {'buffers':>8s} {'chains':>7s}" + "".join(f" {kind:>6s}" for kind in columns) +
          "  mean skew ps  hold kept ps: least, median")
    for cause in CAUSES:
        skew = f"{sum(skews[cause]) / len(skews[cause]):13.1f}" if skews[cause] else f"{'-':>13s}"
        kept = sorted(slacks[cause])
        hold = f"{kept[0]:16.1f} {kept[len(kept) // 2]:7.1f}" if kept else f"{'-':>16s} {'-':>7s}"
        print(f"{cause:30s} {buffers[cause]:8d} {counts[cause]:7d}" +
              "".join(f" {kinds[cause][kind]:6d}" for kind in columns) + skew + hold)
    total = sum(buffers.values())
    print(f"{'total':30s} {total:8d} {len(chains):7d}" +
          "".join(f" {sum(kinds[cause][kind] for cause in CAUSES):6d}" for kind in columns))
    for cause in CAUSES[:2]:
        print(f"\n{cause}, top unit pairs (launch -> capture): buffers, chains")
        for pair, count in pairs[cause].most_common(10):
            print(f"  {pair:40s} {count:6d} {pair_chains[cause, pair]:6d}")
    print(f"\n{shared} chains also feed a scan input, but their worst path ends at another pin.")
    print("\nsub-causes, buffers")
    for detail, count in details.most_common(15):
        print(f"  {detail:60s} {count:6d}")
    if total != len(holds):
        fail(f"{total} hold buffers sorted, but the netlist has {len(holds)}")
    print(f"\nhold_causes: {total} hold buffers in {len(chains)} chains, every one sorted")
    if arguments.limit is not None and total > arguments.limit:
        fail(f"{total} hold buffers, over the limit of {arguments.limit}")


if __name__ == "__main__":
    main()
