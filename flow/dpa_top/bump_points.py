#!/usr/bin/env python3
# Bump points for the IR-drop analysis
#
# Usage: bump_points.py DEF PITCH_UM
#
# Prints the [power] sources of the sign-off configuration. The core's bumps are
# modelled as a grid of VDD points from (pitch/2, pitch/2) and one of VSS
# points offset by half a pitch in both directions. Each point is moved to the
# middle of the nearest M9 strap of its own net, where the analysis feeds it.

import re
import sys


def m9_straps(def_text):
    """Centre lines of the vertical M9 straps of each supply net, in um."""
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not found or "\nSPECIALNETS" not in def_text:
        sys.exit("bump_points: the DEF has no units or no special nets")
    units = int(found.group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        xs = {int(x) / units for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \1 \d+ \)", block)}
        if xs:
            straps[net] = sorted(xs)
    return straps, units


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_points.py DEF PITCH_UM")
    text = open(sys.argv[1]).read()
    pitch = float(sys.argv[2])
    straps, units = m9_straps(text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    for net, start in (("VDD", pitch / 2), ("VSS", pitch)):
        if net not in straps:
            sys.exit(f"bump_points: {net} has no M9 straps in {sys.argv[1]}")
        points = []
        y = start
        while y < height:
            x = start
            while x < width:
                nearest = min(straps[net], key=lambda strap: abs(strap - x))
                points.append(f'["M9", {nearest:.1f}, {y:.1f}]')
                x += pitch
            y += pitch
        print(f"sources.{net} = [")
        for index in range(0, len(points), 5):
            print("  " + ", ".join(points[index:index + 5]) + ",")
        print("]")
        print(f"bump_points: {net} has {len(points)} points", file=sys.stderr)


main()
