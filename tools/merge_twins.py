#!/usr/bin/env python3
"""Folds each twin clock gate of a netlist back into its gate, for the equivalence check.

The tree stage splits the load of a clock gate that misses its slew aim
between the gate and a twin named <gate>_twin, of the same cell on the same
clock, enable and test enable nets. The twin's gated clock is then the gate's,
and the equivalence checker, which pairs registers by their clocks, finds no
relation for the registers behind the twin. The twin's sinks are put back on
the gate's output and the twin is dropped. The script fails if a twin's
inputs come from other sources than its gate's, traced back through
buffers and inverters, or if its gate is missing.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
BUFFER = re.compile(r"^\s*((?:BUF|INV)\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def fail(message):
    print(f"merge_twins: FAIL: {message}")
    sys.exit(1)


def name_of(text):
    return text.strip().lstrip("\\")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    gates = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        gates[name_of(name)] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)}, match.span())
    # a net's source through buffers and inverters, since repair may buffer the enables
    source_of = {}
    for match in BUFFER.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if "A" in pins and "Y" in pins:
            source_of[pins["Y"]] = (pins["A"], match.group(1).startswith("INV"))

    def root(net):
        """The net's source through buffers and inverters, and whether it comes inverted."""
        seen = set()
        inverted = False
        while net in source_of and net not in seen:
            seen.add(net)
            net, flip = source_of[net]
            inverted ^= flip
        return net, inverted

    twins = sorted(name for name in gates if name.endswith("_twin"))
    spans = []
    for twin in twins:
        gate = twin[:-len("_twin")]
        if gate not in gates:
            fail(f"{twin} has no gate {gate}")
        master, pins, span = gates[twin]
        gate_master, gate_pins, _ = gates[gate]
        for pin in ("CLK", "ENA", "SE"):
            if pins.get(pin) is None or root(pins[pin]) != root(gate_pins.get(pin)):
                fail(f"{twin} has {pin} from {root(pins.get(pin))}, its gate from {root(gate_pins.get(pin))}")
        if "GCLK" not in pins or "GCLK" not in gate_pins:
            fail(f"{twin} or its gate has no GCLK net")
        spans.append((span, pins["GCLK"], gate_pins["GCLK"], twin))
    # drop the twins from the end, then move their sinks
    for (start, end), _, _, _ in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    for _, twin_net, gate_net, twin in spans:
        pattern = re.compile(r"\(\s*" + re.escape(twin_net) + r"\s*\)")
        text, count = pattern.subn(f"({gate_net})", text)
        if count == 0:
            fail(f"{twin} drives no pin")
        print(f"merge_twins: {twin} folded into its gate, {count} pins moved to {gate_net}")
    open(target, "w").write(text)
    print(f"merge_twins: {len(spans)} twin clock gates folded")


if __name__ == "__main__":
    main()
