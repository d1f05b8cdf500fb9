#!/usr/bin/env python3
"""Scan chains of the stitched netlist or DEF: order, length and parity of each, checked."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x")
LATCH = re.compile(r"D[HL]Lx")
BUFFER = re.compile(r"(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"(INVx|CKINV)")
CLOCK_GATE = re.compile(r"ICGx")
SPARE = "spare_"


class Design:
    """Cells, nets and ports of one flat block."""

    def __init__(self):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = {}
        self.drivers = {}

    def add_pin(self, cell, pin, net):
        """Records one pin connection of a cell."""
        self.cells[cell][1][pin] = net

    def connect(self):
        """Indexes every net's driver."""
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)

    def master(self, cell):
        """Library cell of an instance."""
        return self.cells[cell][0]

    def net(self, cell, pin):
        """Net on one pin, None when open."""
        return self.cells[cell][1].get(pin)


def plain(name):
    """Name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def read_lef(design, files):
    """Pin directions of every cell in the LEF files."""
    for path in files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                design.directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                design.directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


def read_verilog(design, path):
    """Cells, ports and connections of a flat Verilog netlist."""
    text = open(path).read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            ports = design.inputs if keyword == "input" else design.outputs
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            name = plain(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            sys.exit(f"scan: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"scan: cannot read statement: {statement[:80]}")
        master, name = match.group(1), plain(match.group(2))
        design.cells[name] = (master, {})
        for pin_match in pin.finditer(match.group(3)):
            value = pin_match.group(2)
            if value.startswith("{") or not value:
                design.add_pin(name, pin_match.group(1), None)
            else:
                design.add_pin(name, pin_match.group(1), plain(value))


def read_def(design, path):
    """Cells, ports and connections of a DEF."""
    section = None
    record = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and not section:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section not in ("COMPONENTS", "PINS", "NETS"):
            continue
        record += words
        if record[-1] != ";":
            continue
        if section == "COMPONENTS":
            design.cells[plain(record[1])] = (record[2], {})
        elif section == "PINS":
            name = plain(record[1])
            direction = record[record.index("+DIRECTION") + 1] if "+DIRECTION" in record else \
                record[record.index("DIRECTION") + 1]
            (design.inputs if direction == "INPUT" else design.outputs).add(name)
        else:
            net = plain(record[1])
            for index, word in enumerate(record):
                if word == "(" and record[index + 1] != "PIN":
                    cell = plain(record[index + 1])
                    if cell in design.cells:
                        design.add_pin(cell, record[index + 2], net)
        record = []


def source(design, net):
    """Driver of a net through buffers and inverters, with the inversions passed."""
    inversions = 0
    for _ in range(1000):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port":
            return driver, inversions
        master = design.master(driver[0])
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return driver, inversions
        inversions += 1 if INVERTER.match(master) else 0
        net = design.net(driver[0], "A")
    return None, inversions


def clock_root(design, net):
    """Clock port at the root of a clock net, through buffers and clock gates."""
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "port":
            return pin
        master = design.master(cell)
        if CLOCK_GATE.match(master):
            net = design.net(cell, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = design.net(cell, "A")
        else:
            return None
    return None


def clock_branch(design, net):
    """Clock gate or clock port that a clock net comes from, through buffers."""
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "port" or CLOCK_GATE.match(design.master(cell)):
            return pin if cell == "port" else cell
        if BUFFER.match(design.master(cell)) or INVERTER.match(design.master(cell)):
            net = design.net(cell, "A")
        else:
            return None
    return None


def clock_gates(design, net):
    """Clock gates above a clock net, the port's side first, through buffers."""
    gates = []
    for _ in range(64):
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        cell = driver[0]
        master = design.master(cell)
        if CLOCK_GATE.match(master):
            gates.insert(0, cell)
            net = design.net(cell, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = design.net(cell, "A")
        else:
            break
    return gates


def check_entries(design, found):
    """Faults where a chain enters a clock gate's subtree, or a tree's ungated flops, more than once."""
    faults = []
    for chain, order, _, _ in found:
        places = {}
        for index, flop in enumerate(order):
            net = design.net(flop, "CLK")
            gates = clock_gates(design, net)
            for key in gates or [f"{clock_root(design, net)} (no gate)"]:
                places.setdefault(key, []).append(index)
        for key, indices in sorted(places.items()):
            runs = 1 + sum(1 for before, after in zip(indices, indices[1:]) if after != before + 1)
            if runs > 1:
                faults.append(f"chain {chain}: enters the branch of {key} {runs} times")
    return faults


def trace(design, chains):
    """Chains from the scan inputs to the scan outputs, and the faults found."""
    faults = []
    flops = sorted(cell for cell, (master, _) in design.cells.items() if SCAN_FLOP.match(master))
    predecessor = {}
    successors = {}

    for flop in flops:
        # Spare flops stand outside the chains until an ECO uses one, and that
        # ECO wires their clock and scan input and flushes the chains again. A
        # spare is traced once its scan input comes from a chain.
        noted = [] if flop.startswith(SPARE) else faults
        net = design.net(flop, "SI")
        if net is None:
            noted.append(f"{flop}: scan input not connected")
            continue
        driver, inversions = source(design, net)
        lockup = None
        if driver and driver[0] != "port" and LATCH.match(design.master(driver[0])):
            lockup = driver[0]
            driver, more = source(design, design.net(lockup, "D"))
            inversions += more
        if driver is None:
            noted.append(f"{flop}: scan input not driven")
            continue
        cell, pin = driver
        if cell == "port":
            if not re.fullmatch(r"scan_in\[\d+\]", pin):
                noted.append(f"{flop}: scan input driven by port {pin}")
                continue
        elif not SCAN_FLOP.match(design.master(cell)):
            noted.append(f"{flop}: scan input driven by {design.master(cell)} {cell} (pin {pin}), "
                         "not by a scan flop or lockup latch")
            continue
        if pin == "QN":
            inversions += 1
        key = pin if cell == "port" else cell
        predecessor[flop] = (key, inversions, lockup)
        successors.setdefault(key, []).append(flop)

    for key, loads in sorted(successors.items()):
        if len(loads) > 1:
            faults.append(f"{key} feeds {len(loads)} scan inputs: {', '.join(loads[:3])}")

    found = []
    member = set()
    for chain in range(chains):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        driver, inversions = source(design, port_out) if port_out in design.outputs else (None, 0)
        if driver is None or driver[0] == "port" or not SCAN_FLOP.match(design.master(driver[0])):
            what = "nothing" if driver is None else (driver[1] if driver[0] == "port" else design.master(driver[0]))
            faults.append(f"chain {chain}: {port_out} is driven by {what}, not by a scan flop")
            last = None
        else:
            last = driver[0]
            inversions += 1 if driver[1] == "QN" else 0
        heads = successors.get(port_in, [])
        if len(heads) != 1:
            faults.append(f"chain {chain}: {port_in} feeds {len(heads)} scan flops")
            continue

        order = [heads[0]]
        seen = {heads[0]}
        parity = predecessor[heads[0]][1]
        lockups = []
        while order[-1] != last:
            loads = successors.get(order[-1], [])
            if len(loads) != 1:
                faults.append(f"chain {chain}: broken after {order[-1]}, flop {len(order)}, "
                              f"which does not reach {port_out}")
                break
            if loads[0] in member or loads[0] in seen:
                faults.append(f"chain {chain}: loops back at {loads[0]}")
                break
            _, step, lockup = predecessor[loads[0]]
            parity += step
            if lockup:
                lockups.append((len(order), lockup))
            order.append(loads[0])
            seen.add(loads[0])
        else:
            parity += inversions
            member.update(order)
            found.append((chain, order, parity % 2, lockups))
            continue
        member.update(order)

    strays = [flop for flop in flops if flop not in member and not flop.startswith(SPARE)]
    if strays:
        faults.append(f"{len(strays)} scan flops belong to no chain, for example {strays[0]}")
    return flops, found, faults


def check_clocks(design, found):
    """Faults where a chain changes clock tree or clock-gate branch without a lockup latch, or SE is not scan_en."""
    faults = []
    for chain, order, _, lockups in found:
        latched = {index for index, _ in lockups}
        roots = [clock_root(design, design.net(flop, "CLK")) for flop in order]
        branches = [clock_branch(design, design.net(flop, "CLK")) for flop in order]
        for index in range(1, len(order)):
            if (roots[index] != roots[index - 1] or branches[index] != branches[index - 1]) and index not in latched:
                faults.append(f"chain {chain}: {order[index - 1]} ({roots[index - 1]}, {branches[index - 1]}) feeds "
                              f"{order[index]} ({roots[index]}, {branches[index]}) without a lockup latch")
        for index, latch in lockups:
            if clock_branch(design, design.net(latch, "CLK")) != branches[index - 1]:
                faults.append(f"chain {chain}: lockup latch {latch} is not on the launching flop's clock")
        for flop in order:
            driver, inversions = source(design, design.net(flop, "SE") or "")
            if driver != ("port", "scan_en") or inversions % 2:
                faults.append(f"chain {chain}: scan enable of {flop} does not come from scan_en")
                break
    return faults


def bypass_lockup(design, path, output, found):
    """Copy of a Verilog netlist whose first lockup latch is bypassed, so that the chain changes branch directly."""
    for chain, order, _, lockups in found:
        if lockups:
            index, latch = lockups[0]
            break
    else:
        sys.exit("scan: no lockup latch to bypass")
    victim = order[index]
    text = open(path).read()
    at = re.search(r"^\s*\S+\s+\\?" + re.escape(latch) + r"\s*\(", text, re.M).start()
    data = re.search(r"\.D\(([^()]*?)\)", text[at:text.index(";", at)]).group(1)
    start = re.search(r"^\s*\S+\s+\\?" + re.escape(victim) + r"\s*\(", text, re.M).start()
    end = text.index(";", start)
    statement = re.sub(r"\.SI\(([^()]*?)\)", lambda _: f".SI({data})", text[start:end])
    open(output, "w").write(text[:start] + statement + text[end:])
    print(f"scan: lockup latch {latch} bypassed in chain {chain} before flop {index + 1}, {victim}")


def break_chain(path, output, found, chain, fault):
    """Copy of a Verilog netlist with one chain cut or one inversion added halfway."""
    order = found[chain][1]
    victim = order[len(order) // 2]
    text = open(path).read()
    start = re.search(r"^\s*\S+\s+\\?" + re.escape(victim) + r"\s*\(", text, re.M).start()
    end = text.index(";", start)
    statement = text[start:end]
    match = re.search(r"\.SI\(([^()]*?)\)", statement)
    if fault == "cut":
        statement = statement[:match.start()] + ".SI()" + statement[match.end():]
        extra = ""
    else:
        statement = statement[:match.start()] + ".SI(scan_fault_net)" + statement[match.end():]
        extra = f"\n INVx1_ASAP7_75t_R scan_fault_inverter (.A({match.group(1)}),\n    .Y(scan_fault_net));"
    text = text[:start] + statement + text[end:end + 1] + extra + text[end + 1:]
    body = text.index(");") + 2
    text = text[:body] + "\n wire scan_fault_net;" + text[body:]
    open(output, "w").write(text)
    print(f"scan: {fault} in chain {chain} at flop {len(order) // 2 + 1} of {len(order)}, {victim}")


def skip_flop(design, path, output, found, chain):
    """Copy of a Verilog netlist with one flop taken off its chain and its scan input on a spare's tie net."""
    _, order, _, lockups = next(entry for entry in found if entry[0] == chain)
    latched = {index for index, _ in lockups}
    index = len(order) // 2
    while index in latched or index + 1 in latched:
        index += 1
    victim, follower = order[index], order[index + 1]
    spares = sorted(cell for cell, (master, _) in design.cells.items()
                    if cell.startswith(SPARE) and SCAN_FLOP.match(master))
    if not spares:
        sys.exit("scan: no spare flop to take a tie net from")
    text = open(path).read()

    def scan_input(cell):
        start = re.search(r"^\s*\S+\s+\\?" + re.escape(cell) + r"\s*\(", text, re.M).start()
        end = text.index(";", start)
        return start, end, re.search(r"\.SI\(([^()]*?)\)", text[start:end])

    _, _, tie = scan_input(spares[0])
    edits = []
    for cell, net in ((victim, tie.group(1)), (follower, scan_input(victim)[2].group(1))):
        start, _, match = scan_input(cell)
        edits.append((start + match.start(), start + match.end(), f".SI({net})"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    open(output, "w").write(text)
    print(f"scan: flop {index + 1} of {len(order)} in chain {chain}, {victim}, skipped, "
          f"its scan input on the tie net of {spares[0]}")


def main():
    """Reads the layout, writes the chain files and fails on a broken or unbalanced chain."""
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="stitched netlist (.v) or DEF (.def)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=int, default=1, help="flops")
    parser.add_argument("--out", help="folder for the chain files")
    parser.add_argument("--fault", choices=["cut", "invert", "unlatch", "skip"])
    parser.add_argument("--fault-chain", type=int, default=3)
    parser.add_argument("--fault-out")
    arguments = parser.parse_args()

    design = Design()
    read_lef(design, arguments.lef)
    if arguments.layout.endswith(".def"):
        read_def(design, arguments.layout)
    else:
        read_verilog(design, arguments.layout)
    design.connect()

    flops, found, faults = trace(design, arguments.chains)
    faults += check_clocks(design, found)
    faults += check_entries(design, found)
    lengths = [len(order) for _, order, _, _ in found]
    if len(found) == arguments.chains:
        if max(lengths) - min(lengths) > arguments.balance:
            faults.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")

    if arguments.fault:
        if not arguments.layout.endswith(".v"):
            sys.exit("scan: faults are written into a Verilog netlist only")
        if arguments.fault == "unlatch":
            bypass_lockup(design, arguments.layout, arguments.fault_out, found)
            return
        if len(found) <= arguments.fault_chain:
            sys.exit("scan: no chain to break")
        if arguments.fault == "skip":
            skip_flop(design, arguments.layout, arguments.fault_out, found, arguments.fault_chain)
            return
        break_chain(arguments.layout, arguments.fault_out, found, arguments.fault_chain, arguments.fault)
        return

    for chain, order, parity, lockups in found:
        latches = ", ".join(f"{latch} before flop {index + 1}" for index, latch in lockups) or "no lockup latch"
        print(f"scan: chain {chain}: {len(order)} flops, {'inverted' if parity else 'not inverted'}, {latches}")
    chained = {flop for _, order, _, _ in found for flop in order}
    spares = [flop for flop in flops if flop.startswith(SPARE)]
    outside = sum(1 for flop in spares if flop not in chained)
    print(f"scan: {len(flops) - len(spares)} scan flops, {outside} spares outside the chains, "
          f"{sum(lengths)} flops in {len(found)} chains")

    if arguments.out:
        with open(f"{arguments.out}/scan_chains.txt", "w") as table:
            for chain, order, parity, _ in found:
                table.write(f"{chain} {len(order)} {parity}\n")
        for chain, order, parity, lockups in found:
            latched = dict(lockups)
            with open(f"{arguments.out}/chain_{chain}.txt", "w") as listing:
                for index, flop in enumerate(order):
                    if index in latched:
                        listing.write(f"lockup {latched[index]}\n")
                    listing.write(f"{flop}\n")

    for fault in faults[:20]:
        print(f"scan: FAULT {fault}")
    if len(faults) > 20:
        print(f"scan: {len(faults) - 20} more faults")
    if faults:
        sys.exit(1)
    print("scan: every chain runs from scan_in to scan_out")


if __name__ == "__main__":
    main()
