#!/usr/bin/env python3
"""Supply feed points at the ends of the met5 straps"""

import argparse
import re
import sys

NETS = ("VPWR", "VGND")
LAYER = "met5"

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SHAPE = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)((?:\s*\+\s*\w+\s+\w+)*)\s*((?:\(\s*[^)]*\)\s*)+)")


class DefError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    nets = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not nets:
        raise DefError("%s: no units, die area or special nets" % path)
    return int(units.group(1)), [int(value) for value in die.groups()], nets.group(1)


def strap_ends(units, die, special_nets, net):
    """Both ends of each horizontal strap of a net that runs from the die's west edge to its east edge"""
    body = re.search(r"^\s*-\s+%s\b(.*?);\s*$" % re.escape(net), special_nets, re.S | re.M)
    if not body:
        raise DefError("no special net %s" % net)
    west, _, east, _ = die
    points = []
    for layer, width, _, coordinates in SHAPE.findall(body.group(1)):
        if layer != LAYER:
            continue
        path = POINT.findall(coordinates)
        if len(path) != 2:
            continue
        (x1, y1), (x2, y2) = path
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        if y1 != y2 or min(x1, x2) != west or max(x1, x2) != east:
            continue
        half = int(width) / 2
        for x in (west + half, east - half):
            points.append((x / units, y1 / units))
    if not points:
        raise DefError("net %s has no %s strap across the die" % (net, LAYER))
    return sorted(points, key=lambda point: (point[1], point[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        units, die, special_nets = read_def(args.def_file)
        sources = {net: strap_ends(units, die, special_nets, net) for net in NETS}
    except (OSError, DefError) as error:
        print("power_sources: %s" % error, file=sys.stderr)
        return 2

    # Print the table for the sign-off configuration
    for net in NETS:
        print("power_sources: %s, %d feed points on %d straps" % (net, len(sources[net]), len(sources[net]) // 2),
              file=sys.stderr)
    for net in NETS:
        print("sources.%s = [" % net)
        points = ['["%s", %.2f, %.2f]' % (LAYER, x, y) for x, y in sources[net]]
        for index in range(0, len(points), 2):
            print("  %s," % ", ".join(points[index:index + 2]))
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
