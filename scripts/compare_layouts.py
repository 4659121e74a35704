#!/usr/bin/env python3
# ==============================================================================
# compare_layouts.py - cells and nets changed between two DEFs
# ==============================================================================
"""Usage: compare_layouts.py OLD.def NEW.def [--fixed ports,clocks] [--list FILE]

Fill cells are those whose master starts with FILLER or DECAP. A fill cell
that changed its master or place counts as removed and added. A net is
rerouted when its pins are the same and its routed wires differ, and patched
when every old wire segment stands and the new ones are only patches (a
layer, one point and a rectangle), which the router adds to meet a spacing
or area rule; --fixed lists a patched net but does not fail on it. A port net
is joined to a PIN of either DEF, and a clock net is marked USE CLOCK in
either. Special nets, pin shapes, placement status and net options other than
USE are not compared. The list gives each changed cell and net, and for a
changed net its wire segments kept of the old total and its change of wire
length.

Exit status: 0, or 1 when --fixed names a kind of net that changed, or 2 when
a file can't be read as a DEF.
"""

import argparse
import re
import sys
from collections import Counter

FILL_PREFIXES = ("FILLER", "DECAP")
PATCH = re.compile(r"\S+ \(-?\d+ -?\d+\) RECT\(-?\d+ -?\d+ -?\d+ -?\d+\)")
SUMMARY = (
    "cells added", "cells removed", "cells moved", "cells retyped",
    "fill cells added", "fill cells removed",
    "nets added", "nets removed", "nets with pins changed", "nets rerouted", "nets patched",
    "port nets changed", "clock nets changed",
)

# ---- Statements that are read past ------------------------------------------
SIMPLE_STATEMENTS = {
    "VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
    "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT",
}
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT",
}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


class Net:
    __slots__ = ("pins", "clock", "port", "segments", "length")

    def __init__(self):
        self.pins = set()
        self.clock = False
        self.port = False
        self.segments = []
        self.length = 0


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.scale = 1
        self.cells = {}
        self.nets = {}
        self.pin_nets = set()


# ---- Reader -------------------------------------------------------------------
class Reader:
    def __init__(self, path):
        self.path = path
        self.number = 0
        try:
            self.handle = open(path, encoding="ascii")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")

    def fail(self, text):
        where = f"{self.path}:{self.number}" if self.number else self.path
        raise DefError(f"{where}: {text}")

    def lines(self):
        """Yields the tokens of each line that holds any."""
        try:
            for line in self.handle:
                self.number += 1
                tokens = line.split()
                if tokens and not tokens[0].startswith("#"):
                    yield tokens
        except UnicodeDecodeError:
            self.fail("not a text file, so not a DEF")

    def statement(self, tokens, lines):
        """Tokens up to and including the closing semicolon."""
        collected = list(tokens)
        while collected[-1] != ";":
            more = next(lines, None)
            if more is None:
                self.fail("file ends inside a statement")
            collected.extend(more)
        return collected


def integer(reader, token):
    try:
        return int(token)
    except ValueError:
        reader.fail(f"expected a number, found '{token}'")


def read_def(path):
    reader = Reader(path)
    layout = Layout(path)
    lines = reader.lines()
    sections = set()
    first = True
    for tokens in lines:
        keyword = tokens[0]
        if first and keyword not in SIMPLE_STATEMENTS | SKIPPED_SECTIONS | {"COMPONENTS", "PINS", "NETS"}:
            reader.fail(f"not a DEF (starts with '{keyword}')")
        first = False
        if keyword == "END" and tokens[1:2] == ["DESIGN"]:
            break
        if keyword in SIMPLE_STATEMENTS:
            statement = reader.statement(tokens, lines)
            if keyword == "DESIGN":
                sections.add("DESIGN")
            if keyword == "UNITS":
                layout.units = " ".join(statement[1:-1])
                layout.scale = integer(reader, statement[-2])
        elif keyword in SKIPPED_SECTIONS:
            end = keyword if keyword != "BEGINEXT" else "ENDEXT"
            for more in lines:
                if (more[0] == "END" and more[1:2] == [end]) or more[0] == end:
                    break
            else:
                reader.fail(f"no END {end}")
        elif keyword in ("COMPONENTS", "PINS", "NETS"):
            if keyword in sections:
                reader.fail(f"second {keyword} section")
            sections.add(keyword)
            declared = integer(reader, tokens[1]) if len(tokens) == 3 and tokens[2] == ";" else reader.fail(
                f"bad {keyword} line")
            found = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}[keyword](
                reader, lines, layout)
            if found != declared:
                reader.fail(f"{keyword} declares {declared} entries, {found} were read")
        elif "DESIGN" not in sections:
            reader.fail(f"not a DEF ('{keyword}' before any DESIGN statement)")
        else:
            reader.fail(f"unknown statement '{keyword}'")
    else:
        if first:
            reader.fail("empty file, not a DEF")
        reader.fail("no END DESIGN")
    for section in ("DESIGN", "COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise DefError(f"{path}: no {section} section")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS statement")
    return layout


# ---- Components ---------------------------------------------------------------
def read_components(reader, lines, layout):
    count = 0
    for tokens in lines:
        if tokens[0] == "END":
            if tokens[1:2] != ["COMPONENTS"]:
                reader.fail("expected END COMPONENTS")
            return count
        if tokens[0] != "-" or len(tokens) < 3:
            reader.fail("expected a component")
        statement = reader.statement(tokens, lines)
        name, master = statement[1], statement[2]
        place = None
        index = 3
        while statement[index] != ";":
            if statement[index] != "+":
                reader.fail(f"unexpected '{statement[index]}' in component {name}")
            option = statement[index + 1]
            if option in ("PLACED", "FIXED", "COVER"):
                if statement[index + 2] != "(" or statement[index + 5] != ")" or statement[index + 6] not in ORIENTATIONS:
                    reader.fail(f"bad placement of component {name}")
                place = (integer(reader, statement[index + 3]), integer(reader, statement[index + 4]),
                         statement[index + 6])
                index += 7
            elif option == "UNPLACED":
                index += 2
            elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif option == "PROPERTY":
                index += 4
            elif option == "HALO":
                index += 7 if statement[index + 2] == "SOFT" else 6
            elif option == "ROUTEHALO":
                index += 5
            else:
                reader.fail(f"unknown option '+ {option}' in component {name}")
            if index >= len(statement):
                reader.fail(f"component {name} ends early")
        if name in layout.cells:
            reader.fail(f"component {name} given twice")
        layout.cells[name] = (master, place)
        count += 1
    reader.fail("no END COMPONENTS")


# ---- Pins ---------------------------------------------------------------------
def read_pins(reader, lines, layout):
    count = 0
    for tokens in lines:
        if tokens[0] == "END":
            if tokens[1:2] != ["PINS"]:
                reader.fail("expected END PINS")
            return count
        if tokens[0] != "-" or len(tokens) < 2:
            reader.fail("expected a pin")
        statement = reader.statement(tokens, lines)
        try:
            net = statement[statement.index("NET", 2) + 1]
        except (ValueError, IndexError):
            reader.fail(f"pin {statement[1]} has no NET")
        layout.pin_nets.add(net)
        count += 1
    reader.fail("no END PINS")


# ---- Nets ---------------------------------------------------------------------
def read_nets(reader, lines, layout):
    count = 0
    net = None
    name = None
    mode = None
    segment = None
    previous = None
    for tokens in lines:
        if net is None:
            if tokens[0] == "END":
                if tokens[1:2] != ["NETS"]:
                    reader.fail("expected END NETS")
                return count
            if tokens[0] != "-" or len(tokens) < 2:
                reader.fail("expected a net")
            name = tokens[1]
            if name in layout.nets:
                reader.fail(f"net {name} given twice")
            net = Net()
            mode = "pins"
            index = 2
        else:
            index = 0
        length = len(tokens)
        while index < length:
            token = tokens[index]
            if token == ";":
                if segment is not None:
                    net.segments.append(" ".join(segment))
                    segment = None
                if index != length - 1:
                    reader.fail(f"text after the end of net {name}")
                layout.nets[name] = net
                count += 1
                net = None
                break
            if mode == "wire":
                # One wire segment: a layer, then points, rectangles and vias.
                if token == "NEW" or token == "+":
                    net.segments.append(" ".join(segment))
                    segment = None
                    if token == "NEW":
                        mode = "layer"
                        index += 1
                    else:
                        mode = "options"
                    continue
                if token == "(":
                    close = index + 3 if index + 3 < length and tokens[index + 3] == ")" else index + 4
                    if close >= length or tokens[close] != ")":
                        reader.fail(f"bad point in net {name}")
                    values = tokens[index + 1:close]
                    point = []
                    for position, value in enumerate(values):
                        if value == "*":
                            if previous is None or position >= len(previous):
                                reader.fail(f"'*' without an earlier point in net {name}")
                            value = previous[position]
                        else:
                            integer(reader, value)
                        point.append(value)
                    if previous is not None:
                        net.length += abs(int(point[0]) - int(previous[0])) + abs(int(point[1]) - int(previous[1]))
                    previous = point
                    segment.append("(" + " ".join(point) + ")")
                    index = close + 1
                    continue
                if token == "RECT" or token == "VIRTUAL":
                    width = 4 if token == "RECT" else 2
                    close = index + 2 + width
                    if close >= length or tokens[index + 1] != "(" or tokens[close] != ")":
                        reader.fail(f"bad {token} in net {name}")
                    for value in tokens[index + 2:close]:
                        integer(reader, value)
                    segment.append(token + "(" + " ".join(tokens[index + 2:close]) + ")")
                    index = close + 1
                    continue
                if token in ("MASK", "STYLE", "TAPERRULE"):
                    if index + 1 >= length:
                        reader.fail(f"{token} without a value in net {name}")
                    segment.append(token + " " + tokens[index + 1])
                    index += 2
                    continue
                if token == ")":
                    reader.fail(f"unexpected ')' in net {name}")
                segment.append(token)
                index += 1
                continue
            if mode == "layer":
                if token in ("(", ")", ";", "+", "NEW"):
                    reader.fail(f"wire segment without a layer in net {name}")
                segment = [token]
                previous = None
                mode = "wire"
                index += 1
                continue
            if mode == "pins":
                if token == "(":
                    if index + 3 >= length or tokens[index + 3] != ")":
                        reader.fail(f"bad connection in net {name}")
                    owner, pin = tokens[index + 1], tokens[index + 2]
                    if owner == "PIN":
                        net.port = True
                    net.pins.add(owner + " " + pin)
                    index += 4
                    continue
                if token == "MUSTJOIN":
                    index += 1
                    continue
                if token == "+" and index + 1 < length and tokens[index + 1] == "SYNTHESIZED":
                    index += 2
                    continue
                if token != "+":
                    reader.fail(f"unexpected '{token}' in the connections of net {name}")
                mode = "options"
            # Net options after the connections
            if token != "+" or index + 1 >= length:
                reader.fail(f"unexpected '{token}' in net {name}")
            option = tokens[index + 1]
            if option in WIRING:
                mode = "layer"
                index += 2
            elif option == "USE":
                if index + 2 >= length:
                    reader.fail(f"USE without a value in net {name}")
                net.clock = net.clock or tokens[index + 2] == "CLOCK"
                index += 3
            elif option in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                            "ORIGINAL", "SHIELDNET"):
                index += 3
            elif option == "PROPERTY":
                index += 4
            else:
                reader.fail(f"unknown option '+ {option}' in net {name}")
    if net is not None:
        reader.fail(f"file ends inside net {name}")
    reader.fail("no END NETS")


# ---- Comparison ---------------------------------------------------------------
def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def place_text(place):
    return "unplaced" if place is None else f"({place[0]} {place[1]} {place[2]})"


def compare(old, new):
    counts = dict.fromkeys(SUMMARY, 0)
    listing = []
    fixed = []

    for name, (master, place) in old.cells.items():
        if name in new.cells:
            new_master, new_place = new.cells[name]
            if is_fill(master) or is_fill(new_master):
                if (master, place) == (new_master, new_place):
                    continue
                if is_fill(master):
                    counts["fill cells removed"] += 1
                    listing.append(f"fill {name} removed {master} {place_text(place)}")
                else:
                    counts["cells removed"] += 1
                    listing.append(f"cell {name} removed {master} {place_text(place)}")
                if is_fill(new_master):
                    counts["fill cells added"] += 1
                    listing.append(f"fill {name} added {new_master} {place_text(new_place)}")
                else:
                    counts["cells added"] += 1
                    listing.append(f"cell {name} added {new_master} {place_text(new_place)}")
                continue
            if master != new_master:
                counts["cells retyped"] += 1
                listing.append(f"cell {name} retyped {master} -> {new_master}")
            if place != new_place:
                counts["cells moved"] += 1
                listing.append(f"cell {name} moved {place_text(place)} -> {place_text(new_place)}")
        elif is_fill(master):
            counts["fill cells removed"] += 1
            listing.append(f"fill {name} removed {master} {place_text(place)}")
        else:
            counts["cells removed"] += 1
            listing.append(f"cell {name} removed {master} {place_text(place)}")
    for name, (master, place) in new.cells.items():
        if name not in old.cells:
            kind = "fill" if is_fill(master) else "cell"
            counts["fill cells added" if kind == "fill" else "cells added"] += 1
            listing.append(f"{kind} {name} added {master} {place_text(place)}")

    def note(name, net_old, net_new, change, detail):
        port = any(net is not None and (net.port or name in layout.pin_nets)
                   for net, layout in ((net_old, old), (net_new, new)))
        clock = any(net is not None and net.clock for net in (net_old, net_new))
        kinds = [kind for kind, flag in (("port", port), ("clock", clock)) if flag]
        counts["port nets changed"] += port
        counts["clock nets changed"] += clock
        listing.append(f"net {name} {change} {detail}" + (f" [{','.join(kinds)}]" if kinds else ""))
        if kinds:
            fixed.append((kinds, name, change, f"{change} {detail}"))

    for name, net in old.nets.items():
        other = new.nets.get(name)
        if other is None:
            counts["nets removed"] += 1
            note(name, net, None, "removed", f"segments kept 0 of {len(net.segments)}, new total 0")
            continue
        if net.pins == other.pins and Counter(net.segments) == Counter(other.segments):
            continue
        kept = sum((Counter(net.segments) & Counter(other.segments)).values())
        segments = (f"segments kept {kept} of {len(net.segments)}, new total {len(other.segments)}, "
                    f"wire {(other.length - net.length) / new.scale:+.3f} um")
        added = Counter(other.segments) - Counter(net.segments)
        if net.pins != other.pins:
            counts["nets with pins changed"] += 1
            note(name, net, other, "pins", f"+{len(other.pins - net.pins)} -{len(net.pins - other.pins)} {segments}")
        elif kept == len(net.segments) and all(PATCH.fullmatch(segment) for segment in added):
            counts["nets patched"] += 1
            note(name, net, other, "patched", segments)
        else:
            counts["nets rerouted"] += 1
            note(name, net, other, "rerouted", segments)
    for name, net in new.nets.items():
        if name not in old.nets:
            counts["nets added"] += 1
            note(name, None, net, "added", f"segments kept 0 of 0, new total {len(net.segments)}")
    return counts, listing, fixed


def main():
    parser = argparse.ArgumentParser(description="Cells and nets changed between two DEFs.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--fixed", default="", help="ports, clocks or ports,clocks")
    parser.add_argument("--list", dest="listing", help="file for every changed cell and net")
    arguments = parser.parse_args()
    fixed_kinds = {kind for kind in arguments.fixed.split(",") if kind}
    if fixed_kinds - {"ports", "clocks"}:
        parser.error(f"--fixed takes ports, clocks or both, not '{arguments.fixed}'")

    try:
        old = read_def(arguments.old)
        new = read_def(arguments.new)
    except DefError as error:
        print(f"compare_layouts.py: {error}", file=sys.stderr)
        return 2
    if old.units != new.units:
        print(f"compare_layouts.py: units differ ({old.units}; {new.units})", file=sys.stderr)
        return 2

    counts, listing, fixed = compare(old, new)
    for figure in SUMMARY:
        print(f"{figure} {counts[figure]}")

    if arguments.listing:
        with open(arguments.listing, "w") as handle:
            handle.write("".join(line + "\n" for line in listing))

    failed = False
    for kinds, name, change, detail in fixed:
        if {kind + "s" for kind in kinds} & fixed_kinds:
            if change == "patched":
                print(f"patched fixed net {name} ({','.join(kinds)}): {detail}")
                continue
            print(f"changed fixed net {name} ({','.join(kinds)}): {detail}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
