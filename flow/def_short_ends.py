#!/usr/bin/env python3
"""Writes a copy of a routed DEF without the redundant short end points that KLayout's reader drops.

The detailed router ends some wires with a segment a few nanometres long whose end point carries an
extension of 0, for example '( 218310 * ) ( 218313 * 0 )' on M2. That segment lies wholly inside the
half-width extension of the segment before it, so it adds no metal. KLayout's DEF reader joins such a
short end segment into the path before it ("Joining path ... short-edged begin or end segments") and
gives the joined path the end extension of 0, so the metal beyond the last full point is lost.

This copy drops each such last point, so that the path ends on the point before it with the default
extension, which is the same metal as the two segments together. A point is dropped only where it
is the last of its wire, the two points lie on one axis, both coordinates that differ are written
out, the point before it is not the wire's first (a wire of one short segment stays whole), and the
distance is at most half the narrowest routing width (9 nm). Every other short end is left as it is,
and the stream stage then stops on KLayout's warning.

Usage: def_short_ends.py IN.def OUT.def   (prints the number of points dropped)
"""
import re
import sys

# Half the narrowest routing width (M2 and M3, 18 nm), in microns
HALF_WIDTH_UM = 0.009

POINT_PAIR = re.compile(
    r"(\S+)(\s+)\(\s*(\S+)\s+(\S+)\s*\)(\s*)\(\s*(\S+)\s+(\S+)\s+0\s*\)(?=\s*(?:;|NEW\b|\+))")
# What may stand before the point ahead of the dropped one: the end of an earlier point, or a via.
# After a layer name that point begins the wire, the short segment is the whole wire, and it stays.
BEFORE = re.compile(r"^(\)|VIA\w*)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_short_ends.py IN.def OUT.def")
    with open(sys.argv[1]) as f:
        text = f.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        sys.exit("def_short_ends.py: no UNITS DISTANCE MICRONS line in " + sys.argv[1])
    limit = HALF_WIDTH_UM * int(units.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("def_short_ends.py: no NETS section in " + sys.argv[1])

    dropped = 0

    def shorten(match):
        nonlocal dropped
        before, space, x0, y0, _, x1, y1 = match.groups()
        if not BEFORE.match(before):
            return match.group(0)
        if y1 == "*" and x0 != "*" and x1 != "*":
            distance = abs(int(x1) - int(x0))
        elif x1 == "*" and y0 != "*" and y1 != "*":
            distance = abs(int(y1) - int(y0))
        else:
            return match.group(0)
        if distance > limit:
            return match.group(0)
        dropped += 1
        return "%s%s( %s %s )" % (before, space, x0, y0)

    nets = POINT_PAIR.sub(shorten, text[start:end])
    with open(sys.argv[2], "w") as f:
        f.write(text[:start])
        f.write(nets)
        f.write(text[end:])
    print("def_short_ends.py: %d short end points dropped" % dropped)


if __name__ == "__main__":
    main()
