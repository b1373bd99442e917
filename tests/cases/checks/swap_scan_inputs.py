#!/usr/bin/env python3
"""Copy of an lce netlist with the chain inputs scan_in[3] and scan_in[4] swapped at their first registers."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: swap_scan_inputs.py NETLIST OUTPUT")
text = open(sys.argv[1]).read()

first, second = "scan_in[3]", "scan_in[4]"
for name in (first, second):
    count = len(re.findall(r"\.SI\(" + re.escape(name) + r"\)", text))
    if count != 1:
        sys.exit(f"{name} drives {count} scan inputs, expected 1")

swapped = {first: second, second: first}
text = re.sub(r"\.SI\((scan_in\[[34]\])\)", lambda match: f".SI({swapped[match.group(1)]})", text)
open(sys.argv[2], "w").write(text)
