#!/usr/bin/env python3
# Endpoint slack before and after the functional ECO

import collections
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            corner, kind, pin, slack = line.split()
            key = (corner, kind, pin)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_endpoints.py START FINAL PATCH_REPORT LIMIT_PS")
    start = read_slacks(sys.argv[1])
    final = read_slacks(sys.argv[2])
    limit = float(sys.argv[4])
    if not start or not final:
        sys.exit("compare_endpoints: FAIL, an endpoint list is empty")

    # The patch's endpoints and new registers are the paths it touches
    touched = set()
    with open(sys.argv[3]) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("endpoint", "register"):
                touched.add(words[1])

    losses = collections.defaultdict(list)
    compared = 0
    for key, before in start.items():
        corner, kind, pin = key
        instance = pin.rsplit("/", 1)[0]
        if instance in touched or key not in final:
            continue
        compared += 1
        loss = before - final[key]
        losses[(corner, kind)].append((loss, pin, before, final[key]))
    print(f"compare_endpoints: {compared} endpoint checks outside the patch compared")
    # The margin of the untouched paths is their worst slack
    for (corner, kind), items in sorted(losses.items()):
        before = min(item[2] for item in items)
        after = min(item[3] for item in items)
        print(f"compare_endpoints: {kind} at {corner}, worst slack outside the patch {before:.1f} -> {after:.1f} ps")
    moved = 0
    for (corner, kind), items in sorted(losses.items()):
        items.sort(reverse=True)
        worst = items[0]
        print(f"compare_endpoints: {kind} at {corner}, largest loss {worst[0]:.1f} ps at {worst[1]} "
              f"({worst[2]:.1f} -> {worst[3]:.1f} ps)")
        for loss, pin, before, after in items:
            if loss <= limit:
                break
            moved += 1
            print(f"compare_endpoints: moved {kind} {corner} {pin} {before:.1f} -> {after:.1f} ps")
    print(f"compare_endpoints: {moved} endpoint checks outside the patch lost more than {limit:.0f} ps")


if __name__ == "__main__":
    main()
