#!/usr/bin/env python3
# ==============================================================================
# fold_gate_copies.py - clock gate copies merged back into their gates
# ==============================================================================
"""Folds the clock tree stage's copies of a clock gate back into the gate.

The clock tree stage copies the head clock gates at their taps and names each
copy clone_N_ followed by the gate's name with its dots and brackets as
underscores. The equivalence check cannot pair the registers behind such a
copy with the RTL, so the netlist that it reads has each copy removed and its
gated clock joined to the gate's own. A copy is folded only when it is a
clock gate, its gate exists, and its enable, test enable and clock reach the
same drivers as the gate's through buffers and inverters, with as many
inversions modulo 2; anything else stops the script with an error.

Usage: fold_gate_copies.py NETLIST_IN NETLIST_OUT
"""

import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
COPY_NAME = re.compile(r"^clone_\d+_(.+)$")


def plain(name):
    return name.strip().lstrip("\\")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # ---- Instances and drivers ----------------------------------------------
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances[name] = (master, pins, match.span())
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    def root(net):
        """The first driver of a net that is neither a buffer nor an inverter,
        with the number of inversions on the way, modulo 2. Timing repair
        builds an enable's tree from inverter pairs as well as buffers."""
        seen = set()
        inverted = 0
        while net in driver and net not in seen:
            seen.add(net)
            master, pins, _ = instances[driver[net]]
            if master.startswith("INV"):
                inverted ^= 1
            elif not master.startswith("BUF"):
                return (driver[net], inverted)
            net = pins["A"]
        return (net, inverted)

    def described(found):
        source, inverted = found
        return source + (" inverted" if inverted else "")

    # ---- Copies -------------------------------------------------------------
    gates_by_key = {}
    for name, (master, _, _) in instances.items():
        if master.startswith("ICG") and not COPY_NAME.match(name):
            gates_by_key[re.sub(r"[.\[\]]", "_", name)] = name

    renames = {}
    removals = []
    for name, (master, pins, span) in instances.items():
        match = COPY_NAME.match(name)
        if not match or not master.startswith("ICG"):
            continue
        gate = gates_by_key.get(match.group(1))
        if gate is None:
            sys.exit(f"copy {name} has no clock gate of its name")
        gate_pins = instances[gate][1]
        for pin in ("ENA", "SE", "CLK"):
            if root(pins[pin]) != root(gate_pins[pin]):
                sys.exit(f"copy {name}: {pin} reaches {described(root(pins[pin]))}, "
                         f"the gate {gate} reaches {described(root(gate_pins[pin]))}")
        renames[pins["GCLK"]] = gate_pins["GCLK"]
        removals.append(span)
        print(f"folded {name} into {gate}")

    if not removals:
        sys.exit("no clock gate copies in the netlist")

    # ---- Netlist ------------------------------------------------------------
    pieces = []
    last = 0
    for start, end in sorted(removals):
        pieces.append(text[last:start])
        last = end + 1
    pieces.append(text[last:])
    text = "".join(pieces)
    for old, new in renames.items():
        text = re.sub(r"^\s*wire " + re.escape(old) + r";\n", "", text, flags=re.M)
        text = text.replace("(" + old + ")", "(" + new + (" )" if new.startswith("\\") else ")"))
    open(target, "w").write(text)
    print(f"{len(removals)} clock gate copies folded")


if __name__ == "__main__":
    main()
