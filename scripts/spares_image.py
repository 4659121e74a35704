#!/usr/bin/env python3
# ==============================================================================
# spares_image.py - picture of the spare modules over the placement
# ==============================================================================
"""Draws the standard cells of a routed DEF in grey, the cells whose names
start with the prefix in red, the macros in blue and the gcell edges of a
congestion report in orange.

Usage: spares_image.py DEF CONGESTION_REPORT PREFIX PNG [WIDTH]
"""

import sys

import klayout.db as db

from congestion_image import BOX, DIE, MACRO_SIZES, PLACED, UNITS, save_picture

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
    save_picture(layout, layers, {
        "die": (0x404040, 0x404040, 1),
        "cell": (0xd0d0d0, 0xd0d0d0, 0),
        "macro": (0x9090c0, 0x9090c0, 0),
        "hot": (0xf08000, 0xf08000, 0),
        "spare": (0xd00000, 0xd00000, 0),
    }, die, png, width)
    print(f"{spares} spare cells and {len(entries)} edges over the reserve drawn to {png}")


if __name__ == "__main__":
    main()
