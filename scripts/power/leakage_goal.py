#!/usr/bin/env python3
"""Leakage goal of the top's recovery from release 1.1's sign-off run of the top.

The top's leakage_power_mw counts its own standard cells and its 11 SRAMs, and
no tile, whose power sign-off takes from the tile's own run. The recovery swaps
standard cells only, so its goal is the SRAMs' leakage plus a share of the
standard cells' leakage, both read from the run's per-instance power table
(power/instances.tsv) at the power corner. The script checks that the table's
leakage adds up to the run's leakage_power_mw and stops on a missing file, a
line it cannot read, a tile with leakage of its own, or a sum that differs.

Usage: leakage_goal.py --run DIR [--share 0.6]
"""
import argparse
import csv
import json
import math
import sys

SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")
TILES = ("dpa_tile",)
FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"leakage_goal: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of release 1.1's top")
    parser.add_argument("--share", type=float, default=0.6, help="share of the standard cells' leakage")
    args = parser.parse_args()

    try:
        with open(f"{args.run}/report.json") as handle:
            report = json.load(handle)
        reported = float(report["figures"]["leakage_power_mw"])
        name = report.get("name", "?")
        with open(f"{args.run}/power/instances.tsv", newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read the run: {error}")

    if not rows or rows[0] != FIELDS:
        fail("power/instances.tsv has no header of the expected columns")
    sums = {"sram": 0.0, "tile": 0.0, "standard": 0.0}
    counts = {"sram": 0, "tile": 0, "standard": 0}
    leaking = 0
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS):
            fail(f"line {number} of power/instances.tsv has {len(row)} fields")
        try:
            leakage = float(row[4])
        except ValueError:
            fail(f"line {number} of power/instances.tsv has no leakage figure: {row[4]!r}")
        if not math.isfinite(leakage) or leakage < 0:
            fail(f"line {number} of power/instances.tsv has leakage {row[4]}")
        kind = "sram" if row[1] in SRAMS else "tile" if row[1] in TILES else "standard"
        sums[kind] += leakage * 1e3
        counts[kind] += 1
        leaking += kind == "standard" and leakage > 0
    if counts["sram"] != 11:
        fail(f"{counts['sram']} SRAMs in power/instances.tsv, not 11")
    if sums["tile"] != 0.0:
        fail(f"the tiles leak {sums['tile']:.6f} mW in the top's table, which leakage_power_mw leaves out")
    total = sums["sram"] + sums["standard"]
    if abs(total - reported) > 1e-9 * max(1.0, reported):
        fail(f"the table's leakage {total:.9f} mW differs from leakage_power_mw {reported:.9f} mW")

    goal = sums["sram"] + args.share * sums["standard"]
    bound = math.floor(goal * 1e5) / 1e5
    print(f"run                    {name}")
    print(f"leakage_power_mw       {reported:.6f} mW")
    print(f"SRAMs ({counts['sram']})             {sums['sram']:.6f} mW")
    print(f"standard cells         {sums['standard']:.6f} mW ({counts['standard']} rows, {leaking} of them with leakage)")
    print(f"goal                   {sums['sram']:.6f} + {args.share} x {sums['standard']:.6f} = {goal:.6f} mW")
    print(f"bound, 5 places down   {bound:.5f} mW")


if __name__ == "__main__":
    main()
