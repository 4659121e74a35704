#!/usr/bin/env python3
# ==============================================================================
# spares_image.py - picture of the spare modules over the placement
# ==============================================================================
"""Draws the standard cells of a routed DEF in grey, the cells whose names
start with the prefix in red, the macros in blue and the gcell edges of a
congestion report in orange.

Usage: spares_image.py DEF CONGESTION_REPORT PREFIX PNG [WIDTH]
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeregfile_64x64": (8.36, 28.0),
    "fakeram7_256x32": (8.36, 42.0),
    "fakeram7_128x64": (16.72, 21.6),
}
ROW = 0.27


def main():
    def_file, report_file, prefix, png = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) > 5 else 800
    text = open(def_file).read()
    dbu = int(UNITS.search(text).group(1))
    die = [int(value) / dbu for value in DIE.search(text).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "cell", "macro", "hot", "spare"], start=1)}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    box("die", *die)

    # ---- Cells and macros ----------------------------------------------------
    # Cells are drawn one row high and 0.3 um wide, which is enough at the
    # picture's scale; spare cells are drawn twice that size to stand out.
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = 0
    for name, master, x, y, orient in PLACED.findall(components):
        x, y = int(x) / dbu, int(y) / dbu
        if master in MACRO_SIZES:
            w, h = MACRO_SIZES[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            box("macro", x, y, x + w, y + h)
        elif name.startswith(prefix):
            box("spare", x - 0.15, y - ROW / 2, x + 0.45, y + 1.5 * ROW)
            spares += 1
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            box("cell", x, y, x + 0.3, y + ROW)
    if spares == 0:
        sys.exit("spares_image: no cell named %s*" % prefix)

    # ---- Edges over the reserve ----------------------------------------------
    entries = open(report_file).read().split("violation type:")[1:]
    for entry in entries:
        bbox = BOX.search(entry)
        if not bbox:
            sys.exit(f"spares_image: unreadable report entry: {entry[:80]!r}")
        box("hot", *[float(value) for value in bbox.groups()])

    # ---- Picture -------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {
        "die": (0x404040, 0x404040, 1),
        "cell": (0xd0d0d0, 0xd0d0d0, 0),
        "macro": (0x9090c0, 0x9090c0, 0),
        "hot": (0xf08000, 0xf08000, 0),
        "spare": (0xd00000, 0xd00000, 0),
    }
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
    print(f"{spares} spare cells and {len(entries)} edges over the reserve drawn to {png}")


if __name__ == "__main__":
    main()
