#!/usr/bin/env python3
"""Static drop of the top over the registrations of its bump grids"""

import argparse
import hashlib
import importlib.util
import json
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

BUMP_POINTS = Path("flow/dpa_top/bump_points.py")
RAILS = ("VDD", "VSS")


def say(text):
    print(f"ir-sweep: {text}", flush=True)


def fail(text):
    print(f"ir-sweep: FAIL, {text}", flush=True)
    sys.exit(1)


def load_bump_points():
    spec = importlib.util.spec_from_file_location("bump_points", BUMP_POINTS)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def offset_name(value):
    return f"{value:g}"


def read_table(path, columns=None):
    """Rows of a tab-separated file with a header, as dictionaries."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    if columns and not set(columns) <= set(header):
        fail(f"{path} lacks the columns {sorted(set(columns) - set(header))}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def grid(low, high, step):
    """Offsets from low up to but not including high, step apart."""
    count = math.ceil((high - low) / step - 1e-9)
    return [round(low + step * index, 6) for index in range(count)]


def plan(args):
    """Write the feed points of each registration and split them into parts."""
    bumps = load_bump_points()
    text = Path(args.def_file).read_text()
    straps, units = bumps.m9_straps(text)
    width, height = bumps.die_size(text, units)
    radius = args.pad / 2
    out = Path(args.out)
    (out / "sources").mkdir(parents=True, exist_ok=True)

    # list the offsets of each rail
    offsets = {}
    if args.around:
        worst = {}
        for row in read_table(args.around, ["net", "dx_um", "dy_um", "drop_mv"]):
            if row["net"] not in worst or float(row["drop_mv"]) > float(worst[row["net"]]["drop_mv"]):
                worst[row["net"]] = row
        for net in RAILS:
            if net not in worst:
                fail(f"{args.around} has no {net} row")
            centre_x, centre_y = float(worst[net]["dx_um"]), float(worst[net]["dy_um"])
            steps = grid(-args.span, args.span + args.step / 2, args.step)
            offsets[net] = sorted({(round((centre_x + x) % args.pitch, 6), round((centre_y + y) % args.pitch, 6))
                                   for x in steps for y in steps})
            say(f"{net} refined about ({centre_x:g}, {centre_y:g}), {worst[net]['drop_mv']} mV")
    else:
        steps = grid(0.0, args.pitch, args.step)
        offsets = {net: [(x, y) for x in steps for y in steps] for net in RAILS}

    # leave out what an earlier stage ran
    done = set()
    for table in args.skip:
        done |= {(row["net"], float(row["dx_um"]), float(row["dy_um"])) for row in read_table(table)}

    # write each registration's sources for the analysis
    starts = bumps.grid_starts(args.pitch)
    jobs = []
    for net in RAILS:
        if net not in straps:
            fail(f"{net} has no M9 straps in {args.def_file}")
        volts = args.supply if net == "VDD" else 0.0
        for dx, dy in offsets[net]:
            if (net, dx, dy) in done:
                continue
            start = (starts[net][0] + dx, starts[net][1] + dy)
            points, count = bumps.rail_points(net, straps[net], start, args.pitch, radius, width, height)
            name = out / "sources" / f"{net}_{offset_name(dx)}_{offset_name(dy)}.vsrc"
            name.write_text("".join(f"{x:.1f}, {y:.1f}, {args.size}, {volts}\n" for x, y in points))
            jobs.append((net, dx, dy, count, len(points), name))
    if not jobs:
        fail("no registration left to run")

    # deal the registrations out to the parts in turn
    with open(out / "jobs.tsv", "w") as table:
        table.write("net\tdx_um\tdy_um\tbumps\tpoints\tpart\n")
        for index, (net, dx, dy, count, points, name) in enumerate(jobs):
            table.write(f"{net}\t{offset_name(dx)}\t{offset_name(dy)}\t{count}\t{points}\t{index % args.parts}\n")
    for part in range(args.parts):
        with open(out / f"part_{part}.jobs", "w") as listing:
            for net, dx, dy, count, points, name in jobs[part::args.parts]:
                listing.write(f"{net} {offset_name(dx)} {offset_name(dy)} {name.resolve()}\n")
    fewest = {net: min((job[3] for job in jobs if job[0] == net), default=0) for net in RAILS}
    say(f"{len(jobs)} registrations in {args.parts} parts at {args.step:g} um in {out}; "
        f"fewest bumps VDD {fewest['VDD']}, VSS {fewest['VSS']}")


def instance_power(args):
    """Write each instance's power as the sign-off command's ir check takes it."""
    run = Path(args.run)
    rows = read_table(run / "power" / "instances.tsv", ["instance", "cell", "total_w"])
    limits = tomllib.loads(Path(args.limits).read_text())
    macro_w = {cell: milliwatts * 1e-3 for cell, milliwatts in limits.get("power", {}).get("macro_mw", {}).items()}
    for cell, block_run in args.block:
        if not Path(block_run, "report.json").is_file():
            fail(f"{block_run} has no report.json for the power of {cell}")
        block = json.loads(Path(block_run, "report.json").read_text())
        macro_w[cell] = figure(block, "power_mw", block_run) * 1e-3

    # check that the run read this very layout
    exported = run / "layout" / "final.def"
    if not exported.is_file():
        fail(f"{run} has no exported layout to compare with {args.def_file}")
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    if hashlib.sha256(exported.read_bytes()).hexdigest() != digest:
        fail(f"{run} judged another layout than {args.def_file}")
    say(f"{run} judged {args.def_file}, sha256 {digest[:12]}")

    # add each macro's stated power to its own table row
    total = 0.0
    added = {}
    with open(args.out, "w") as table:
        table.write("instance\tpower_w\n")
        for row in rows:
            watts = float(row["total_w"]) + macro_w.get(row["cell"], 0.0)
            if row["cell"] in macro_w:
                added[row["cell"]] = added.get(row["cell"], 0) + 1
            if watts > 0:
                table.write(f"{row['instance']}\t{watts!r}\n")
            total += watts
    for cell in macro_w:
        if cell not in added:
            fail(f"no instance of {cell} in {run}/power/instances.tsv")
    say(f"{len(rows)} instances, {total * 1e3:.3f} mW, of which "
        + ", ".join(f"{added[cell]} x {macro_w[cell] * 1e3:.3f} mW added in {cell}" for cell in sorted(added)))


def figure(report, name, run):
    """A figure of a sign-off report."""
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{run}/report.json has no figure {name}")
    return value


def signoff_drops(run, net, supply):
    """A rail's worst pin in a sign-off run's own voltage file, in mV."""
    path = Path(run) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    worst, where = None, None
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        fields = line.split(",")
        volts = float(fields[5])
        drop = volts if net == "VSS" else supply - volts
        if worst is None or drop > worst:
            worst, where = drop, fields[0]
    if worst is None:
        fail(f"{path} holds no pin")
    return worst * 1e3, where


def signoff_points(run, net):
    """Centres of the feed squares of a rail in a sign-off run's own ir script, in um."""
    path = Path(run) / "ir" / f"{net}.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    boxes = re.findall(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', path.read_text())
    if not boxes:
        fail(f"{path} holds no M9 source")
    return {(round((int(a) + int(c)) / 2000, 1), round((int(b) + int(d)) / 2000, 1)) for a, b, c, d in boxes}


def collect(args):
    """Join the parts' figures to the plan, and judge the worst of each rail."""
    rows = []
    for stage in args.stages:
        stage = Path(stage)
        planned = read_table(stage / "jobs.tsv", ["net", "dx_um", "dy_um", "bumps", "points", "part"])
        figures = {}
        for part in sorted({row["part"] for row in planned}):
            for row in read_table(stage / f"part_{part}.tsv", ["net", "dx_um", "dy_um", "drop_mv", "instance"]):
                figures[(row["net"], row["dx_um"], row["dy_um"])] = row
        for row in planned:
            key = (row["net"], row["dx_um"], row["dy_um"])
            if key not in figures:
                fail(f"no figure for {row['net']} at ({row['dx_um']}, {row['dy_um']}) in {stage}")
            try:
                drop_mv = float(figures[key]["drop_mv"])
            except ValueError:
                fail(f"unreadable figure for {row['net']} at ({row['dx_um']}, {row['dy_um']}) in {stage}")
            if not math.isfinite(drop_mv) or drop_mv <= 0:
                fail(f"{row['net']} at ({row['dx_um']}, {row['dy_um']}) gives {drop_mv} mV")
            rows.append({**row, "drop_mv": drop_mv, "instance": figures[key]["instance"], "stage": stage.name})

    # write the table of every registration
    rows.sort(key=lambda row: (row["net"], float(row["dx_um"]), float(row["dy_um"])))
    with open(args.table, "w") as table:
        table.write("net\tdx_um\tdy_um\tbumps\tpoints\tdrop_mv\tdrop_pct\tinstance\tstage\n")
        for row in rows:
            table.write(f"{row['net']}\t{row['dx_um']}\t{row['dy_um']}\t{row['bumps']}\t{row['points']}\t"
                        f"{row['drop_mv']:.3f}\t{100 * row['drop_mv'] / (1e3 * args.supply):.3f}\t"
                        f"{row['instance']}\t{row['stage']}\n")
    say(f"{len(rows)} registrations written to {args.table}")

    # report the worst and the committed registration of each rail
    over = []
    for net in RAILS:
        rail = [row for row in rows if row["net"] == net]
        if not rail:
            fail(f"no {net} registration in the table")
        worst = max(rail, key=lambda row: row["drop_mv"])
        percent = 100 * worst["drop_mv"] / (1e3 * args.supply)
        say(f"{net} worst at ({worst['dx_um']}, {worst['dy_um']}): {worst['drop_mv']:.3f} mV, {percent:.3f}% "
            f"at {worst['instance']}, {worst['bumps']} bumps")
        committed = [row for row in rail if float(row["dx_um"]) == 0 and float(row["dy_um"]) == 0]
        if committed:
            row = committed[0]
            say(f"{net} committed at (0, 0): {row['drop_mv']:.3f} mV, "
                f"{100 * row['drop_mv'] / (1e3 * args.supply):.3f}% at {row['instance']}")
        if args.limit_pct is not None and percent > args.limit_pct:
            over.append(f"{net} {percent:.3f}%")
    # compare the committed registration with the sign-off run's own figures
    if args.signoff:
        for net in RAILS:
            committed = [row for row in rows if row["net"] == net and float(row["dx_um"]) == 0
                         and float(row["dy_um"]) == 0]
            if not committed:
                fail(f"the sweep has no {net} figure at (0, 0) to compare with {args.signoff}")
            row = committed[0]
            sources = Path(args.stages[0]) / "sources" / f"{net}_0_0.vsrc"
            ours = {(float(x), float(y)) for x, y, *rest in (line.split(",") for line in sources.read_text().splitlines())}
            if ours != signoff_points(args.signoff, net):
                fail(f"{args.signoff} fed {net} elsewhere than the sweep at (0, 0)")
            millivolts, instance = signoff_drops(args.signoff, net, args.supply)
            say(f"{net} calibration: sign-off {millivolts:.3f} mV ({100 * millivolts / (1e3 * args.supply):.4f}%) "
                f"at {instance}, sweep {row['drop_mv']:.3f} mV at {row['instance']}, "
                f"difference {row['drop_mv'] - millivolts:+.3f} mV")
    if over:
        fail(f"worst drop over the {args.limit_pct:g}% limit: {', '.join(over)}")
    if args.limit_pct is not None:
        say(f"every rail's worst drop within {args.limit_pct:g}%")


def write_bumps(args):
    """Write the worst registration of each rail as the sign-off sources."""
    worst = {}
    for row in read_table(args.table, ["net", "dx_um", "dy_um", "drop_mv", "drop_pct"]):
        if row["net"] not in worst or float(row["drop_mv"]) > float(worst[row["net"]]["drop_mv"]):
            worst[row["net"]] = row
    for net in RAILS:
        if net not in worst:
            fail(f"{args.table} has no {net} row")
    vdd, vss = worst["VDD"], worst["VSS"]
    command = [sys.executable, str(BUMP_POINTS), args.def_file, f"{args.pitch:g}", f"{args.pad:g}",
               "--vdd-offset", vdd["dx_um"], vdd["dy_um"], "--vss-offset", vss["dx_um"], vss["dy_um"]]
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stderr.write(result.stderr)
    if result.returncode != 0 or "sources.VDD" not in result.stdout or "sources.VSS" not in result.stdout:
        fail(f"{' '.join(command)} gave no sources")

    header = [
        "# dpa_top bump array of release 1.4 at its worst registration",
        "",
        "# feed points that model the core's bump array",
        f"# Written by scripts/power/ir_sweep.py through {BUMP_POINTS} from {args.def_file}",
        f"# at offsets VDD ({vdd['dx_um']}, {vdd['dy_um']}) um and VSS ({vss['dx_um']}, {vss['dy_um']}) um",
        f"# from the grids of releases 1.0 to 1.3: bumps at a {args.pitch:g} um pitch, each fed over a pad",
        f"# {args.pad:g} um across. The sweep in {Path(args.table).parent} gave {vdd['drop_pct']}% (VDD) and",
        f"# {vss['drop_pct']}% (VSS) there.",
        "[power]",
    ]
    Path(args.out).write_text("\n".join(header) + "\n" + result.stdout)
    say(f"{args.out} written at VDD ({vdd['dx_um']}, {vdd['dy_um']}) and VSS ({vss['dx_um']}, {vss['dy_um']})")


def main():
    parser = argparse.ArgumentParser(prog="ir_sweep.py")
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("plan")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--parts", type=int, required=True)
    step.add_argument("--step", type=float, required=True)
    step.add_argument("--pitch", type=float, default=60.0)
    step.add_argument("--pad", type=float, default=16.0)
    step.add_argument("--size", type=float, required=True)
    step.add_argument("--supply", type=float, required=True)
    step.add_argument("--around")
    step.add_argument("--span", type=float, default=3.0)
    step.add_argument("--skip", nargs="*", default=[])
    step.set_defaults(action=plan)

    step = commands.add_parser("power")
    step.add_argument("--run", required=True)
    step.add_argument("--limits", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "RUN"))
    step.add_argument("--out", required=True)
    step.set_defaults(action=instance_power)

    step = commands.add_parser("collect")
    step.add_argument("stages", nargs="+")
    step.add_argument("--table", required=True)
    step.add_argument("--supply", type=float, required=True)
    step.add_argument("--limit-pct", type=float)
    step.add_argument("--signoff")
    step.set_defaults(action=collect)

    step = commands.add_parser("bumps")
    step.add_argument("--table", required=True)
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--pitch", type=float, default=60.0)
    step.add_argument("--pad", type=float, default=16.0)
    step.add_argument("--out", required=True)
    step.set_defaults(action=write_bumps)

    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
