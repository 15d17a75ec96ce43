#!/usr/bin/env python3
"""Picture of a level's spare clusters: the outline, the tiles, the registers and each spare by kind."""
import argparse
import csv
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0x404040, "tile": 0x606070, "register": 0x8a8a8a, "logic": 0xffd040, "select": 0xff8c20,
           "inverter_buffer": 0x40d0ff, "tie": 0xffffff, "hold": 0xb0b0b0, "flop": 0xff3030, "used": 0x30ff60}
REGISTER = re.compile(r"- (\S+) (SDFH\w+|DFF\w+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the routed level's DEF")
    parser.add_argument("--spares", type=Path, required=True, help="the spare list that the spare check wrote")
    parser.add_argument("--tile-lef", type=Path, help="the tile's abstract, for its size, at the top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--grow", type=float, default=0.4, help="microns added round each spare")
    parser.add_argument("--window", type=float, nargs=4, metavar=("WEST", "SOUTH", "EAST", "NORTH"),
                        help="the box in microns to draw, the whole die if not given")
    args = parser.parse_args()

    text = args.def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # TILES
    if args.tile_lef:
        width, height = (float(v) for v in re.search(r"MACRO rxdsp_tile.*?SIZE ([\d.]+) BY ([\d.]+)",
                                                      args.tile_lef.read_text(), re.S).groups())
        for x, y in re.findall(r"- \S+ rxdsp_tile \+ \w+ \( (-?\d+) (-?\d+) \)", text):
            top.shapes(layers["tile"]).insert(db.Box(int(x), int(y), int(x) + round(width * units),
                                                     int(y) + round(height * units)))

    # REGISTERS
    registers = 0
    dot = round(0.25 * units)
    for name, _, x, y in REGISTER.findall(text):
        if "spare_" in name:
            continue
        top.shapes(layers["register"]).insert(db.Box(int(x), int(y), int(x) + dot, int(y) + dot))
        registers += 1

    # SPARES
    grow = args.grow
    counts = {}
    with args.spares.open() as handle:
        for row in csv.DictReader(handle):
            kind = "hold" if "_hold_" in row["instance"] else row["kind"]
            # A spare that a metal fix has taken is drawn apart, whatever its kind
            if row.get("state") == "used":
                kind = "used"
            x, y = float(row["x_um"]), float(row["y_um"])
            box = db.DBox(x - grow, y - grow, x + grow, y + grow)
            top.shapes(layers[kind]).insert(box.to_itype(layout.dbu))
            counts[kind] = counts.get(kind, 0) + 1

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
    west, south, east, north = (v / units for v in die)
    if args.window:
        west, south, east, north = args.window
    view.zoom_box(db.DBox(west, south, east, north))
    pixels = int(args.width * (north - south) / (east - west)) + 1
    view.save_image(str(args.out), args.width, pixels)
    drawn = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"spare picture: {registers} registers and the spares ({drawn}) drawn in {args.out}")


if __name__ == "__main__":
    main()
