#!/usr/bin/env python3
"""Tables of the trial builds of the top of release 1.3, from their folders.

For each trial (TRIAL=FOLDER) it reads the stage DEF files and logs that
scripts/area/trial.sh left: the placed cells by origin and their area
(cell_origins.py), the hold buffers, the load_slew and timing-driven
placement buffers, the buffers of scan_en's tree, the routed wire length and
the flow's routed setup at SS and hold at FF, and, where the trial saved its
built tree, the hold paths under the margin that scripts/area/hold_paths.tcl
found (hold_paths.log in the trial's folder). A missing file or line stops it.

usage: trials_table.py --synth NETLIST --lef LEF... --out FILE NAME=FOLDER...
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import cell_origins  # noqa: E402


def fail(text):
    print(f"trials_table: FAIL, {text}")
    sys.exit(1)


def grep(path, pattern):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{path} has no line matching {pattern!r}")
    return match


def scan_enable_tree(def_path):
    """Buffers and inverters between the port scan_en and its loads"""
    text = Path(def_path).read_text()
    comps = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS", text, re.S).group(1)
    master = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", comps, re.M))
    nets = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S).group(1)
    pins_of = {}
    for entry in nets.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            head = re.split(r"\+ (?:ROUTED|USE)", entry)[0]
            pins_of[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    out_net = {}
    for net, pins in pins_of.items():
        for inst, pin in pins:
            if pin == "Y":
                out_net[inst] = net
    front = [net for net, pins in pins_of.items() if ("PIN", "scan_en") in pins]
    if not front:
        fail(f"{def_path} has no net on the port scan_en")
    buffers = 0
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in pins_of[net]:
            if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", master.get(inst, "")):
                buffers += 1
                if inst in out_net:
                    front.append(out_net[inst])
    return buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("trials", nargs="+")
    arguments = parser.parse_args()

    header = ["Trial", "Cells", "Area, um2", "Hold", "Repair at route", "Setup repair", "scan_en tree",
              "Wire, mm", "Setup SS, ps", "Hold FF, ps"]
    rows = []
    hold_lines = []
    stopped = []
    for entry in arguments.trials:
        name, folder = entry.split("=", 1)
        stages = Path(folder) / "dpa_top"
        final = stages / "final" / "dpa_top.def"
        if not final.exists():
            # A trial that stopped is counted at its last saved stage, and
            # the first error line of the stage that stopped it is quoted
            saved = [stage for stage in ("clock", "place") if (stages / stage / "dpa_top.def").exists()]
            if not saved:
                fail(f"trial {name} in {folder} saved no stage")
            last = next(stage for stage in ("route", "eco", "final") if not (stages / stage / "dpa_top.def").exists())
            error = grep(stages / last / f"{last}.log", r"^Error: (.*)$").group(1)
            final = stages / saved[0] / "dpa_top.def"
            stopped.append(f"Trial {name} stopped in its {last} stage ({error}); its figures are those of its "
                           f"{saved[0]} stage.")
        counts, area = cell_origins.count(stages, final, arguments.synth, arguments.lef)
        cells = sum(counts.values())

        def origin_sum(prefix):
            return sum(number for (kind, _), number in counts.items() if kind.startswith(prefix))
        if final.parent.name == "final":
            wire = float(grep(stages / "route" / "route.log", r"^Total wire length = ([\d.]+) um\.").group(1))
            setup = grep(stages / "final" / "final.log", r"^timing: final at SS, setup wns ([-\d.]+) ps").group(1)
            hold = grep(stages / "final" / "final.log", r"^timing: final at FF, setup wns [-\d.]+ ps tns [-\d.]+ ps, "
                        r"hold wns ([-\d.]+) ps").group(1)
            wire = f"{wire / 1000:.1f}"
        else:
            wire = setup = hold = "-"
        rows.append([name, f"{cells:,}", f"{sum(area.values()):,.1f}", f"{origin_sum('hold repair'):,}",
                     f"{origin_sum('repair_design (route)'):,}" if wire != "-" else "-", f"{origin_sum('setup repair'):,}",
                     f"{scan_enable_tree(final):,}", wire, setup, hold])
        paths = Path(folder) / "hold_paths.log"
        if paths.exists():
            found = [line.split("hold_paths: ", 1)[1] for line in paths.read_text().splitlines()
                     if line.startswith("hold_paths: ")]
            if len(found) < 3:
                fail(f"{paths} holds no table")
            hold_lines.append((name, found))

    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. Generated by scripts/area/trials_table.py (make area-record); do not edit.", "",
             "Trial builds", "~~~~~~~~~~~~", "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)) for row in rows]
    lines += [rule, ""] + stopped + ([""] if stopped else [])
    for name, found in hold_lines:
        lines += [f"Hold paths of {name} before hold repair", "", "::", ""] + [f"  {line}" for line in found] + [""]
    Path(arguments.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
