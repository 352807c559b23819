#!/usr/bin/env python3
"""Before-and-after tables of the leakage recovery."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = (("dpa_tile", "dpa_tile", "dpa_tile-rec"), ("dpa_top", "dpa_top-eco", "dpa_top-rec"))
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
CLASSES = ("Flops and latches", "Clock network", "Buffers, inverters", "Logic")
GROUPS = (("power_mw", "Total"), ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
          ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
          ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macro"))


def fail(text):
    print(f"recovery_tables: FAIL, {text}")
    sys.exit(1)


def say(text):
    print(f"recovery_tables: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    if "figures" not in report:
        fail(f"{path} has no figures")
    return report


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


# Sort a cell into a class by its master, and the clock network by name
def class_of(name, cell, clock_cells):
    if name in clock_cells:
        return "Clock network"
    if re.match(r"(SDF|DFF|DLL|DHL)", cell):
        return "Flops and latches"
    if re.match(r"(BUF|INV|HB)", cell):
        return "Buffers, inverters"
    return "Logic"


# Sum sign-off's instance leakage by flavour and class, in uW
def leakage_split(path, clock_cells):
    lines = read_lines(path)
    if lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        fail(f"{path} has an unexpected header")
    split = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unread line in {path}: {line}")
        name, cell, leakage = plain(fields[0]), fields[1], float(fields[4])
        flavour = flavour_of(cell)
        if flavour is None or re.match(r"(FILLER|TAPCELL|DECAP)", cell):
            continue
        key = (flavour, class_of(name, cell, clock_cells))
        count, total = split.get(key, (0, 0.0))
        split[key] = (count + 1, total + leakage * 1e6)
    return split


def read_clock_cells(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has an unexpected header")
    return {plain(line.split("\t")[0]) for line in lines[1:] if line}


# Read the flow's endpoint slacks: corner, kind, endpoint, slack in ps
def flow_endpoints(path):
    slacks = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) != 4:
            fail(f"unread line in {path}: {line}")
        corner, kind, endpoint, slack = words
        slacks.setdefault((corner, kind), {})[plain(endpoint)] = float(slack)
    return slacks


# Read sign-off's worst setup slack of every endpoint at SS over its modes, in ps
def signoff_setup(folder):
    worst = {}
    for mode in ("func", "shift", "capture"):
        for line in read_lines(folder / "timing" / mode / "SS" / "sta.tsv"):
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                slack = float(fields[4]) * 1000
                worst[fields[5]] = min(worst.get(fields[5], slack), slack)
    if not worst:
        fail(f"no setup slack in {folder}/timing")
    return worst


def table(lines, title, header, rows, source):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [f"{title} ({source}):", "", rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)),
              rule]
    lines += ["  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--before", type=Path, required=True, help="folder of release 1.1's sign-off runs")
    parser.add_argument("--after", type=Path, required=True, help="folder of the recovery's sign-off runs")
    parser.add_argument("--clocks", type=Path, required=True, help="folder of the power sessions' clock lists")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    lines = [".. Made by scripts/power/recovery_tables.py (make recovery-record).", ""]

    for level, before_run, after_run in LEVELS:
        say(f"reading {level}")
        before_report = read_report(arguments.before / before_run / "report.json")
        after_report = read_report(arguments.after / after_run / "report.json")
        before, after = before_report["figures"], after_report["figures"]
        # A hardened block inside the level counts with the power of its own sign-off run, where the
        # run finds one; otherwise only with its Liberty views. The two ways give different macro power.
        own_runs = [{name for note in report["checks"].get("power", {}).get("notes", [])
                     for name in re.findall(r"each (\S+) counts with", note)}
                    for report in (before_report, after_report)]
        macros_differ = own_runs[0] != own_runs[1]
        clock_cells = read_clock_cells(arguments.clocks / level / "clock_SS.tsv")

        # Power by group
        rows = []
        for key, label in GROUPS:
            if key not in before or key not in after:
                fail(f"{key} is missing from a report of {level}")
            comparable = not (macros_differ and key in ("power_mw", "macro_power_mw"))
            rows.append([label, f"{before[key]:.3f}", f"{after[key]:.3f}", f"{after[key] / before[key]:.3f}"
                         if before[key] and comparable else "-"])
        table(lines, f"{level}: power by group, mW", ["Group", "Release 1.1", "Release 1.2", "Ratio"], rows,
              f"``report.json`` of {before_run} and {after_run} runs")
        if macros_differ:
            lines += [f"The runs count hardened blocks differently: with the power of their own sign-off run "
                      f"{', '.join(sorted(own_runs[0])) or 'none'} before and "
                      f"{', '.join(sorted(own_runs[1])) or 'none'} after, the others with their Liberty views "
                      f"alone, so the total and macro rows are not compared.", ""]

        # Leakage by flavour and class
        split_before = leakage_split(arguments.before / before_run / "power" / "instances.tsv", clock_cells)
        split_after = leakage_split(arguments.after / after_run / "power" / "instances.tsv", clock_cells)
        rows = []
        for flavour, label in FLAVOURS:
            for cell_class in CLASSES:
                count_before, leak_before = split_before.get((flavour, cell_class), (0, 0.0))
                count_after, leak_after = split_after.get((flavour, cell_class), (0, 0.0))
                if count_before or count_after:
                    rows.append([label, cell_class, f"{count_before:,}", f"{leak_before:.1f}", f"{count_after:,}",
                                 f"{leak_after:.1f}"])
        cells_before = sum(count for count, _ in split_before.values())
        cells_after = sum(count for count, _ in split_after.values())
        if cells_before != cells_after:
            fail(f"{level} holds {cells_before} standard cells before and {cells_after} after")
        rows.append(["All", "", f"{cells_before:,}", f"{sum(v for _, v in split_before.values()):.1f}",
                     f"{cells_after:,}", f"{sum(v for _, v in split_after.values()):.1f}"])
        table(lines, f"{level}: standard-cell leakage at SS, uW",
              ["Flavour", "Class", "Cells 1.1", "Leakage 1.1", "Cells 1.2", "Leakage 1.2"], rows,
              f"``power/instances.tsv`` of {before_run} and {after_run}, without fill and tap cells")

        # Swaps by flavour and class
        swaps = {}
        for line in read_lines(arguments.build / after_run / "final" / "swaps.txt"):
            words = line.split()
            if len(words) != 3:
                fail(f"unread swap line: {line}")
            name, old, new = plain(words[0]), words[1], words[2]
            key = (f"{dict(FLAVOURS)[flavour_of(old)]} to {dict(FLAVOURS)[flavour_of(new)]}",
                   class_of(name, old, clock_cells))
            swaps[key] = swaps.get(key, 0) + 1
        rows = [[move, cell_class, f"{count:,}"] for (move, cell_class), count in sorted(swaps.items())]
        rows.append(["All", "", f"{sum(swaps.values()):,}"])
        table(lines, f"{level}: swaps by flavour and class", ["Swap", "Class", "Cells"], rows,
              f"``{after_run}/final/swaps.txt``")

        # Timing before and after
        flow_before = flow_endpoints(arguments.build / after_run / "final" / "start" / "endpoints.txt")
        flow_after = flow_endpoints(arguments.build / after_run / "final" / "recovered" / "endpoints.txt")
        signoff_before = signoff_setup(arguments.before / before_run)
        signoff_after = signoff_setup(arguments.after / after_run)
        rows = [
            ["Worst setup at SS, sign-off", f"{before['setup_slack_ns'] * 1000:.1f} ps",
             f"{after['setup_slack_ns'] * 1000:.1f} ps"],
            ["Worst hold at FF, sign-off", f"{before['hold_slack_ns'] * 1000:.1f} ps",
             f"{after['hold_slack_ns'] * 1000:.1f} ps"],
            ["Endpoints within 50 ps of setup at SS, sign-off", f"{sum(v < 50 for v in signoff_before.values()):,}",
             f"{sum(v < 50 for v in signoff_after.values()):,}"],
            ["Worst setup at SS, flow", f"{min(flow_before[('SS', 'setup')].values()):.1f} ps",
             f"{min(flow_after[('SS', 'setup')].values()):.1f} ps"],
            ["Worst hold at FF, flow", f"{min(flow_before[('FF', 'hold')].values()):.1f} ps",
             f"{min(flow_after[('FF', 'hold')].values()):.1f} ps"],
            ["Endpoints within 50 ps of setup at SS, flow",
             f"{sum(v < 50 for v in flow_before[('SS', 'setup')].values()):,}",
             f"{sum(v < 50 for v in flow_after[('SS', 'setup')].values()):,}"],
        ]
        for key in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns"):
            if key not in after:
                fail(f"{key} is missing from the report of {after_run}")
            if key in before:
                value = f"{before[key] * 1000:.1f} ps"
            elif "clocks" in before_report.get("not_run", []):
                value = "not run"
            else:
                fail(f"{key} is missing from the report of {before_run}")
            rows.append([key.replace("_ns", "").replace("_", " ").capitalize() + ", sign-off",
                         value, f"{after[key] * 1000:.1f} ps"])
        table(lines, f"{level}: timing", ["Figure", "Release 1.1", "Release 1.2"], rows,
              f"{before_run} and {after_run}, and the flow's endpoint slacks before and after the stage")

        # Frozen figures
        rows = [[key, f"{after[key]:,}"] for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved",
                                                    "nets_rerouted") if key in after]
        if len(rows) != 5:
            fail(f"{after_run} lacks a frozen figure")
        table(lines, f"{level}: frozen figures", ["Figure", "Value"], rows, f"``report.json`` of {after_run}")

    arguments.out.write_text("\n".join(lines))
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
