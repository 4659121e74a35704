#!/usr/bin/env python3
# ==============================================================================
# compare_liberty.py - arcs that moved between two releases' models
# ==============================================================================
"""Lists each timing table of two Liberty models of the macro that moved by
more than a threshold, and every table whose index points or size changed.

Usage: compare_liberty.py OLD.lib NEW.lib THRESHOLD_PS
"""

import math
import re
import sys

AXES = ("index_1", "index_2", "index_3")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\/]+', re.S)


class LibertyError(Exception):
    pass


# ---- Reading -----------------------------------------------------------------
def tokens(path):
    """Tokens of a Liberty file with their line numbers."""
    text = open(path).read()
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError("%s:%d: cannot parse %r" % (path, line, text[position:].split("\n", 1)[0]))
        word = match.group()
        if not word[0].isspace() and not word.startswith("/*") and word != "\\\n":
            found.append((word, line))
        line += word.count("\n")
        position = match.end()
    return found


def parse(path):
    """The file as nested groups: (name, arguments, statements, line)."""
    stream = tokens(path)
    index = 0

    def fail(message, at):
        line = stream[min(at, len(stream) - 1)][1] if stream else 1
        raise LibertyError("%s:%d: %s" % (path, line, message))

    def expect(word):
        nonlocal index
        if index >= len(stream) or stream[index][0] != word:
            fail("expected '%s'" % word, index)
        index += 1

    def name():
        nonlocal index
        if index >= len(stream) or stream[index][0] in "(){}:;,":
            fail("expected a name", index)
        index += 1
        return stream[index - 1][0]

    def statements(closing):
        nonlocal index
        body = []
        while True:
            if index >= len(stream):
                if closing:
                    fail("group not closed", index)
                return body
            if stream[index][0] == "}":
                if not closing:
                    fail("unmatched '}'", index)
                index += 1
                return body
            line = stream[index][1]
            word = name()
            if index < len(stream) and stream[index][0] == ":":
                index += 1
                value = name()
                expect(";")
                body.append((word, value, None, line))
                continue
            expect("(")
            arguments = []
            while index < len(stream) and stream[index][0] != ")":
                arguments.append(name())
                if index < len(stream) and stream[index][0] == ",":
                    index += 1
            expect(")")
            if index < len(stream) and stream[index][0] == "{":
                index += 1
                body.append((word, arguments, statements(True), line))
            else:
                expect(";")
                body.append((word, arguments, None, line))

    return statements(False)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def only_argument(path, line, word, arguments):
    if len(arguments) != 1:
        raise LibertyError("%s:%d: %s must have one name" % (path, line, word))
    return unquote(arguments[0])


def numbers(path, line, words):
    """Points of an index or rows of a values attribute."""
    rows = []
    for word in words:
        row = []
        for text in unquote(word).split(","):
            try:
                value = float(text)
            except ValueError:
                value = None
            if value is None or not math.isfinite(value):
                raise LibertyError("%s:%d: not a number: %r" % (path, line, text))
            row.append((value, text.strip()))
        rows.append(row)
    return rows


# ---- Tables ------------------------------------------------------------------
def axes_of(path, body, axes):
    axes = dict(axes)
    for word, arguments, group, line in body:
        if word in AXES:
            if group is not None or len(arguments) != 1:
                raise LibertyError("%s:%d: %s must hold one list of points" % (path, line, word))
            axes[word] = numbers(path, line, arguments)[0]
    return axes


def table(path, name, arguments, body, line, templates):
    """Axes and values of one table, held to the axes' size."""
    if len(arguments) != 1:
        raise LibertyError("%s:%d: table %s names no template" % (path, line, name))
    template = unquote(arguments[0])
    if template == "scalar":
        axes = {}
    elif template in templates:
        axes = templates[template]
    else:
        raise LibertyError("%s:%d: table %s uses undefined template %s" % (path, line, name, template))
    values = None
    for word, value, group, at in body:
        if word == "values" and group is None and isinstance(value, list):
            if values is not None:
                raise LibertyError("%s:%d: table %s has two values attributes" % (path, at, name))
            values = numbers(path, at, value)
        elif word not in AXES:
            raise LibertyError("%s:%d: unexpected %s in table %s" % (path, at, word, name))
    if values is None:
        raise LibertyError("%s:%d: table %s has no values" % (path, line, name))
    axes = axes_of(path, body, axes)
    shape = [len(axes[axis]) for axis in AXES if axis in axes]
    flat = [value for row in values for value, text in row]
    if len(flat) != math.prod(shape) or (len(shape) > 1 and any(len(row) != shape[-1] for row in values)):
        raise LibertyError("%s:%d: table %s has %d values on axes of %s points"
                           % (path, line, name, len(flat), " by ".join(map(str, shape)) or "no"))
    return {"axes": axes, "shape": shape, "values": flat}


def arcs(path):
    """Tables by (pin, related pin, timing type, sdf_cond, table name, number)."""
    found = {}
    count = {}
    libraries = [group for group in parse(path) if group[0] == "library" and group[2] is not None]
    if len(libraries) != 1:
        raise LibertyError("%s: expected one library group, found %d" % (path, len(libraries)))
    templates = {}
    cells = []
    for word, arguments, body, line in libraries[0][2]:
        if word == "lu_table_template" and body is not None:
            templates[only_argument(path, line, word, arguments)] = axes_of(path, body, {})
        elif word == "cell" and body is not None:
            cells.append(body)
    if len(cells) != 1:
        raise LibertyError("%s: expected the macro as one cell, found %d" % (path, len(cells)))

    def pins(body):
        for word, arguments, group, line in body:
            if group is None or word in ("pg_pin", "leakage_power"):
                continue
            if word == "pin":
                yield only_argument(path, line, word, arguments), group
            elif word in ("bus", "bundle"):
                yield from pins(group)
            else:
                raise LibertyError("%s:%d: %s group in the cell is not compared" % (path, line, word))

    for pin, pin_body in pins(cells[0]):
        for word, arguments, group, line in pin_body:
            if group is None:
                continue
            if word != "timing":
                raise LibertyError("%s:%d: %s group in pin %s is not compared" % (path, line, word, pin))
            simple = {attribute: unquote(value) for attribute, value, inner, at in group
                      if inner is None and not isinstance(value, list)}
            for name, table_arguments, table_body, at in group:
                if table_body is None:
                    continue
                key = (pin, simple.get("related_pin", ""), simple.get("timing_type", "combinational"),
                       simple.get("sdf_cond", ""), name)
                count[key] = count.get(key, 0) + 1
                found[key + (count[key],)] = table(path, name, table_arguments, table_body, at, templates)
    if not found:
        raise LibertyError("%s: no timing tables found" % path)
    return found


# ---- Comparison --------------------------------------------------------------
def points(axes, axis):
    return "(" + ",".join(text for value, text in axes.get(axis, [])) + ")"


def common_difference(old, new):
    """Largest difference on the index points that both tables share."""
    positions = []
    for axis in AXES:
        if axis not in old["axes"] and axis not in new["axes"]:
            continue
        if axis not in old["axes"] or axis not in new["axes"]:
            return None, 0
        new_points = [value for value, text in new["axes"][axis]]
        pairs = [(i, new_points.index(value)) for i, (value, text) in enumerate(old["axes"][axis])
                 if value in new_points]
        if not pairs:
            return None, 0
        positions.append(pairs)

    def flat(shape, place):
        offset = 0
        for size, step in zip(shape, place):
            offset = offset * size + step
        return offset

    grid = [[]]
    for pairs in positions:
        grid = [cell + [pair] for cell in grid for pair in pairs]
    differences = [abs(old["values"][flat(old["shape"], [pair[0] for pair in cell])]
                       - new["values"][flat(new["shape"], [pair[1] for pair in cell])]) for cell in grid]
    return max(differences), len(grid)


def main():
    if len(sys.argv) != 4:
        sys.exit("Usage: compare_liberty.py OLD.lib NEW.lib THRESHOLD_PS")
    old_path, new_path = sys.argv[1], sys.argv[2]
    try:
        threshold = float(sys.argv[3])
    except ValueError:
        sys.exit("compare_liberty.py: threshold %r is not a number of ps" % sys.argv[3])

    try:
        old, new = arcs(old_path), arcs(new_path)
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        sys.exit("compare_liberty.py: %s" % error)

    if set(old) != set(new):
        for path, only in ((old_path, sorted(set(old) - set(new))), (new_path, sorted(set(new) - set(old)))):
            for pin, related, timing_type, condition, name, number in only:
                print("only in %s: %s %s %s %s%s" % (path, pin, related, timing_type, name,
                                                     " (early)" if condition else ""), file=sys.stderr)
        sys.exit("ARCS DIFFER: %d only in %s, %d only in %s" % (len(set(old) - set(new)), old_path,
                                                              len(set(new) - set(old)), new_path))

    # Listing
    moved = other_axes = other_size = 0
    for key in sorted(old):
        pin, related, timing_type, condition, name, number = key
        before, after = old[key], new[key]
        early = " (early)" if condition else ""
        head = "%-22s %-6s %-16s %-14s" % (pin, related, timing_type, name)
        changes = ["%s %s now %s" % (axis, points(before["axes"], axis), points(after["axes"], axis))
                   for axis in AXES if [value for value, text in before["axes"].get(axis, [])]
                   != [value for value, text in after["axes"].get(axis, [])]]
        if before["shape"] != after["shape"]:
            other_size += 1
            difference, count = (None, 0) if len(before["shape"]) != len(after["shape"]) \
                else common_difference(before, after)
            common = "%.2f ps on %d common points" % (difference, count) if count else "no common points"
            print("%s table of %d values now %d%s, %s, %s" % (head, len(before["values"]), len(after["values"]),
                                                             early, ", ".join(changes), common))
            continue
        difference = max(abs(a - b) for a, b in zip(before["values"], after["values"]))
        if difference > threshold:
            moved += 1
        if changes:
            other_axes += 1
            shared, count = common_difference(before, after)
            common = "%.2f ps on %d common points" % (shared, count) if count else "no common points"
            print("%s %7.2f ps%s on other axes, %s, %s" % (head, difference, early, ", ".join(changes), common))
        elif difference > threshold:
            print("%s %7.2f ps%s" % (head, difference, early))

    # Tables of another size have no figure point by point, so they are not counted as moved.
    print("%d tables compared, %d moved by more than %.1f ps, %d on other axes, %d of another size"
          % (len(old), moved, threshold, other_axes, other_size))


if __name__ == "__main__":
    main()
