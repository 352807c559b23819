#!/usr/bin/env python3
"""Count a top's placed cells by the layout step that put them in.

A cell's origin is read from the first stage database (DEF) of its build in
which its name appears and from the names that each step gives: synthesis
names come from the synthesized netlist, and a cell that a functional ECO
added is one that the ECO's start database lacks. Fill and tap cells and the
macros are left out. For each origin the table gives the cells, their
threshold flavours and their area from the kit's LEF sizes. A name that no
rule places stops the script, as does a missing file or section.

usage: cell_origins.py --stages DIR --final DEF --synth NETLIST --lef LEF... \
                       [--eco-start DEF] [--title TEXT] [--out FILE]

DIR holds a folder for each stage (floorplan, global_place, place, clock,
route, eco), each with dpa_top.def.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "global_place", "place", "clock", "route", "eco"]
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(text):
    print(f"cell_origins: FAIL, {text}")
    sys.exit(1)


def components(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS", text, re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    return {name.replace("\\", ""): master
            for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(1), re.M)}


def netlist_names(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{path} holds no instances")
    return names


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
    return areas


def origin(name, master, first_stage, synth_names, eco_new):
    if name in eco_new or name.startswith("eco_"):
        return "functional ECO"
    if first_stage == "floorplan" and name in synth_names:
        return "synthesis"
    if name.startswith("scan_lockup_"):
        return "scan lockups"
    if name.startswith(("scan_en_leaf", "scan_en_middle")):
        return "planned scan_en tree (place)"
    if first_stage == "global_place" and name.startswith("rebuffer"):
        return "timing-driven buffering (global_place)"
    if name.startswith(("input", "output")) and first_stage == "clock":
        return "port buffers (clock)"
    if name.startswith(("tile_in", "tile_out")):
        return "tile pin repeaters (clock)"
    if name.startswith(("clkbuf", "clk_delay", "clk_tiles_root")):
        return "clock tree (clock)"
    if name.startswith("hold"):
        return f"hold repair ({first_stage})"
    if name.startswith(("remap", "rebuffer", "split", "clone")):
        return f"setup repair ({first_stage})"
    if name.startswith(("max_length", "load_slew", "wire", "fanout")) or master.startswith("TIE"):
        return f"repair_design ({first_stage})"
    return None


def count(stages, final_path, synth, lefs, eco_start=None):
    """Cells and area of a final database by origin and flavour"""
    first = {}
    for stage in STAGES:
        path = Path(stages) / stage / "dpa_top.def"
        if stage in ("route", "eco") and not path.exists() and Path(final_path).parent.name != "final":
            continue  # a trial that stopped before its routed database
        for name in components(path):
            first.setdefault(name, stage)
    final = components(final_path)
    synth_names = netlist_names(synth)
    eco_new = set()
    if eco_start:
        start = components(eco_start)
        eco_new = {name for name in final if name not in start}
    areas = lef_areas(lefs)

    counts = collections.Counter()
    area = collections.Counter()
    unknown = []
    for name, master in final.items():
        if master.startswith(("FILLER", "TAPCELL", "dpa_tile", "fakeram")):
            continue
        if master not in areas:
            fail(f"{master} of {name} has no size in the LEF files")
        kind = origin(name, master, first.get(name, "eco" if eco_start else "final"), synth_names, eco_new)
        if kind is None:
            unknown.append(name)
            continue
        flavour = FLAVOURS.get(master.rsplit("_", 1)[-1])
        if flavour is None:
            fail(f"{master} of {name} has no threshold flavour in its name")
        counts[(kind, flavour)] += 1
        area[kind] += areas[master]
    if unknown:
        fail(f"{len(unknown)} cells of unknown origin, such as {', '.join(unknown[:5])}")
    return counts, area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stages", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--eco-start")
    parser.add_argument("--title", default="Placed cells by origin")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    counts, area = count(arguments.stages, arguments.final, arguments.synth, arguments.lef, arguments.eco_start)

    kinds = sorted({kind for kind, _ in counts}, key=lambda kind: -sum(counts[(kind, f)] for f in FLAVOURS.values()))
    header = ["Origin", "Cells", "SLVT", "LVT", "RVT", "Area, um2"]
    rows = []
    for kind in kinds:
        rows.append([kind, sum(counts[(kind, f)] for f in FLAVOURS.values())] +
                    [counts[(kind, f)] for f in FLAVOURS.values()] + [area[kind]])
    rows.append(["All placed cells", sum(counts.values())] +
                [sum(counts[(kind, f)] for kind in kinds) for f in FLAVOURS.values()] + [sum(area.values())])
    cells = [[row[0]] + [f"{value:,}" for value in row[1:5]] + [f"{row[5]:,.1f}"] for row in rows]
    widths = [max(len(str(line[i])) for line in cells + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [arguments.title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(line, widths)) for line in cells]
    lines += [rule, ""]
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
