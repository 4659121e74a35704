# ==============================================================================
# detail_place.tcl - port buffers, repair and legal placement
# ==============================================================================

source flow/common.tcl
open_checkpoint stitch

# ---- Ports and electrical repair ---------------------------------------------
# The scan nets are new, and scan_en gets its buffer tree here.
estimate_parasitics -placement
buffer_ports
repair_design

# ---- Setup repair ------------------------------------------------------------
# Repair runs on the global placement, so that one legalization follows it.
repair_timing -setup -setup_margin $setup_margin

# ---- Legal placement ---------------------------------------------------------
# The channel blockages have held global placement thin in front of the macro
# pins. They go before legalization, which counts the taps under them as
# faults; the thin placement stays as room for hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement -max_displacement $detail_max_displacement
improve_placement

# Legalization moves cells out of the lane regions and lengthens wires, so a
# second round of repair follows on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# ---- Checkpoint --------------------------------------------------------------
estimate_parasitics -placement
report_stage place
save_checkpoint place
