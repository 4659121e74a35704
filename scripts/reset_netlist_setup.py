#!/usr/bin/env python3
# ==============================================================================
# reset_netlist_setup.py - netlist copy for the four-state reset check
# ==============================================================================
import argparse
import pathlib
import re
import sys

SETTLED = re.compile(r"^\s*assert \((\\?[\w.]+) == 1'b([01])\);$", re.M)
HANDSHAKE_FLOP = re.compile(r"^ (\w+) \\u_sequencer\.u_reset_control\.([\w.]+)\$\S* ", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist prepared by scripts/scan_shift_setup.py")
parser.add_argument("proof", help="tb/reset/handshake_settle.sv")
parser.add_argument("output")
arguments = parser.parse_args()

# ---- Proven values -----------------------------------------------------------
settled = {name.lstrip("\\"): value for name, value in SETTLED.findall(pathlib.Path(arguments.proof).read_text())}
if not settled:
    sys.exit(f"{arguments.proof}: no settled values found")

# ---- Handshake registers -----------------------------------------------------
# Every register of the reset handshake becomes a model that takes its
# proven value once the bench marks the handshake as settled.
text = pathlib.Path(arguments.netlist).read_text()
found = set()


def replace(match):
    cell, name = match.group(1), match.group(2)
    if not cell.startswith("SDFH"):
        sys.exit(f"handshake register {name} is a {cell}, not a scan flop")
    if name not in settled:
        sys.exit(f"handshake register {name} has no proven value")
    if name in found:
        sys.exit(f"handshake register {name} appears twice")
    found.add(name)
    return match.group(0).replace(f" {cell} ", f" handshake_scan_flop #(.SETTLED(1'b{settled[name]})) ", 1)


text = HANDSHAKE_FLOP.sub(replace, text)
missing = sorted(set(settled) - found)
if missing:
    sys.exit(f"proven registers missing from the netlist: {' '.join(missing)}")

pathlib.Path(arguments.output).write_text(text)
print(f"{len(found)} handshake registers take their settled values")
