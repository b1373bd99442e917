#!/usr/bin/env python3
"""Writes the worst setup and hold path of each mode and corner from a sign-off run's timing reports.

Usage: worst_paths_excerpt.py SIGNOFF_OUT RUN_NAME > runs/FILE.txt

SIGNOFF_OUT is the --out folder of a `signoff run` (its timing/MODE/CORNER/{setup,hold}.rpt). A
report that is missing or holds no path with a slack stops the script.
"""
import os
import re
import sys


def paths(report):
    with open(report) as handle:
        text = handle.read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    found = []
    for block in blocks:
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack:
            found.append((float(slack.group(1)), block.rstrip()))
    if not found:
        sys.exit("worst_paths_excerpt.py: no path with a slack in " + report)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths_excerpt.py SIGNOFF_OUT RUN_NAME")
    out, run = sys.argv[1], sys.argv[2]
    timing = os.path.join(out, "timing")
    if not os.path.isdir(timing):
        sys.exit("worst_paths_excerpt.py: no timing folder in " + out)
    print("Worst setup and hold path of each mode and corner, sign-off run of %s" % run)
    print("Written by scripts/worst_paths_excerpt.py from the sign-off command's timing reports (times in ns).")
    for mode in sorted(os.listdir(timing)):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                report = os.path.join(timing, mode, corner, check + ".rpt")
                if not os.path.isfile(report):
                    sys.exit("worst_paths_excerpt.py: missing " + report)
                slack, block = min(paths(report), key=lambda item: item[0])
                print()
                print("=" * 100)
                print("%s, mode %s, corner %s: worst slack %.4f ns" % (check, mode, corner, slack))
                print("=" * 100)
                print(block)


if __name__ == "__main__":
    main()
