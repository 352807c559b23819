#!/usr/bin/env python3
"""Setup slack at SS in sign-off's runs against the flow's timer, by kind of path.

For each endpoint, the sign-off slack is the worst over the modes of the run
(func, capture and shift at SS, from each mode's sta.tsv), and the flow's is
the SS setup line of the stage's endpoints.txt, which the leakage recovery
writes for its start and its result. A positive shortfall means that sign-off
reads the endpoint below the flow. The plan's guard bands rest on these
figures, so the script stops on anything it cannot read.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "shift")


def fail(text):
    print(f"timer_difference: FAIL, {text}")
    sys.exit(1)


def side(name, is_start):
    """Name the kind of a path's start or end."""
    if "/" not in name:
        return "port"
    if re.match(r"u_tile\d+/", name):
        return "tile"
    if ".u_macro/" in name:
        return "SRAM"
    return "register"


def read_signoff(run):
    slacks = {}
    starts = {}
    for mode in MODES:
        path = run / "timing" / mode / "SS" / "sta.tsv"
        if not path.is_file():
            fail(f"{path} is missing")
        count = 0
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                fail(f"unparsed slack line in {path}: {line}")
            endpoint, start = fields[5], fields[6]
            slack = float(fields[4]) * 1000.0
            count += 1
            if endpoint not in slacks or slack < slacks[endpoint]:
                slacks[endpoint] = slack
                starts[endpoint] = start
        if count == 0:
            fail(f"no setup slack in {path}")
    return slacks, starts


def read_flow(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in {path}: {line}")
        corner, kind, endpoint, slack = words
        if corner == "SS" and kind == "setup":
            # an endpoint can have a line for each clock or path group: keep the worst
            value = float(slack)
            if endpoint not in slacks or value < slacks[endpoint]:
                slacks[endpoint] = value
    if not slacks:
        fail(f"no SS setup slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="a sign-off run's folder")
    parser.add_argument("--endpoints", type=Path, required=True, help="the flow's endpoints.txt")
    parser.add_argument("--label", required=True, help="what the table compares")
    parser.add_argument("--flow-below", type=float, default=None,
                        help="count only endpoints whose flow slack lies under this many ps")
    args = parser.parse_args()

    signoff, starts = read_signoff(args.signoff)
    flow = read_flow(args.endpoints)
    common = sorted(set(signoff) & set(flow))
    if not common:
        fail("no endpoint is in both timers")
    if args.flow_below is not None:
        common = [endpoint for endpoint in common if flow[endpoint] < args.flow_below]
        if not common:
            fail(f"no endpoint in both timers has a flow slack under {args.flow_below} ps")
    kinds = {}
    for endpoint in common:
        kind = f"{side(starts[endpoint], True)} to {side(endpoint, False)}"
        shortfall = flow[endpoint] - signoff[endpoint]
        kinds.setdefault(kind, []).append((shortfall, endpoint, flow[endpoint], signoff[endpoint]))

    both = len(set(signoff) & set(flow))
    print(f"Setup at SS, {args.label}: {both} endpoints in both timers "
          f"({len(signoff) - both} only in sign-off, {len(flow) - both} only in the flow)")
    if args.flow_below is not None:
        print(f"Counted: the {len(common)} of them with a flow slack under {args.flow_below:g} ps")
    print()
    print(f"{'Path':<22} {'Endpoints':>9} {'Shortfall':>9}  Worst endpoint (flow, sign-off slack in ps)")
    for kind in sorted(kinds):
        worst = max(kinds[kind])
        print(f"{kind:<22} {len(kinds[kind]):>9} {worst[0]:>9.1f}  {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})")


if __name__ == "__main__":
    main()
