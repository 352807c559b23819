#!/usr/bin/env python3
"""Power tables of release 1.1"""

import argparse
import collections
import gzip
import json
import re
import statistics
import sys
from pathlib import Path

SIGNOFF = Path("build/signoff")
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
FLAVOURS = ("SL", "L", "R")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CLASSES = ("flops and latches", "clock network", "buffers and inverters", "logic", "fill and tap")
STAGES = ("floorplan", "global_place", "place", "clock", "route", "eco", "final")
SCRIPT = "scripts/power/tables.py"
HOLD_MARGIN_PS = 6.0


def say(text):
    print(f"tables: {text}", flush=True)


def fail(text):
    print(f"tables: FAIL, {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


def is_buffer(cell):
    return re.match(r"(BUF|INV|HB)", cell) is not None


def cell_class(cell, name, clock_cells):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and tap"
    if flavour(cell) is None:
        return "macro"
    if name in clock_cells:
        return "clock network"
    if cell.startswith("ICG"):
        fail(f"clock gate {name} is off the traced clock network")
    if re.match(r"(DFF|SDF|DLL|DHL|DLH)", cell):
        return "flops and latches"
    if is_buffer(cell):
        return "buffers and inverters"
    return "logic"


# Readers

def read_table(path, columns):
    if not path.exists():
        fail(f"no file {path}")
    rows = []
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != list(columns):
            fail(f"{path} starts with {header}, not {list(columns)}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(fields)
    return rows


def read_power(level):
    rows = read_table(SIGNOFF / level / "power" / "instances.tsv",
                      ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    return {plain(row[0]): (row[1], *map(float, row[2:])) for row in rows}


def read_leakage(sessions, level, corner):
    rows = read_table(sessions / level / f"leakage_{corner}.tsv", ("instance", "cell", "leakage_w"))
    return {plain(row[0]): (row[1], float(row[2])) for row in rows}


def read_clock(sessions, level):
    rows = read_table(sessions / level / "clock_SS.tsv", ("instance", "cell"))
    return {plain(row[0]) for row in rows}


def read_slacks(sessions, level, corner, kind):
    rows = read_table(sessions / level / f"slack_{corner}.tsv",
                      ("instance", "cell", f"slack_{kind}_ps", f"delay_{kind}_ps", "slew_ps"))
    slacks = {}
    for name, cell, slack, delay, slew in rows:
        slacks[plain(name)] = None if slack == "-" else (float(slack), float(delay), float(slew))
    return slacks


def read_components(path):
    """Instance names, masters and places from a DEF"""
    if not path.exists():
        fail(f"no file {path}")
    components = {}
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                xy = (int(place.group(1)), int(place.group(2))) if place else None
                components[plain(fields[1])] = (fields[2], xy)
    if not components:
        fail(f"no components in {path}")
    return components


def read_netlist_names(path):
    if not path.exists():
        fail(f"no netlist {path}")
    names = set()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\($")
    with open(path) as channel:
        for line in channel:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                names.add(plain(match.group(2)))
    if not names:
        fail(f"no instances read from {path}")
    return names


def read_pins(sessions, level):
    rows = read_table(sessions / level / "pins.tsv", ("net", "instance", "pin", "direction"))
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = {}
    for net, instance, pin, direction in rows:
        net = plain(net)
        instance = plain(instance)
        if direction == "out":
            drivers[net] = (instance, pin)
            outputs[instance].append(net)
        else:
            loads[net].append((instance, pin))
            if instance != "PORT":
                inputs.setdefault(instance, {})[pin] = net
    return drivers, loads, outputs, inputs


def liberty_leakage(corner, cells):
    """Mean of each cell's state-dependent leakage, in W"""
    found = {}
    wanted = set(cells)
    for path in sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_*VT_{corner}_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as channel:
            text = channel.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6}[unit.group(1)]
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            values = [float(value) for value in
                      re.findall(r"leakage_power \(\) \{\s*value : ([\d.eE+-]+);\s*when", body)]
            if not values:
                fail(f"no leakage states for {name} in {path.name}")
            found[name] = statistics.mean(values) * scale
    missing = wanted - set(found)
    if missing:
        fail(f"no Liberty leakage at {corner} for {sorted(missing)}")
    return found


def liberty_corner(corner):
    path = PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
    text = path.read_text()[:20000]
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        fail(f"no nominal voltage or temperature in {path}")
    return float(voltage.group(1)), float(temperature.group(1))


# Output

def table(lines, title, header, rows, source):
    lines.append(title)
    lines.append("~" * len(title))
    lines.append("")
    lines.append(f"Made by ``{SCRIPT}`` from {source}.")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


# Section 1: power by group

def release_run(level):
    return "release-2-tile" if level == "dpa_tile" else "release-2-eco"


def power_groups(lines, power):
    reports = {}
    for level in ("dpa_tile", "dpa_top-eco"):
        path = SIGNOFF / level / "report.json"
        if not path.exists():
            fail(f"no report {path}")
        reports[level] = json.load(open(path))["figures"]
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    rows = [[key.replace("_mw", "").replace("_", " "),
             f"{reports['dpa_tile'][key]:.3f}", f"{reports['dpa_top-eco'][key]:.3f}"] for key in keys]

    # Split the top's macro power and leakage
    top = power["dpa_top-eco"]
    sram = [row for row in top.values() if row[0].startswith("fakeram")]
    tiles = [row for row in top.values() if row[0] == "dpa_tile"]
    if len(sram) != 11 or len(tiles) != 8:
        fail(f"the top holds {len(sram)} SRAMs and {len(tiles)} tiles, not 11 and 8")
    if any(row[4] != 0.0 for row in tiles):
        fail("a tile carries power in the top's instances.tsv")
    sram_total = sum(row[4] for row in sram)
    sram_leakage = sum(row[3] for row in sram)
    cells_total = sum(row[4] for row in top.values() if flavour(row[0]))
    cells_leakage = sum(row[3] for row in top.values() if flavour(row[0]))
    top_figures = reports["dpa_top-eco"]
    tile_share = top_figures["macro_power_mw"] - sram_total * 1e3
    rows += [["macro power, 11 SRAMs (instances.tsv)", "", f"{sram_total * 1e3:.3f}"],
             ["macro power, 8 tiles (macro less SRAMs)", "", f"{tile_share:.3f}"],
             ["leakage, SRAMs (instances.tsv)", "", f"{sram_leakage * 1e3:.3f}"],
             ["leakage, standard cells (instances.tsv)", f"{sum(r[3] for r in power['dpa_tile'].values()) * 1e3:.3f}",
              f"{cells_leakage * 1e3:.3f}"]]
    table(lines, "Power by group, mW", ["Group", "dpa_tile", "dpa_top-eco"], rows,
          "``report.json`` and ``power/instances.tsv`` of release-2-tile and release-2-eco")

    # Check the statements on the top's figures
    sums = {}
    for level in ("dpa_tile", "dpa_top-eco"):
        sums[level] = [sum(row[index] for row in power[level].values()) * 1e3 for index in (1, 2, 3, 4)]
        say(f"{level}: instances.tsv sums internal {sums[level][0]:.3f} switching {sums[level][1]:.3f} "
            f"leakage {sums[level][2]:.3f} total {sums[level][3]:.3f} mW")
    leakage_gap = top_figures["leakage_power_mw"] - sums["dpa_top-eco"][2]
    tile_gap = top_figures["power_mw"] - sums["dpa_top-eco"][3]
    say(f"dpa_top-eco: leakage_power_mw less the instances' leakage {leakage_gap:.6f} mW")
    say(f"dpa_top-eco: power_mw less the instances' total {tile_gap:.3f} mW, macro less SRAMs {tile_share:.3f} mW")
    if abs(leakage_gap) > 1e-3 or abs(tile_gap - tile_share) > 1e-3:
        fail("the top's report.json does not split as stated")
    tile = reports["dpa_tile"]
    return {"tile_share_mw": tile_share, "sram_mw": sram_total * 1e3, "sram_leakage_mw": sram_leakage * 1e3,
            "cells_leakage_mw": cells_leakage * 1e3, "tile_power_mw": tile["power_mw"],
            "tile_leakage_mw": tile["leakage_power_mw"], "top_cells_mw": cells_total * 1e3}


# Section 2: leakage by flavour and class

def leakage_tables(lines, power, sessions, clocks):
    levels = {"dpa_tile": "dpa_tile", "dpa_top-eco": "dpa_top"}
    totals = {}
    for level, session in levels.items():
        counts = collections.Counter()
        leakage = collections.Counter()
        for name, row in power[level].items():
            kind = cell_class(row[0], name, clocks[session])
            if kind == "macro":
                continue
            key = (kind, flavour(row[0]) or "-")
            counts[key] += 1
            leakage[key] += row[3]
        totals[level] = sum(leakage.values())
        rows = []
        for kind in CLASSES:
            row = [kind]
            for vt in FLAVOURS:
                row.append(f"{counts[(kind, vt)]:,} / {uw(leakage[(kind, vt)])}")
            row.append(f"{sum(counts[(kind, vt)] for vt in FLAVOURS):,} / "
                       f"{uw(sum(leakage[(kind, vt)] for vt in FLAVOURS))}")
            rows.append(row)
        row = ["all"]
        for vt in FLAVOURS:
            number = sum(counts[(kind, vt)] for kind in CLASSES)
            row.append(f"{number:,} / {uw(sum(leakage[(kind, vt)] for kind in CLASSES))}")
        row.append(f"{sum(counts.values()):,} / {uw(totals[level])}")
        rows.append(row)
        table(lines, f"Leakage of {level} by class and flavour, cells / uW",
              ["Class", "SLVT", "LVT", "RVT", "All"], rows,
              f"``power/instances.tsv`` of release-2-{'tile' if level == 'dpa_tile' else 'eco'} "
              f"(SS, sign-off's workload), with the clock network traced in the session at SS")
        if any(leakage[("fill and tap", vt)] for vt in FLAVOURS):
            fail(f"{level}: fill or tap cells leak")

    # The same from the session at SS and TT
    rows = []
    for level, session in levels.items():
        by_corner = {}
        for corner in ("SS", "TT"):
            cells = read_leakage(sessions, session, corner)
            if set(cells) != set(power[level]):
                fail(f"{session} at {corner}: the session's instances differ from sign-off's")
            sums = collections.Counter()
            for name, (cell, watts) in cells.items():
                kind = cell_class(cell, name, clocks[session])
                if kind != "macro":
                    sums[kind] += watts
            by_corner[corner] = sums
        for kind in CLASSES[:4]:
            ss, tt = by_corner["SS"][kind], by_corner["TT"][kind]
            rows.append([level, kind, uw(ss), uw(tt), f"{ss / tt:.2f}"])
        ss, tt = sum(by_corner["SS"].values()), sum(by_corner["TT"].values())
        rows.append([level, "all standard cells", uw(ss), uw(tt), f"{ss / tt:.2f}"])
        say(f"{level}: session SS leakage {uw(ss)} uW, instances.tsv {uw(totals[level])} uW, "
            f"ratio {ss / totals[level]:.3f}")

        # The session sets no activity, so the timer weighs every leakage state alike, while
        # sign-off weighs them by the workload. Beyond a quarter apart, the two would not be
        # the same cells and corner.
        if abs(ss - totals[level]) > 0.25 * totals[level]:
            fail(f"{level}: the session's SS leakage is off sign-off's by more than 25%")
        rows.append([level, "all standard cells, sign-off's workload", uw(totals[level]), "", ""])
    table(lines, "Standard-cell leakage in the flow's timer, uW",
          ["Level", "Class", "SS", "TT", "SS/TT"], rows,
          "the sessions of ``scripts/power/session.tcl`` on the final databases and their SPEF")

    # Per-cell leakage of common cells
    bases = ("SDFHx1", "DFFHQNx1", "BUFx2", "BUFx3", "BUFx4", "BUFx6f", "BUFx12", "INVx1", "INVx2",
             "NAND2xp5", "NOR2xp33", "AO21x1")
    names = [f"{base}_ASAP7_75t_{vt}" for base in bases for vt in FLAVOURS]
    ss = liberty_leakage("SS", names)
    tt = liberty_leakage("TT", names)
    rows = []
    for base in bases:
        row = [base]
        for vt in FLAVOURS:
            row.append(f"{ss[f'{base}_ASAP7_75t_{vt}'] * 1e9:.2f}")
        row.append(f"{ss[f'{base}_ASAP7_75t_SL'] / ss[f'{base}_ASAP7_75t_L']:.1f}")
        row.append(f"{ss[f'{base}_ASAP7_75t_L'] / ss[f'{base}_ASAP7_75t_R']:.1f}")
        row.append(f"{ss[f'{base}_ASAP7_75t_L'] / tt[f'{base}_ASAP7_75t_L']:.1f}")
        rows.append(row)
    table(lines, "Leakage of common cells at SS, nW",
          ["Cell", "SLVT", "LVT", "RVT", "SLVT/LVT", "LVT/RVT", "LVT SS/TT"], rows,
          "the kit's SS and TT Liberty files, the mean over each cell's leakage states")
    return totals


# Section 3: origin of the top's cells

def origin(name, cell, first_stage, synth_names, eco_new):
    if name in eco_new or name.startswith("eco_"):
        return "functional ECO"
    if first_stage == "floorplan" and name in synth_names:
        return "synthesis"
    if name.startswith("scan_lockup_"):
        return "scan lockups"
    if first_stage == "global_place" and name.startswith("rebuffer"):
        return "timing-driven buffering (global placement)"
    if name.startswith(("input", "output")) and first_stage == "clock":
        return "port buffers"
    if name.startswith(("tile_in", "tile_out")):
        return "tile pin repeaters"
    if name.startswith(("clkbuf", "clk_delay", "clk_tiles_root")):
        return "clock tree"
    if name.startswith("hold"):
        return f"hold repair ({first_stage})"
    if name.startswith(("remap", "rebuffer", "split", "clone")):
        return f"setup repair ({first_stage})"
    if name.startswith(("max_length", "load_slew", "wire", "fanout")) or cell.startswith("TIE"):
        return f"repair_design ({first_stage})"
    return f"other ({first_stage})"


def origin_tables(lines, build, power, level, final_level):
    stages = {}
    for stage in STAGES[:-1]:
        stages[stage] = read_components(build / level / stage / f"{level}.def")
        say(f"{level} {stage}: {len(stages[stage]):,} components")
    final = read_components(build / final_level / "final" / f"{level}.def")
    release10 = read_components(build / level / "final" / f"{level}.def")
    synth_names = read_netlist_names(build / level / "synth" / f"{level}.v")
    eco_synth = read_netlist_names(build / final_level / "synth" / f"{level}.v")
    eco_new = {name for name in final if name not in release10 and not name.startswith("FILLER")}
    say(f"synthesized netlists: {len(synth_names):,} and {len(eco_synth):,} instances, ECO adds {len(eco_new)}")

    first = {}
    for stage in STAGES[:-1]:
        for name in stages[stage]:
            first.setdefault(name, stage)
    origins = {}
    for name, (cell, _) in final.items():
        if flavour(cell) is None or cell.startswith(("FILLER", "TAPCELL")):
            continue
        origins[name] = origin(name, cell, first.get(name, "ECO"), synth_names, eco_new)
    unknown = [name for name, kind in origins.items() if kind.startswith("other")]
    if unknown:
        fail(f"{len(unknown)} cells of unknown origin, such as {unknown[:5]}")
    synth_placed = sum(1 for name, (cell, _) in final.items() if name in eco_synth and flavour(cell)
                       and not cell.startswith(("FILLER", "TAPCELL")))

    # Count and leak by origin and flavour
    top = power[final_level]
    counts = collections.Counter()
    leakage = collections.Counter()
    for name, kind in origins.items():
        cell = final[name][0]
        counts[(kind, flavour(cell))] += 1
        leakage[(kind, flavour(cell))] += top[name][3]
    kinds = sorted({kind for kind, _ in counts}, key=lambda kind: -sum(counts[(kind, vt)] for vt in FLAVOURS))
    rows = []
    for kind in kinds:
        number = sum(counts[(kind, vt)] for vt in FLAVOURS)
        rows.append([kind, f"{number:,}"] + [f"{counts[(kind, vt)]:,}" for vt in FLAVOURS] +
                    [uw(sum(leakage[(kind, vt)] for vt in FLAVOURS))])
    rows.append(["all placed cells", f"{len(origins):,}"] +
                [f"{sum(counts[(kind, vt)] for kind in kinds):,}" for vt in FLAVOURS] +
                [uw(sum(leakage.values()))])
    table(lines, f"Placed cells of {final_level} by origin",
          ["Origin", "Cells", "SLVT", "LVT", "RVT", "Leakage at SS, uW"], rows,
          f"the DEF of every stage of {level} and of {final_level}'s final database, the synthesized "
          f"netlist, and ``power/instances.tsv`` of {release_run(final_level)}")
    say(f"{final_level}: {len(origins):,} placed cells, {synth_placed:,} with names of its synthesized netlist")

    # Drive strengths of the added buffers
    drives = collections.Counter()
    for name, kind in origins.items():
        cell = final[name][0]
        if kind != "synthesis" and is_buffer(cell):
            drives[(kind, cell.split("_")[0])] += 1
    rows = []
    for kind in kinds:
        cells = sorted(((number, cell) for (origin_kind, cell), number in drives.items() if origin_kind == kind),
                       reverse=True)
        if cells:
            rows.append([kind, ", ".join(f"{cell} {number:,}" for number, cell in cells[:6])])
    table(lines, f"Buffers and inverters added to {final_level} by the layout, by master",
          ["Origin", "Masters, most used first"], rows, f"the DEF of {final_level}'s final database")
    return origins, final


def trace_nets(lines, sessions, level, final_level, origins, final, clocks):
    drivers, loads, outputs, inputs = read_pins(sessions, level)
    added = {name for name, kind in origins.items()
             if kind not in ("synthesis", "functional ECO", "scan lockups") and is_buffer(final[name][0])
             and name not in clocks}

    # Walk up from an added buffer to the driver that synthesis left
    def root(name):
        seen = 0
        while name in added and seen < 200:
            net = inputs[name].get("A")
            driver = drivers.get(net)
            if driver is None:
                return ("undriven", net)
            name = driver[0]
            seen += 1
        if name == "PORT":
            return ("port", net)
        return (name, net)

    trees = collections.defaultdict(list)
    for name in added:
        instance, net = root(name)
        trees[(instance, net)].append(name)

    # Walk down to the leaves of each tree
    def leaves(net):
        found = []
        front = [net]
        while front:
            following = []
            for current in front:
                for instance, pin in loads.get(current, []):
                    if instance in added:
                        following.extend(outputs[instance])
                    else:
                        found.append((instance, pin, current))
            front = following
        return found

    def leaf_kind(instance, pin):
        if instance == "PORT":
            return "port"
        cell = final[instance][0]
        if cell == "dpa_tile":
            return "tile"
        if cell.startswith("fakeram"):
            return "SRAM"
        if re.match(r"(DFF|SDF|DLL)", cell):
            return "flop"
        return "logic"

    def driver_kind(instance, net):
        if instance == "port":
            return f"port {drivers.get(net, ('', '?'))[1]}"
        cell = final[instance][0]
        if cell == "dpa_tile":
            return "tile"
        if cell.startswith("fakeram"):
            return "SRAM"
        return "flop" if re.match(r"(DFF|SDF|DLL)", cell) else "logic"

    def category(instance, net, ends):
        source = driver_kind(instance, net)
        kinds = collections.Counter(leaf_kind(end[0], end[1]) for end in ends)
        if source.startswith("port"):
            port = source.split()[1]
            if len(ends) > 64:
                return f"high fanout from port {port.split('[')[0]}"
            return "from ports"
        if len(ends) > 64:
            return "high fanout (over 64 loads)"
        if source == "tile" or kinds["tile"]:
            if source == "SRAM" or kinds["SRAM"]:
                return "between SRAMs and tiles"
            return "into or out of tiles"
        if source == "SRAM" or kinds["SRAM"]:
            return "into or out of SRAMs"
        if kinds["port"]:
            return "to ports"
        return "between the top's own cells"

    # Group buffers by tree and origin
    counts = collections.Counter()
    nets = collections.defaultdict(set)
    spans = collections.defaultdict(list)
    for (instance, net), members in trees.items():
        ends = leaves(net)
        kind = category(instance, net, ends)
        places = [final[member][1] for member in members if final[member][1]]
        for other in [instance] + [end[0] for end in ends]:
            if other in final and final[other][1] and flavour(final[other][0]):
                places.append(final[other][1])
        span = 0.0
        if places:
            xs = [place[0] for place in places]
            ys = [place[1] for place in places]
            span = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
        for member in members:
            group = re.sub(r" \(.*", "", origins[member])
            counts[(kind, group)] += 1
            nets[(kind, group)].add(net)
        spans[kind].append(span)
    groups = sorted({group for _, group in counts}, key=lambda group: -sum(v for (k, g), v in counts.items()
                                                                            if g == group))
    kinds = sorted({kind for kind, _ in counts}, key=lambda kind: -sum(v for (k, g), v in counts.items()
                                                                       if k == kind))
    rows = []
    for kind in kinds:
        row = [kind, f"{len({net for (k, g), found in nets.items() if k == kind for net in found}):,}",
               f"{statistics.median(spans[kind]):.0f}"]
        row += [f"{counts[(kind, group)]:,}" for group in groups]
        row.append(f"{sum(counts[(kind, group)] for group in groups):,}")
        rows.append(row)
    rows.append(["all", f"{len(trees):,}", ""] +
                [f"{sum(counts[(kind, group)] for kind in kinds):,}" for group in groups] +
                [f"{sum(counts.values()):,}"])
    table(lines, f"Buffers and inverters that the layout added to {final_level}, by the net they serve",
          ["Net from synthesis", "Nets", "Median span, um", *groups, "All"], rows,
          f"the nets of {final_level}'s final database (session at SS) and the origins above. Each added buffer or "
          "inverter off the clock network is traced back through the others to the driver that synthesis "
          "left, and forward to the pins that the net feeds. The span is the half perimeter of the box "
          "round the driver, the tree's buffers and the standard cells that it feeds")

    # Ports whose nets took the most buffers
    ports = collections.Counter()
    for (instance, net), members in trees.items():
        if instance == "port":
            ports[drivers.get(net, ("", net))[1]] += len(members)
    say("ports with the most added buffers: " + ", ".join(f"{port} {number}" for port, number in
                                                         ports.most_common(8)))
    return drivers, inputs


def hold_evidence(lines, level_name, origins_of, slacks_ff, power, inputs, drivers):
    """Chains of hold buffers and how much hold slack they keep at FF"""
    hold = {name for name, kind in origins_of.items() if kind.startswith("hold")}
    chains = collections.defaultdict(list)
    for name in hold:
        head = name
        steps = 0
        while steps < 100:
            driver = drivers.get(inputs[head].get("A"))
            if driver is None or driver[0] not in hold:
                break
            head = driver[0]
            steps += 1
        chains[head].append(name)
    bands = [(-1e9, 10, "under 10 ps"), (10, 25, "10 to 25 ps"), (25, 50, "25 to 50 ps"),
             (50, 100, "50 to 100 ps"), (100, 1e9, "100 ps or more")]
    counts = collections.Counter()
    leakage = collections.Counter()
    removable = 0
    removable_leakage = 0.0
    untimed = 0
    for head, members in chains.items():
        timed = [slacks_ff.get(member) for member in members]
        if any(value is None for value in timed):
            untimed += len(members)
            continue
        slack = min(value[0] for value in timed)
        spare = slack - HOLD_MARGIN_PS
        for low, high, label in bands:
            if low <= spare < high:
                counts[label] += len(members)
                leakage[label] += sum(power[member][3] for member in members)
        delays = sorted((value[1], member) for value, member in zip(timed, members))
        for delay, member in delays:
            if delay <= spare:
                spare -= delay
                removable += 1
                removable_leakage += power[member][3]
    rows = [[label, f"{counts[label]:,}", uw(leakage[label])] for _, _, label in bands]
    rows.append(["all hold buffers", f"{sum(counts.values()):,}", uw(sum(leakage.values()))])
    table(lines, f"Hold buffers of {level_name} by the hold slack at FF above the {HOLD_MARGIN_PS:.0f} ps margin",
          ["Slack above margin", "Buffers", "Leakage at SS, uW"], rows,
          "the session at FF (flow constraints, final SPEF) and ``power/instances.tsv``. A chain of hold "
          "buffers counts at the worst hold slack through any of its buffers")
    say(f"{level_name}: {len(hold)} hold buffers in {len(chains)} chains, {untimed} untimed, {removable} could go "
        f"within the margin ({uw(removable_leakage)} uW)")
    return removable, removable_leakage


def swap_table(lines, level_name, origins, slacks_ss, power, ratios):
    """Buffers and inverters off the clock network by setup slack at SS"""
    bands = [(-1e9, 25, "under 25 ps"), (25, 50, "25 to 50 ps"), (50, 100, "50 to 100 ps"),
             (100, 200, "100 to 200 ps"), (200, 1e9, "200 ps or more")]
    counts = collections.Counter()
    leakage = collections.Counter()
    for name, value in slacks_ss.items():
        cell = power[name][0]
        vt = flavour(cell)
        label = "untimed"
        if value is not None:
            label = next(text for low, high, text in bands if low <= value[0] < high)
        counts[(label, vt)] += 1
        leakage[(label, vt)] += power[name][3]
    rows = []
    for label in [text for _, _, text in bands] + ["untimed"]:
        slvt, lvt = leakage[(label, "SL")], leakage[(label, "L")]
        rows.append([label, f"{counts[(label, 'SL')]:,} / {uw(slvt)}", f"{counts[(label, 'L')]:,} / {uw(lvt)}",
                     f"{counts[(label, 'R')]:,} / {uw(leakage[(label, 'R')])}",
                     uw(slvt * (1 - 1 / ratios[0])), uw(lvt * (1 - 1 / ratios[1]))])
    total_slvt = sum(value for (label, vt), value in leakage.items() if vt == "SL")
    total_lvt = sum(value for (label, vt), value in leakage.items() if vt == "L")
    rows.append(["all", f"{sum(v for (l, vt), v in counts.items() if vt == 'SL'):,} / {uw(total_slvt)}",
                 f"{sum(v for (l, vt), v in counts.items() if vt == 'L'):,} / {uw(total_lvt)}",
                 f"{sum(v for (l, vt), v in counts.items() if vt == 'R'):,} / "
                 f"{uw(sum(v for (l, vt), v in leakage.items() if vt == 'R'))}",
                 uw(total_slvt * (1 - 1 / ratios[0])), uw(total_lvt * (1 - 1 / ratios[1]))])
    table(lines, f"Buffers and inverters of {level_name} off the clock network, by setup slack at SS",
          ["Worst setup slack through the cell", "SLVT, cells / uW", "LVT, cells / uW", "RVT, cells / uW",
           "SLVT to LVT saves, uW", "LVT to RVT saves, uW"], rows,
          "the session at SS (flow constraints, final SPEF) and ``power/instances.tsv``. The savings take "
          f"the kit's leakage ratios of {ratios[0]:.1f} (SLVT to LVT) and {ratios[1]:.1f} (LVT to RVT) for a "
          "buffer of the same drive")

    # Origins of the SLVT buffers
    by_origin = collections.Counter()
    for name in slacks_ss:
        if flavour(power[name][0]) == "SL":
            by_origin[re.sub(r" \(.*", "", origins.get(name, "clock network"))] += power[name][3]
    say(f"{level_name}: SLVT buffers and inverters leak by origin: " +
        ", ".join(f"{kind} {uw(value)} uW" for kind, value in by_origin.most_common()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    arguments = parser.parse_args()
    global SIGNOFF
    SIGNOFF = arguments.signoff

    lines = [".. Made by scripts/power/tables.py. Run make power-record to make it again.", ""]
    for corner in ("SS", "TT"):
        voltage, temperature = liberty_corner(corner)
        say(f"{corner} Liberty: {voltage} V, {temperature} C")
    if liberty_corner("SS") != (0.63, 100.0):
        fail("the SS Liberty is not at 0.63 V and 100 C")

    say("reading sign-off's instances.tsv")
    power = {level: read_power(level) for level in ("dpa_tile", "dpa_top-eco")}
    clocks = {level: read_clock(arguments.sessions, level) for level in ("dpa_tile", "dpa_top")}
    for level in clocks:
        say(f"{level}: {len(clocks[level])} cells on the clock network")

    figures = power_groups(lines, power)
    leakage_tables(lines, power, arguments.sessions, clocks)
    buffers = liberty_leakage("SS", ["BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_R"])
    ratios = (buffers["BUFx2_ASAP7_75t_SL"] / buffers["BUFx2_ASAP7_75t_L"],
              buffers["BUFx2_ASAP7_75t_L"] / buffers["BUFx2_ASAP7_75t_R"])
    for level, final_level in (("dpa_top", "dpa_top-eco"), ("dpa_tile", "dpa_tile")):
        lines.append(f"Origins and slacks of {final_level}")
        lines.append("-" * len(lines[-1]))
        lines.append("")
        origins, final = origin_tables(lines, arguments.build, power, level, final_level)
        drivers, inputs = trace_nets(lines, arguments.sessions, level, final_level, origins, final, clocks[level])
        slacks_ss = read_slacks(arguments.sessions, level, "SS", "max")
        slacks_ff = read_slacks(arguments.sessions, level, "FF", "min")
        swap_table(lines, final_level, origins, slacks_ss, power[final_level], ratios)
        hold_evidence(lines, final_level, origins, slacks_ff, power[final_level], inputs, drivers)

    arguments.out.write_text("\n".join(lines))
    say(f"wrote {arguments.out}")
    print("tables: PASS")


if __name__ == "__main__":
    main()
