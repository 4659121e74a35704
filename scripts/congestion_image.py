#!/usr/bin/env python3
# ==============================================================================
# congestion_image.py - picture of global-route congestion
# ==============================================================================
"""Draws the gcell edges that the global router reports over the routing
reserve, on the die outline and the macros of the routed DEF.

Usage: congestion_image.py DEF CONGESTION_REPORT PNG [WIDTH]

Each edge is a box coloured by its excess over the reserve (usage minus
capacity): yellow for 1 or 2 tracks, orange for 3, red for 4 and more. A
report line that can't be read stops the script.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeregfile_64x64": (8.36, 28.0),
    "fakeram7_256x32": (8.36, 42.0),
    "fakeram7_128x64": (16.72, 21.6),
}


def save_picture(layout, layers, styles, die, png, width):
    """Draws the layers in the given styles (frame, fill, dither pattern) on
    a white ground, framed by the die with 2 um around it."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, (frame, fill, pattern) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[name] + 1}/0"
        properties.source_layer_index = layers[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*die).enlarged(2.0))
    height = int(width * (die[3] - die[1] + 4.0) / (die[2] - die[0] + 4.0))
    view.save_image(png, width, height)


def main():
    def_file, report_file, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
    text = open(def_file).read()
    dbu = int(UNITS.search(text).group(1))
    die = [int(value) / dbu for value in DIE.search(text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "macro", "over_2", "over_3", "over_4"], start=1)}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    box("die", *die)

    # ---- Macros --------------------------------------------------------------
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for _, master, x, y, orient in PLACED.findall(components):
        if master in MACRO_SIZES:
            w, h = MACRO_SIZES[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            box("macro", int(x) / dbu, int(y) / dbu, int(x) / dbu + w, int(y) / dbu + h)

    # ---- Edges over the reserve ----------------------------------------------
    edges = 0
    for entry in open(report_file).read().split("violation type:")[1:]:
        comment, bbox = COMMENT.search(entry), BOX.search(entry)
        if not comment or not bbox:
            sys.exit(f"congestion_image: unreadable report entry: {entry[:80]!r}")
        excess = int(comment.group(2)) - int(comment.group(1))
        layer = "over_4" if excess >= 4 else "over_3" if excess == 3 else "over_2"
        box(layer, *[float(value) for value in bbox.groups()])
        edges += 1

    # ---- Picture -------------------------------------------------------------
    save_picture(layout, layers, {
        "die": (0x404040, 0x404040, 1),
        "macro": (0x9090c0, 0x9090c0, 0),
        "over_2": (0xe0c000, 0xe0c000, 0),
        "over_3": (0xf08000, 0xf08000, 0),
        "over_4": (0xd00000, 0xd00000, 0),
    }, die, png, width)
    print(f"{edges} edges over the reserve drawn to {png}")


if __name__ == "__main__":
    main()
