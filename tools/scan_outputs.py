#!/usr/bin/env python3
"""Turns the scan outputs of a netlist into inner wires, as the equivalence reference has none."""

import re
import sys

text = open(sys.argv[1]).read()
end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:end])
body = re.sub(r"output\s*(\[\d+:\d+\])?\s*scan_out;", r"wire \1 scan_out;", text[end:])
open(sys.argv[2], "w").write(header + body)
