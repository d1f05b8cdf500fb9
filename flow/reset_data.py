#!/usr/bin/env python3
"""Storage that a reset net reaches other than through its reset inputs, from Yosys's JSON netlist."""

import argparse
import copy
import json
import re
import sys

STORAGE = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2",
}
# cells that neither store nor drive the design
IGNORED = {"$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$scopeinfo"}
RESET_PORTS = {"SRST", "ARST", "SET", "CLR", "AD"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"reset data: cannot check, {message}")
    print("reset data: FAIL")
    sys.exit(1)


# three-valued logic, with None for unknown
def t_not(a):
    return None if a is None else 1 - a


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return None


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return None


def t_xor(a, b):
    if a is None or b is None:
        return None
    return a ^ b


def t_mux(select, a, b):
    if select == 0:
        return a
    if select == 1:
        return b
    return a if a is not None and a == b else None


def to_int(bits, signed=False):
    if any(b is None for b in bits):
        return None
    value = sum(b << i for i, b in enumerate(bits))
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    if value is None:
        return [None] * width
    return [(value >> i) & 1 for i in range(width)]


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else 0
    return bits + [fill] * (width - len(bits))


class Netlist:
    def __init__(self, design, top, forced):
        modules = design.get("modules")
        if not isinstance(modules, dict) or top not in modules:
            raise CheckError(f"module {top} is not in the netlist")
        self.modules = modules
        self.module = modules[top]
        self.cells = self.module.get("cells", {})
        self.cell_names = {id(cell): name for name, cell in self.cells.items()}
        self.forced = forced
        self.driver = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            directions = self.directions(name, cell)
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port, index))
        self.inputs = set()
        self.outputs = {}
        for name, port in self.module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.inputs.add(bit)
                else:
                    self.outputs.setdefault(bit, []).append((name, index))
        self.values = {}

    def forcing(self, extra):
        """The same netlist evaluated with further nets forced."""
        other = copy.copy(self)
        other.forced = {**self.forced, **extra}
        other.values = {}
        return other

    def directions(self, name, cell):
        directions = cell.get("port_directions")
        if directions:
            return directions
        model = self.modules.get(cell["type"])
        if model is not None:
            return {port: info["direction"] for port, info in model.get("ports", {}).items()}
        raise CheckError(f"cell {name} of type {cell['type']} has no port directions")

    def net_bits(self, name):
        net = self.module.get("netnames", {}).get(name)
        if net is None:
            raise CheckError(f"net {name} is not in the netlist")
        if any(isinstance(bit, str) for bit in net["bits"]):
            raise CheckError(f"net {name} is a constant")
        return net["bits"]

    # value of a bit with the forced nets applied and everything else unknown
    def value(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.forced:
                self.values[current] = self.forced[current]
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or self.cells[source[0]]["type"] not in EVALUATORS:
                self.values[current] = None
                stack.pop()
                continue
            cell = self.cells[source[0]]
            pending = [b for port, bits in cell["connections"].items() if port != "Y"
                       for b in bits if not isinstance(b, str) and b not in self.values]
            if pending:
                # a combinational loop reads as unknown
                if any(b in stack for b in pending):
                    for b in pending:
                        if b in stack:
                            self.values[b] = None
                stack.extend(b for b in pending if b not in self.values)
                continue
            outputs = EVALUATORS[cell["type"]](self, cell)
            for out_bit, out_value in zip(cell["connections"]["Y"], outputs):
                if not isinstance(out_bit, str):
                    self.values[out_bit] = out_value
            if current not in self.values:
                self.values[current] = None
            stack.pop()
        return self.values[bit]

    def port(self, cell, name):
        return [self.value(b) for b in cell["connections"][name]]


def param(cell, name, default=0):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str):
        value = value.strip()
        if value and set(value) <= {"0", "1", "x", "z"}:
            return int(value.replace("x", "0").replace("z", "0"), 2)
        return int(value)
    return value


def operands(net, cell, width):
    a = extend(net.port(cell, "A"), width, param(cell, "A_SIGNED"))
    b = extend(net.port(cell, "B"), width, param(cell, "B_SIGNED"))
    return a, b


def bitwise(function):
    def evaluate(net, cell):
        width = param(cell, "Y_WIDTH")
        a, b = operands(net, cell, width)
        return [function(x, y) for x, y in zip(a, b)]
    return evaluate


def unary(function):
    def evaluate(net, cell):
        width = param(cell, "Y_WIDTH")
        a = extend(net.port(cell, "A"), width, param(cell, "A_SIGNED"))
        return [function(x) for x in a]
    return evaluate


def reduce(function, start, final=lambda v: v):
    def evaluate(net, cell):
        result = start
        for bit in net.port(cell, "A"):
            result = function(result, bit)
        return extend([final(result)], param(cell, "Y_WIDTH"), False)
    return evaluate


def truth(bits):
    if any(b == 1 for b in bits):
        return 1
    if all(b == 0 for b in bits):
        return 0
    return None


def logic(function):
    def evaluate(net, cell):
        a = truth(net.port(cell, "A"))
        b = truth(net.port(cell, "B")) if "B" in cell["connections"] else None
        return extend([function(a, b)], param(cell, "Y_WIDTH"), False)
    return evaluate


def equal(negate):
    def evaluate(net, cell):
        width = max(param(cell, "A_WIDTH"), param(cell, "B_WIDTH"))
        a, b = operands(net, cell, width)
        result = 1
        for x, y in zip(a, b):
            if x is not None and y is not None and x != y:
                result = 0
                break
            if x is None or y is None:
                result = None
        if negate:
            result = t_not(result)
        return extend([result], param(cell, "Y_WIDTH"), False)
    return evaluate


def arithmetic(function):
    def evaluate(net, cell):
        signed = param(cell, "A_SIGNED") and param(cell, "B_SIGNED")
        width = param(cell, "Y_WIDTH")
        a = to_int(net.port(cell, "A"), signed)
        b = to_int(net.port(cell, "B"), signed) if "B" in cell["connections"] else 0
        if a is None or b is None:
            return [None] * width
        try:
            return from_int(function(a, b) & ((1 << width) - 1), width)
        except (ZeroDivisionError, ValueError):
            return [None] * width
    return evaluate


def compare(function):
    def evaluate(net, cell):
        signed = param(cell, "A_SIGNED") and param(cell, "B_SIGNED")
        a = to_int(net.port(cell, "A"), signed)
        b = to_int(net.port(cell, "B"), signed)
        result = None if a is None or b is None else int(function(a, b))
        return extend([result], param(cell, "Y_WIDTH"), False)
    return evaluate


def shift(kind):
    def evaluate(net, cell):
        width = param(cell, "Y_WIDTH")
        a = net.port(cell, "A")
        amount = to_int(net.port(cell, "B"), param(cell, "B_SIGNED"))
        if amount is None:
            return [None] * width
        if kind == "shiftx":
            offset = amount
            undefined = None
        elif kind in ("shl", "sshl"):
            offset = -amount
            undefined = 0
        else:
            offset = amount
            undefined = a[-1] if kind == "sshr" and param(cell, "A_SIGNED") and a else 0
        result = []
        for i in range(width):
            source = i + offset
            result.append(a[source] if 0 <= source < len(a) else undefined)
        return result
    return evaluate


def mux(net, cell):
    return [t_mux(s, a, b) for s, a, b in
            zip(net.port(cell, "S") * param(cell, "WIDTH"), net.port(cell, "A"), net.port(cell, "B"))]


def bwmux(net, cell):
    return [t_mux(s, a, b) for s, a, b in zip(net.port(cell, "S"), net.port(cell, "A"), net.port(cell, "B"))]


def pmux(net, cell):
    width = param(cell, "WIDTH")
    select = net.port(cell, "S")
    cases = net.port(cell, "B")
    result = net.port(cell, "A")
    if all(s == 0 for s in select):
        return result
    known = [i for i, s in enumerate(select) if s == 1]
    if len(known) == 1 and all(s is not None for s in select):
        return cases[known[0] * width:(known[0] + 1) * width]
    candidates = [] if any(s == 1 for s in select) else [result]
    candidates += [cases[i * width:(i + 1) * width] for i, s in enumerate(select) if s != 0]
    return [candidates[0][i] if all(c[i] is not None and c[i] == candidates[0][i] for c in candidates) else None
            for i in range(width)]


def bmux(net, cell):
    width = param(cell, "WIDTH")
    select = to_int(net.port(cell, "S"))
    a = net.port(cell, "A")
    if select is None:
        return [None] * width
    return a[select * width:(select + 1) * width]


def demux(net, cell):
    width = param(cell, "WIDTH")
    select = to_int(net.port(cell, "S"))
    a = net.port(cell, "A")
    count = 1 << len(cell["connections"]["S"])
    if select is None:
        return [t_and(x, None) for _ in range(count) for x in a]
    return [x if i == select else 0 for i in range(count) for x in a]


EVALUATORS = {
    "$not": unary(t_not),
    "$pos": unary(lambda x: x),
    "$buf": unary(lambda x: x),
    "$and": bitwise(t_and),
    "$or": bitwise(t_or),
    "$xor": bitwise(t_xor),
    "$xnor": bitwise(lambda x, y: t_not(t_xor(x, y))),
    "$reduce_and": reduce(t_and, 1),
    "$reduce_or": reduce(t_or, 0),
    "$reduce_bool": reduce(t_or, 0),
    "$reduce_xor": reduce(t_xor, 0),
    "$reduce_xnor": reduce(t_xor, 0, t_not),
    "$logic_not": logic(lambda a, b: t_not(a)),
    "$logic_and": logic(t_and),
    "$logic_or": logic(t_or),
    "$eq": equal(False),
    "$ne": equal(True),
    "$eqx": equal(False),
    "$nex": equal(True),
    "$lt": compare(lambda a, b: a < b),
    "$le": compare(lambda a, b: a <= b),
    "$gt": compare(lambda a, b: a > b),
    "$ge": compare(lambda a, b: a >= b),
    "$add": arithmetic(lambda a, b: a + b),
    "$sub": arithmetic(lambda a, b: a - b),
    "$mul": arithmetic(lambda a, b: a * b),
    "$neg": arithmetic(lambda a, b: -a),
    "$shl": shift("shl"),
    "$sshl": shift("sshl"),
    "$shr": shift("shr"),
    "$sshr": shift("sshr"),
    "$shiftx": shift("shiftx"),
    "$mux": mux,
    "$bwmux": bwmux,
    "$pmux": pmux,
    "$bmux": bmux,
    "$demux": demux,
}

# Bitwise cells pass a cone bit to the same output bit only, so a reset on
# one bit of a word does not mark the whole word.
BIT_PARALLEL = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}


def cone(net, start, cut=()):
    """Every cell input that the start bits reach through combinational cells, not passing the cut bits."""
    reached = set(start) | set(cut)
    frontier = list(start)
    hits = {}
    while frontier:
        bit = frontier.pop()
        for cell_name, port, index in net.sinks.get(bit, []) if bit not in cut else []:
            cell = net.cells[cell_name]
            kind = cell["type"]
            if kind in STORAGE or kind not in EVALUATORS:
                hits.setdefault(cell_name, {}).setdefault(port, set()).add(index)
                continue
            outputs = cell["connections"]["Y"]
            if kind in BIT_PARALLEL or (kind in ("$mux", "$bwmux") and port in ("A", "B")):
                width = len(outputs)
                signed = param(cell, "A_SIGNED") if port == "A" else param(cell, "B_SIGNED")
                source = cell["connections"][port]
                if index == len(source) - 1 and signed:
                    targets = outputs[index:]
                else:
                    targets = [outputs[index]] if index < width else []
            else:
                targets = outputs
            for out_bit in targets:
                if not isinstance(out_bit, str) and out_bit not in reached:
                    reached.add(out_bit)
                    frontier.append(out_bit)
    return reached, hits


def polarity(cell, name):
    return param(cell, name, 1)


def active(value, level):
    return None if value is None else int(value == level)


def next_state(net, cell, index):
    """Next value of a storage bit under the forced nets, None where not constant."""
    kind = cell["type"]
    conn = cell["connections"]
    data = net.value(conn["D"][index]) if "D" in conn else None
    hold = None
    enable = 1
    if "EN" in conn:
        enable = active(net.value(conn["EN"][0]), polarity(cell, "EN_POLARITY"))
    if kind in ("$dff", "$dffe", "$dlatch"):
        return t_mux(enable, hold, data)
    if kind in ("$sdff", "$sdffe", "$sdffce"):
        reset = active(net.value(conn["SRST"][0]), polarity(cell, "SRST_POLARITY"))
        reset_value = from_int(param(cell, "SRST_VALUE"), len(conn["Q"]))[index]
        if kind == "$sdffce":
            return t_mux(enable, hold, t_mux(reset, data, reset_value))
        return t_mux(reset, t_mux(enable, hold, data), reset_value)
    if kind in ("$adff", "$adffe", "$adlatch"):
        reset = active(net.value(conn["ARST"][0]), polarity(cell, "ARST_POLARITY"))
        reset_value = from_int(param(cell, "ARST_VALUE"), len(conn["Q"]))[index]
        return t_mux(reset, t_mux(enable, hold, data), reset_value)
    return None


def wire_names(net):
    """Public name and index of every bit, and under the key None the bits of every name."""
    names = {None: {}}
    for name, info in net.module.get("netnames", {}).items():
        if info.get("hide_name"):
            continue
        width = len(info["bits"])
        offset = info.get("offset", 0)
        names[None][name] = {bit for bit in info["bits"] if not isinstance(bit, str)}
        # the variables that the processes assign, marked before their aliases merge
        if info.get("attributes", {}).get("register"):
            names.setdefault("registers", set()).add(name)
        for position, bit in enumerate(info["bits"]):
            if isinstance(bit, str):
                continue
            index = offset + (width - 1 - position if info.get("upto") else position)
            names.setdefault(bit, []).append((name, index, width))
    return names


def scope(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def bit_name(names, bit, cell_name, q_bits):
    """The register's own name for a bit: the wire of the cell's instance that best matches its output."""
    candidates = names.get(bit, [])
    if not candidates:
        return cell_name, None

    def rank(candidate):
        name, _, width = candidate
        return (scope(name) == scope(cell_name), len(q_bits & names_bits(names, name)),
                name in names_registers(names), -abs(width - len(q_bits)), name.count("."))

    name, index, width = max(candidates, key=rank)
    return name, (index if width > 1 else None)


def names_registers(names):
    return names.setdefault("registers", set())


def names_bits(names, name):
    cache = names.setdefault(None, {})
    return cache.get(name, set())


def group(entries):
    """Name and bit ranges of every register, from (name, index) pairs."""
    by_name = {}
    for name, index in entries:
        by_name.setdefault(name, set()).add(index)
    lines = []
    for name in sorted(by_name):
        indexes = sorted(i for i in by_name[name] if i is not None)
        runs = []
        for i in indexes:
            if runs and i == runs[-1][1] + 1:
                runs[-1][1] = i
            else:
                runs.append([i, i])
        text = ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))
        lines.append((name, f"{name}[{text}]" if runs else name))
    return lines


def read_exemptions(path):
    exemptions = {}
    if path is None:
        return exemptions
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2 or len(parts[1].split()) < 3:
            raise CheckError(f"{path} line {number} gives no reason: {text}")
        exemptions[parts[0]] = parts[1]
    return exemptions


RESET_POLARITY = {"SRST": "SRST_POLARITY", "ARST": "ARST_POLARITY"}


def reset_only(netlist, start, cell, index, cuts):
    """True where the start bits reach the data and enable of a register only
    through its own reset net, and the register takes a constant while that
    reset is asserted. Synthesis leaves the reset in an enable at times."""
    for port, polarity in RESET_POLARITY.items():
        if port not in cell["connections"]:
            continue
        reset = cell["connections"][port][0]
        if isinstance(reset, str):
            continue
        if reset not in cuts:
            cuts[reset] = cone(netlist, start, (reset,))[1]
        inputs = cuts[reset].get(cell_name_of(netlist, cell), {})
        if index in inputs.get("D", ()) or "EN" in inputs or "CLK" in inputs:
            continue
        asserted = netlist.forcing({reset: param(cell, polarity, 1)})
        if next_state(asserted, cell, index) is not None:
            return True
    return False


def cell_name_of(netlist, cell):
    return netlist.cell_names[id(cell)]


ASYNC_PORTS = {"ARST", "SET", "CLR", "AD"}
CLOCK_BUFFERS = {"$pos", "$buf"}


def gate_name(cell_name):
    return scope(cell_name) if cell_name.endswith(".u_icg") else cell_name


def implied(netlist, bit, value):
    """The nets that a value on bit implies, back through its gates, or None
    where they contradict the nets already forced."""
    found = {}
    stack = [(bit, value)]
    while stack:
        current, level = stack.pop()
        if isinstance(current, str):
            if {"0": 0, "1": 1}.get(current) != level:
                return None
            continue
        if current in found:
            if found[current] != level:
                return None
            continue
        if current in netlist.forced and netlist.forced[current] != level:
            return None
        found[current] = level
        source = netlist.driver.get(current)
        if source is None:
            continue
        cell = netlist.cells[source[0]]
        kind, conn, index = cell["type"], cell["connections"], source[2]
        operands = conn.get("A", []) + conn.get("B", [])
        if kind in ("$pos", "$buf"):
            stack.append((conn["A"][index], level))
        elif kind == "$not":
            stack.append((conn["A"][index], 1 - level))
        elif (kind == "$and" and level == 1) or (kind == "$or" and level == 0):
            stack.extend([(conn["A"][index], level), (conn["B"][index], level)])
        elif kind in ("$reduce_and", "$logic_and") and level == 1 and (kind == "$reduce_and" or
                                                                       all(len(conn[p]) == 1 for p in ("A", "B"))):
            stack.extend((b, 1) for b in operands)
        elif kind in ("$reduce_or", "$reduce_bool", "$logic_or") and level == 0:
            stack.extend((b, 0) for b in operands)
        elif kind == "$logic_not" and (level == 1 or len(conn["A"]) == 1):
            stack.extend((b, 1 - level) for b in conn["A"])
    return found


def shut_gates(netlist, cell, clock_gates, gate_enable):
    """The clock gates on a register's clock path that are not open while its
    reset is asserted under the forced nets: the register would miss a reset
    that lasts one edge."""
    shut = []
    for port, polarity in RESET_POLARITY.items():
        reset = cell["connections"].get(port, [None])[0]
        if reset is not None and netlist.value(reset) is None:
            extra = implied(netlist, reset, param(cell, polarity, 1))
            if extra is None:
                return shut
            netlist = netlist.forcing(extra)
    bit = cell["connections"]["CLK"][0]
    seen = set()
    while not isinstance(bit, str) and bit not in netlist.inputs:
        if bit in seen:
            raise CheckError(f"the clock of {cell_name_of(netlist, cell)} runs in a loop")
        seen.add(bit)
        source = netlist.driver.get(bit)
        if source is None:
            raise CheckError(f"the clock of {cell_name_of(netlist, cell)} has no driver")
        name, _, index = source
        driver = netlist.cells[name]
        if driver["type"] in clock_gates:
            if netlist.value(driver["connections"][gate_enable][0]) != 1:
                shut.append(gate_name(name))
            bit = driver["connections"]["CLK"][0]
        elif driver["type"] in CLOCK_BUFFERS:
            bit = driver["connections"]["A"][index]
        else:
            raise CheckError(f"the clock of {cell_name_of(netlist, cell)} comes from {driver['type']} {name}")
    return shut


def classify(netlist, names, hits, clock_gates, gate_enable, start):
    """Every element that the cone reaches: (name, index, problem), problem None where it is allowed."""
    cuts = {}
    elements = []
    counts = {"reset": 0, "gate": 0}
    for cell_name in sorted(hits):
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        ports = hits[cell_name]
        q_bits = set(cell["connections"].get("Q", []))

        # clock gates
        if kind in clock_gates:
            others = set(ports) - {gate_enable}
            enable = netlist.value(cell["connections"][gate_enable][0])
            name = gate_name(cell_name)
            if others:
                problem = "clock gate on " + ", ".join(sorted(others))
            elif enable != 1:
                problem = "clock gate whose enable is not 1 in reset"
            else:
                problem = None
                counts["gate"] += 1
            elements.append((name, None, problem))
            continue

        # macros and cells that no rule covers
        if kind not in STORAGE or not q_bits:
            name = cell.get("parameters", {}).get("MEMID", cell_name)
            elements.append((name, None, f"{kind} on " + ", ".join(sorted(ports))))
            continue

        # A register that the reset sets must see a clock edge while the
        # reset is high, so every gate on its clock path must be open then.
        shut = [] if set(ports) <= ASYNC_PORTS else shut_gates(netlist, cell, clock_gates, gate_enable)
        shut_problem = ", ".join(f"clock gate {g} not open in reset" for g in shut) or None

        # registers reached through their reset alone
        if set(ports) <= RESET_PORTS:
            if shut_problem is None:
                counts["reset"] += 1
            for bit in cell["connections"]["Q"]:
                elements.append(bit_name(names, bit, cell_name, q_bits) + (shut_problem,))
            continue

        # An enable or clock reaches every bit of the cell, a data input its own bit.
        wide = set(ports) - {"D"} - RESET_PORTS
        plain = kind in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dlatch", "$adlatch")
        allowed = True
        for index, bit in enumerate(cell["connections"]["Q"]):
            reached = sorted(wide | ({"D"} if index in ports.get("D", ()) else set()))
            name, bit_index = bit_name(names, bit, cell_name, q_bits)
            if not reached:
                continue
            if "CLK" in reached or not plain:
                problem = f"{kind} on " + ", ".join(reached)
            elif next_state(netlist, cell, index) is None and not reset_only(netlist, start, cell, index, cuts):
                problem = ", ".join({"D": "data", "EN": "enable"}.get(p, p) for p in reached)
            else:
                problem = shut_problem
            allowed = allowed and problem is None
            elements.append((name, bit_index, problem))
        if allowed:
            counts["reset"] += 1
    return elements, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="Yosys JSON of the flattened design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--net", required=True, help="the reset net whose cone is checked")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE held during the check")
    parser.add_argument("--clock-gate", action="append", default=[], help="cell type of a clock gate")
    parser.add_argument("--gate-enable", default="ENA")
    parser.add_argument("--exempt", help="file of exempt names, each with its reason")
    args = parser.parse_args()

    try:
        exemptions = read_exemptions(args.exempt)
        try:
            with open(args.design) as file:
                design = json.load(file)
        except OSError as error:
            raise CheckError(f"cannot read {args.design}: {error.strerror}")
        except json.JSONDecodeError as error:
            raise CheckError(f"{args.design} is not understood: {error}")

        forced = {}
        netlist = Netlist(design, args.top, forced)
        start = netlist.net_bits(args.net)
        for tie in args.tie:
            match = re.fullmatch(r"([\w.\[\]]+)=([01])", tie)
            if not match:
                raise CheckError(f"tie {tie} is not understood")
            port = netlist.module.get("ports", {}).get(match.group(1))
            if port is None or port["direction"] != "input":
                raise CheckError(f"{match.group(1)} is no input of {args.top}")
            for bit in port["bits"]:
                forced[bit] = int(match.group(2))
        for bit in start:
            forced[bit] = 1
        # the reset's own sources, where its gates tell them
        for bit in start:
            forced.update(implied(netlist, bit, 1) or {})

        reached, hits = cone(netlist, start)
        elements, counts = classify(netlist, wire_names(netlist), hits, set(args.clock_gate), args.gate_enable, start)
        for bit in sorted(reached):
            for name, index in netlist.outputs.get(bit, []):
                width = len(netlist.module["ports"][name]["bits"])
                elements.append((name, index if width > 1 else None, "output port"))
        if not elements:
            raise CheckError(f"the cone of {args.net} holds no storage and no output")
    except (CheckError, KeyError, TypeError, ValueError) as error:
        fail(f"{error}" if isinstance(error, CheckError) else f"netlist not understood ({type(error).__name__}: {error})")

    # exemptions name a register, one bit of it, a clock gate or a port
    used = set()
    findings = []
    for name, index, problem in elements:
        keys = {name} | ({f"{name}[{index}]"} if index is not None else set())
        hit = keys & set(exemptions)
        used |= hit
        if problem is not None and not hit:
            findings.append((name, index, problem))

    print(f"reset data: the cone of {args.net} holds {len(reached)} bits, "
          f"{counts['reset']} registers that it resets, {counts['gate']} clock gates that it opens, "
          f"{len(used)} exempt")
    stale = sorted(set(exemptions) - used)
    for name in stale:
        print(f"reset data: exemption {name} is not in the cone")
    problems = {}
    for name, _, problem in findings:
        problems.setdefault(name, set()).update(problem.split(", "))
    lines = group((name, index) for name, index, _ in findings)
    for name, text in lines:
        print(f"  {text}  ({', '.join(sorted(problems[name]))})")
    if findings or stale:
        print(f"reset data: {len(lines)} elements take {args.net} as data")
        print("reset data: FAIL")
        sys.exit(1)
    print("reset data: PASS")


if __name__ == "__main__":
    main()
