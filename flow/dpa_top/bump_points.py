#!/usr/bin/env python3
# Bump points for the IR-drop analysis
#
# Usage: bump_points.py DEF PITCH_UM PAD_UM [--offset DX DY]
#                       [--vdd-offset DX DY] [--vss-offset DX DY]
#
# Prints the [power] sources of the sign-off configuration. The core's bumps
# form a grid of VDD bumps at (pitch/2, pitch/2) and every pitch from there, and
# one of VSS bumps offset by half a pitch in both directions, from (0, 0).
# --offset moves both grids by DX, DY um, so that the VDD grid stays half a
# pitch from the VSS grid, and --vdd-offset or --vss-offset moves one grid
# alone. A bump whose centre lies off the die is left out.
# Each bump is modelled by its round pad, which lands on every M9 strap of its
# own net that crosses it. The analysis feeds such a strap at points along the
# chord that the pad covers, at most STEP_UM apart. Points off the die, or
# within EDGE_UM of its edge, are left out, so a bump on the edge feeds only
# its part of the die.

import argparse
import math
import re
import sys

STEP_UM = 4.0
EDGE_UM = 1.0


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


def die_size(def_text, units):
    """Width and height of the die, in um."""
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text)
    if not die:
        sys.exit("bump_points: the DEF has no die area")
    return int(die.group(3)) / units, int(die.group(4)) / units


def pad_points(straps, x0, y0, radius, width, height):
    """Feed points of one bump's pad on the straps beneath it."""
    points = []
    for strap in straps:
        offset = abs(strap - x0)
        if offset > radius or not EDGE_UM <= strap <= width - EDGE_UM:
            continue
        half_chord = math.sqrt(radius * radius - offset * offset)
        count = math.ceil(2 * half_chord / STEP_UM)
        for index in range(count + 1):
            y = y0 - half_chord + 2 * half_chord * index / max(count, 1)
            if EDGE_UM <= y <= height - EDGE_UM:
                points.append((strap, y))
    return points


def rail_points(net, straps, start, pitch, radius, width, height):
    """Feed points and bump count of one rail's grid from its first bump."""
    points = []
    bumps = 0

    # take the grid's first bump on the die, so no centre falls off it
    start_x, start_y = start[0] % pitch, start[1] % pitch
    y0 = start_y
    while y0 <= height:
        x0 = start_x
        while x0 <= width:
            found = pad_points(straps, x0, y0, radius, width, height)
            on_die = EDGE_UM <= x0 <= width - EDGE_UM and EDGE_UM <= y0 <= height - EDGE_UM
            if on_die and not found:
                sys.exit(f"bump_points: the {net} bump at ({x0}, {y0}) lands on no strap")
            if found:
                bumps += 1
            points += found
            x0 += pitch
        y0 += pitch
    if not bumps:
        sys.exit(f"bump_points: no {net} bump feeds the die from ({start_x}, {start_y})")
    return points, bumps


def grid_starts(pitch, offset=None, vdd_offset=None, vss_offset=None):
    """First bump of each rail's grid, before it is brought onto the die."""
    shift = offset or (0.0, 0.0)
    vdd = vdd_offset or shift
    vss = vss_offset or shift
    return {
        "VDD": (pitch / 2 + vdd[0], pitch / 2 + vdd[1]),
        "VSS": (0.0 + vss[0], 0.0 + vss[1]),
    }


def main():
    parser = argparse.ArgumentParser(prog="bump_points.py")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("pitch", metavar="PITCH_UM", type=float)
    parser.add_argument("pad", metavar="PAD_UM", type=float)
    parser.add_argument("--offset", nargs=2, type=float, metavar=("DX", "DY"))
    parser.add_argument("--vdd-offset", nargs=2, type=float, metavar=("DX", "DY"))
    parser.add_argument("--vss-offset", nargs=2, type=float, metavar=("DX", "DY"))
    args = parser.parse_args()

    text = open(args.def_file).read()
    radius = args.pad / 2
    straps, units = m9_straps(text)
    width, height = die_size(text, units)
    starts = grid_starts(args.pitch, args.offset, args.vdd_offset, args.vss_offset)

    # walk each rail's bump grid
    for net in ("VDD", "VSS"):
        if net not in straps:
            sys.exit(f"bump_points: {net} has no M9 straps in {args.def_file}")
        points, bumps = rail_points(net, straps[net], starts[net], args.pitch, radius, width, height)
        print(f"sources.{net} = [")
        for index in range(0, len(points), 5):
            print("  " + ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in points[index:index + 5]) + ",")
        print("]")
        print(f"bump_points: {net} has {bumps} bumps fed at {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
