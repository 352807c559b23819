#!/usr/bin/env python3
"""Threshold flavour picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"SL": 0xE04040, "L": 0xE0C040, "R": 0x4070C0, "macro": 0xC8C8C8}


def fail(text):
    print(f"vt_picture: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for their sizes")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    # Read the cell sizes from the LEFs
    sizes = {}
    for lef in arguments.lef:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

    # Read the die and the placed cells from the DEF
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("TOP")
    layers = {flavour: layout.layer(index + 1, 0) for index, flavour in enumerate(COLOURS)}
    outline = layout.layer(100, 0)
    corners = [db.Point(die[0], die[1]), db.Point(die[2], die[1]), db.Point(die[2], die[3]), db.Point(die[0], die[3]),
               db.Point(die[0], die[1])]
    top.shapes(outline).insert(db.Path(corners, units // 2))
    counts = dict.fromkeys(COLOURS, 0)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        master = match.group(2)
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        kind = flavour.group(1) if flavour else "macro"
        width, height = sizes[master]
        x, y = int(match.group(3)), int(match.group(4))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers[kind]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
        counts[kind] += 1
    if sum(counts.values()) == counts["macro"]:
        fail(f"no placed standard cell in {arguments.def_file}")
    print(f"vt_picture: {counts['SL']} SLVT cells in red, {counts['L']} LVT in yellow, {counts['R']} RVT in blue, "
          f"{counts['macro']} macros in grey")

    # Draw each flavour in its colour on white, with the die's outline
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for flavour, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{flavour_number(flavour)}/0@1"
        properties.fill_color = COLOURS[flavour]
        properties.frame_color = COLOURS[flavour]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0@1"
    frame.frame_color = 0x000000
    frame.fill_color = 0x000000
    frame.dither_pattern = 0
    view.insert_layer(view.end_layers(), frame)
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.picture, arguments.width, height)
    print(f"vt_picture: wrote {arguments.picture}")


def flavour_number(flavour):
    return list(COLOURS).index(flavour) + 1


if __name__ == "__main__":
    main()
