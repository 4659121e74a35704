#!/usr/bin/env bash
# ==============================================================================
# equivalence.sh - netlist of the flow against the RTL
# ==============================================================================
set -euo pipefail

netlist=$1
top=hornpipe_mus
macros="fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64"

# The checker refuses links in its paths and inputs in its working folder.
work=$(realpath -m "$BUILD")/equivalence
rm -rf "$work"
mkdir -p "$work/inputs"

libraries=$(tclsh <<< 'source flow/settings.tcl; puts [join [concat $slow_libs $macro_libs]]')
library_options=""
library_list=""
for library in $libraries; do
  library_options="$library_options --lib $library"
  library_list="$library_list${library_list:+, }'$library'"
done
blackbox_options=""
for macro in $macros; do
  blackbox_options="$blackbox_options --blackbox $macro"
done

# ---- Reference ---------------------------------------------------------------
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them.
gatesyn ref --top $top $library_options $blackbox_options --remove-port scan_out \
  --findings "$work/findings.txt" -o "$work/inputs/reference.v" $RTL_FILES

cp -r "$BUILD/synth_hints" "$work/inputs/hints"

python3 - "$netlist" "$work/inputs/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
body = re.sub(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit("scan_out not found in the netlist")
open(sys.argv[2], "w").write(header + body)
PYTHON

# The checker pairs no register behind a copy of a clock gate (exit 2,
# unmatched registers), so the copies are folded back into their gates first;
# the folding checks that each copy's pins reach the gate's drivers.
python3 scripts/fold_gate_copies.py "$work/inputs/netlist.v" "$work/inputs/netlist_folded.v" > "$work/fold.log"
mv "$work/inputs/netlist_folded.v" "$work/inputs/netlist.v"
tail -n 1 "$work/fold.log"

# ---- Job ---------------------------------------------------------------------
# Two clocks, so the glitch and crossing rule is off; scan_en is held at 0,
# the functional mode. The hints and inner stages of synthesis guide the
# search, and their first line asks for clock gates read as enables.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$library_list]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
hints: ['inputs/hints']
clock: ['clk', 'hclk']
constants: {scan_en: 0}
control_rule: off
budget_wall_s: ${EQUIVALENCE_WALL_S:-3600}
threads: 8
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

cd "$work"
eqcheck --config job.yaml
