#!/usr/bin/env python3
"""Check that a layout keeps the floorplan of another, from their DEF files.

The top of release 1.3 is placed and routed again on release 1.1's floorplan.
This compares the two DEF files: the die area, the rows, every signal pin
(layer, shape, place, orientation and status), every macro (master, place and
orientation) and the power grid, which is the whole SPECIALNETS section.
Standard cells, signal wires and the order of sections may differ. It prints
one line for each part and ends with 'same_floorplan: PASS' or exits 1 with
'same_floorplan: FAIL'. A DEF that lacks a section fails.

usage: same_floorplan.py START.def LAYOUT.def
"""

import re
import sys

MACRO_MASTERS = re.compile(r"^(dpa_tile|fakeram)")


def section(text, name, path):
    match = re.search(rf"\n{name} (\d+) ;\n(.*?)\nEND {name}\b", text, re.S)
    if not match:
        raise SystemExit(f"same_floorplan: FAIL, {path} has no {name} section")
    return match.group(2)


def read(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"\nDIEAREA (.*?) ;", text)
    if not die:
        raise SystemExit(f"same_floorplan: FAIL, {path} has no DIEAREA")
    rows = sorted(re.findall(r"\nROW \S+ (.*?) ;", text))
    pins = {}
    for entry in section(text, "PINS", path).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        pins[name.group(1)] = " ".join(re.findall(r"\+ (?:LAYER|PLACED|FIXED) [^+]*", entry)).split()
    macros = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section(text, "COMPONENTS", path)):
        name, master, x, y, orient = match.groups()
        if MACRO_MASTERS.match(master):
            macros[name] = (master, x, y, orient)
    grid = section(text, "SPECIALNETS", path)
    return {"die": die.group(1).split(), "rows": rows, "pins": pins, "macros": macros, "grid": grid}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    start, layout = (read(path) for path in sys.argv[1:])
    failures = 0

    def result(ok, text):
        nonlocal failures
        print(f"same_floorplan: {'pass' if ok else 'FAIL'}  {text}")
        failures += 0 if ok else 1

    result(start["die"] == layout["die"], f"die area {' '.join(layout['die'])}")
    result(start["rows"] == layout["rows"], f"{len(layout['rows'])} rows, {len(start['rows'])} in the start")
    moved = sorted(name for name in start["pins"].keys() | layout["pins"].keys()
                   if start["pins"].get(name) != layout["pins"].get(name))
    result(not moved, f"{len(layout['pins'])} signal pins, {len(moved)} differ{': ' + ', '.join(moved[:5]) if moved else ''}")
    moved = sorted(name for name in start["macros"].keys() | layout["macros"].keys()
                   if start["macros"].get(name) != layout["macros"].get(name))
    result(len(layout["macros"]) > 0 and not moved,
           f"{len(layout['macros'])} macros, {len(moved)} differ{': ' + ', '.join(moved[:5]) if moved else ''}")
    result(start["grid"] == layout["grid"],
           f"power grid: {len(layout['grid'].splitlines())} lines of special nets, "
           f"{'equal to' if start['grid'] == layout['grid'] else 'unlike'} the start's")
    if failures:
        print(f"same_floorplan: FAIL, {failures} parts differ from {sys.argv[1]}")
        sys.exit(1)
    print("same_floorplan: PASS")


if __name__ == "__main__":
    main()
