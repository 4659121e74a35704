#!/usr/bin/env python3
# ==============================================================================
# spare_table.py - table of the spare cell modules
# ==============================================================================
"""Writes the spare cells of a routed DEF as a table for the next ECO, one
row a cell, and prints the figures of the modules.

Usage: spare_table.py DEF CSV PREFIX REACH_UM LEF...

A spare cell's input is free when it sits on one of its module's tie nets,
and its output when no net holds it. The figures are the modules, cells,
area, free pins by kind, and the standard cell farthest (Manhattan) from the
centre of its nearest module. A line of the DEF that can't be read stops
the script.
"""

import collections
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.M)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FILL = ("FILLER", "DECAP", "TAPCELL")


def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = text.find("\nEND %s" % name)
    if not start or end < 0:
        sys.exit("spare_table: no %s section" % name)
    return text[start.end():end]


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    def_path, csv_path, prefix, reach = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    sizes, directions = read_lefs(sys.argv[5:])
    text = open(def_path).read()
    units = UNITS.search(text)
    if not units:
        sys.exit("spare_table: no units in %s" % def_path)
    dbu = int(units.group(1))

    # ---- Cells ---------------------------------------------------------------
    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.search(statement)
        if not match:
            sys.exit("spare_table: unread component: %r" % statement.strip()[:100])
        name, master, _, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit("spare_table: no size for %s" % master)
        cells[name] = (master, int(x) / dbu, int(y) / dbu, orient)

    # ---- Nets of the spare pins ----------------------------------------------
    pin_nets = {}
    for statement in section(text, "NETS").split(";"):
        if not statement.strip():
            continue
        head = statement.split("+", 1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            sys.exit("spare_table: unread net: %r" % statement.strip()[:100])
        if prefix not in head:
            continue
        for instance, pin in CONNECTION.findall(head[match.end():]):
            if instance.startswith(prefix):
                pin_nets[(instance, pin)] = match.group(1)

    # ---- Table ---------------------------------------------------------------
    modules = collections.defaultdict(list)
    for name in sorted(cells):
        if name.startswith(prefix):
            modules[name[len(prefix):].split("_", 1)[0]].append(name)
    if not modules:
        sys.exit("spare_table: no cell named %s*" % prefix)

    free = collections.Counter()
    area = 0.0
    centres = {}
    rows = []
    for number in sorted(modules):
        members = modules[number]
        points = []
        for name in members:
            master, x, y, _ = cells[name]
            width, height = sizes[master]
            points.append((x + width / 2, y + height / 2))
        centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for name in members:
            master, x, y, orient = cells[name]
            width, height = sizes[master]
            area += width * height
            high, low, outputs, used = [], [], [], []
            for pin, direction in sorted(directions[master].items()):
                net = pin_nets.get((name, pin))
                if direction == "INPUT":
                    if net == "%s%s_tie_high" % (prefix, number):
                        high.append(pin)
                    elif net == "%s%s_tie_low" % (prefix, number):
                        low.append(pin)
                    else:
                        used.append(pin)
                elif net is None:
                    outputs.append(pin)
                elif not name.endswith(("_tiehi_0", "_tielo_0")):
                    used.append(pin)
            kind = "tie" if name.endswith(("_tiehi_0", "_tielo_0")) else "spare"
            state = "used" if used else "free"
            if kind == "spare" and state == "free":
                free["inputs tied high"] += len(high)
                free["inputs tied low"] += len(low)
                free["open outputs"] += len(outputs)
                free["free cells"] += 1
            elif kind == "spare":
                free["cells in use"] += 1
            rows.append("%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%s,%s,%s,%s,%s" % (
                number, name, master, centres[number][0], centres[number][1], x, y, orient,
                " ".join(high), " ".join(low), " ".join(outputs), state if kind == "spare" else kind))

    with open(csv_path, "w") as table:
        table.write("# Generated by scripts/spare_table.py from the routed DEF; one row a cell, places in um\n")
        table.write("module,cell,master,module_x,module_y,x,y,orient,tied_high,tied_low,open_outputs,state\n")
        table.write("\n".join(rows) + "\n")

    # ---- Reach ---------------------------------------------------------------
    farthest, farthest_cell = 0.0, None
    beyond = 0
    points = list(centres.values())
    for name, (master, x, y, _) in cells.items():
        if name.startswith(prefix) or master.startswith(FILL) or sizes[master][1] > 0.27 + 1e-6:
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        distance = min(abs(cx - px) + abs(cy - py) for px, py in points)
        if distance > reach:
            beyond += 1
        if distance > farthest:
            farthest, farthest_cell = distance, (name, cx, cy)

    spare_cells = sum(len(members) for members in modules.values())
    print("modules                 %6d" % len(modules))
    print("cells                   %6d" % spare_cells)
    print("area (um2)              %9.2f" % area)
    for kind in ("free cells", "cells in use", "inputs tied high", "inputs tied low", "open outputs"):
        print("%-23s %6d" % (kind, free[kind]))
    print("farthest cell (um)      %9.2f  %s at (%.2f, %.2f)" % (farthest, *farthest_cell))
    print("cells beyond %4.1f um    %6d" % (reach, beyond))


if __name__ == "__main__":
    main()
