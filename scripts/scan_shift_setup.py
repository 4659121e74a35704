#!/usr/bin/env python3
# ==============================================================================
# scan_shift_setup.py - netlist copy and chain table for shift simulation
# ==============================================================================
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", re.S)
FLAVOUR = re.compile(r"^ (\w+)_ASAP7_75t_(?:R|L|SL) ", re.M)
CLOCK_GATE = re.compile(r"^ ICG\w+_ASAP7_75t_R ", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--swap", metavar="CHAIN:POSITION,CHAIN:POSITION",
                    help="exchange the scan inputs of two flops in the copy")
arguments = parser.parse_args()

text = pathlib.Path(arguments.netlist).read_text()
output = pathlib.Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)

# ---- Chain order -------------------------------------------------------------
chains = {}
for number, line in enumerate(open(arguments.chains), 1):
    fields = line.split(None, 2)
    if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"{arguments.chains}:{number}: not a chain record: {line.rstrip()}")
    index, position, name = int(fields[0]), int(fields[1]), fields[2].strip()
    members = chains.setdefault(index, [])
    if position != len(members):
        sys.exit(f"{arguments.chains}:{number}: position {position} out of order")
    members.append(name)
if sorted(chains) != list(range(8)):
    sys.exit(f"{arguments.chains}: chains {sorted(chains)} found, 0 to 7 expected")

# ---- Instances ---------------------------------------------------------------
def read_instances(text):
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (cell, pins, match.span(3))
        for pin in ("Y", "QN"):
            if pin in pins:
                driver[pins[pin]] = (cell, pins)
    return cells, driver


cells, driver = read_instances(text)


def inversions(net):
    """Inverters between a net and the flop or port behind it."""
    count = 0
    while net in driver:
        cell, pins = driver[net]
        if cell.startswith("SDFH"):
            break
        if cell.startswith(("INV", "CKINV")):
            count += 1
        elif not cell.startswith(("BUF", "HB")):
            sys.exit(f"scan path through {cell} at net {net}")
        net = pins["A"]
    return count


# ---- Swapped scan input ------------------------------------------------------
# The copy for the failure check gets two flops' SI nets exchanged, so that two
# chains change length.
if arguments.swap:
    names = []
    for item in arguments.swap.split(","):
        index, position = (int(value) for value in item.split(":"))
        names.append(chains[index][position])
    edits = []
    for name, other in (names, names[::-1]):
        cell, pins, (start, end) = cells[name]
        body = text[start:end]
        net = cells[other][1]["SI"]
        net = net + " " if net.startswith("\\") else net
        new_body, count = re.subn(r"\.SI\((\\\S+ |[^()]*)\)", lambda _: f".SI({net})", body)
        if count != 1:
            sys.exit(f"no SI pin on {name}")
        edits.append((start, end, new_body))
    for start, end, new_body in sorted(edits, reverse=True):
        text = text[:start] + new_body + text[end:]
    print(f"swapped SI of {names[0]} and {names[1]}")
    cells, driver = read_instances(text)

# ---- Chain table -------------------------------------------------------------
# Each flop inverts (SDFH has only QN), and so does every inverter that repair
# left on a link; the bench expects the pattern back with the odd count
# complemented.
with open(output / "chains.txt", "w") as table:
    for index in range(8):
        members = chains[index]
        total = inversions(f"scan_out[{index}]")
        for name in members:
            if name not in cells or not cells[name][0].startswith("SDFH"):
                sys.exit(f"chain {index}: {name} is no scan flop of the netlist")
            total += 1 + inversions(cells[name][1]["SI"])
        table.write(f"{index} {len(members)} {total % 2}\n")
        print(f"chain {index}: {len(members)} flops, {total} inversions")

# ---- Simulation copy ---------------------------------------------------------
# Only the kit's RVT models exist, so the other flavours are mapped onto them,
# and clock gates take the behavioural model.
text = FLAVOUR.sub(r" \1_ASAP7_75t_R ", text)
text = CLOCK_GATE.sub(" clock_gate_model ", text)
(output / "netlist.v").write_text(text)
