# ==============================================================================
# final.tcl - fill, supply connections, final layout and netlist
# ==============================================================================

source flow/common.tcl
open_checkpoint eco

# ---- Fill --------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---- Checkpoint --------------------------------------------------------------
extract_wires final
report_stage final
report_clock_tree final
save_checkpoint final

# Tap and fill cells have no function, so the netlist for the equivalence
# check leaves them out; the scan chains stay stitched in it.
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
