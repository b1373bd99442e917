#!/usr/bin/env python3
"""Copy of an lce netlist with every third LVT cell turned into its SLVT twin, for scripts/slvt_share.tcl."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: slvt_heavy.py NETLIST OUTPUT")

cell = re.compile(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_)L(\s)")
count = 0
swapped = 0
lines = []
for line in open(sys.argv[1]):
    match = cell.match(line)
    if match and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
        if count % 3 == 0:
            line = cell.sub(r"\1\2SL\3", line, count=1)
            swapped += 1
        count += 1
    lines.append(line)
if swapped == 0:
    sys.exit("no LVT cells found")
open(sys.argv[2], "w").writelines(lines)
print(f"{swapped} of {count} LVT cells swapped to SLVT")
