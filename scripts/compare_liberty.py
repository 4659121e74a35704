#!/usr/bin/env python3
# ==============================================================================
# compare_liberty.py - arcs that moved between two releases' models
# ==============================================================================
"""Lists each timing arc of two Liberty models of the macro whose tables
differ by more than a threshold, with the largest difference.

Usage: compare_liberty.py OLD.lib NEW.lib THRESHOLD_PS
"""

import re
import sys


def arcs(path):
    """Tables by (pin, related pin, timing type, arc number, table name)."""
    found = {}
    pin = None
    related = timing_type = sdf_cond = None
    count = {}
    table = None
    values = ""
    for line in open(path):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            related = timing_type = sdf_cond = None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r'\s*sdf_cond\s*:\s*"([^"]+)"', line)
        if match:
            sdf_cond = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
        if match and pin and timing_type:
            table = match.group(1)
            values = ""
            continue
        if table is not None:
            values += line
            if ";" in line:
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.split("values", 1)[-1])]
                key = (pin, related or "", timing_type, sdf_cond or "", table)
                count[key] = count.get(key, 0) + 1
                found[key + (count[key],)] = numbers
                table = None
    return found


def main():
    old_path, new_path, threshold = sys.argv[1], sys.argv[2], float(sys.argv[3])
    old, new = arcs(old_path), arcs(new_path)
    if not old or set(old) != set(new):
        print("ARCS DIFFER: %d only in %s, %d only in %s" % (len(set(old) - set(new)), old_path,
                                                           len(set(new) - set(old)), new_path))
        sys.exit(1)
    moved = 0
    for key in sorted(old):
        pin, related, timing_type, condition, table, number = key
        early = " (early)" if condition else ""
        if len(old[key]) != len(new[key]):
            print("%-22s %-6s %-16s %-14s table of %d values now %d%s" % (pin, related, timing_type, table,
                                                                        len(old[key]), len(new[key]), early))
            moved += 1
            continue
        difference = max(abs(a - b) for a, b in zip(old[key], new[key]))
        if difference > threshold:
            print("%-22s %-6s %-16s %-14s %7.2f ps%s" % (pin, related, timing_type, table, difference, early))
            moved += 1
    print("%d of %d tables moved by more than %.1f ps" % (moved, len(old), threshold))


if __name__ == "__main__":
    main()
