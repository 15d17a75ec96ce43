#!/usr/bin/env python3
"""Picture of an ECO: the outline, the tiles, and the cells that the ECO added and removed."""
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x404040, "tile": 0x606070, "removed": 0x3090ff, "added": 0xff4040}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the changed layout's DEF")
    parser.add_argument("--tile-lef", type=Path, required=True, help="the tile's abstract, for its size")
    parser.add_argument("--changes", type=Path, required=True, help="boxes of added and removed cells")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=3000, help="picture width in pixels")
    parser.add_argument("--grow", type=float, default=0.6, help="microns added round each changed cell")
    args = parser.parse_args()

    text = args.def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tiles = [(int(x), int(y)) for x, y in re.findall(r"- \S+ rxdsp_tile \+ \w+ \( (-?\d+) (-?\d+) \)", text)]
    width, height = (float(v) for v in re.search(r"MACRO rxdsp_tile.*?SIZE ([\d.]+) BY ([\d.]+)",
                                                  args.tile_lef.read_text(), re.S).groups())

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    grow = int(args.grow * units)
    counts = {"added": 0, "removed": 0}
    for line in args.changes.read_text().splitlines():
        kind, *values = line.split()
        x1, y1, x2, y2 = (int(v) for v in values)
        top.shapes(layers[kind]).insert(db.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))
        counts[kind] += 1
    for x, y in tiles:
        top.shapes(layers["tile"]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for index, (name, colour) in enumerate(COLOURS.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*(v / units for v in die)))
    pixels = int(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 1
    view.save_image(str(args.out), args.width, pixels)
    print(f"eco picture: {counts['added']} added and {counts['removed']} removed cells drawn in {args.out}")


if __name__ == "__main__":
    main()
