# ==============================================================================
# detail_place.tcl - port buffers, electrical repair and legal placement
# ==============================================================================

source flow/common.tcl
open_checkpoint stitch

# ---- Ports and electrical repair ---------------------------------------------
# The scan nets are new, and scan_en gets its buffer tree here.
estimate_parasitics -placement
buffer_ports
repair_design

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
check_placement -verbose

# ---- Checkpoint --------------------------------------------------------------
estimate_parasitics -placement
report_stage place
save_checkpoint place
