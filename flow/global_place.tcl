# ==============================================================================
# global_place.tcl - timing-driven global placement
# ==============================================================================

source flow/common.tcl
open_checkpoint scan

# ---- Placement ---------------------------------------------------------------
# The load port at the band centre fans out to all eight Gram banks, and the
# first global routes overflowed around the centre pair of Gram macros, so
# placement also spreads cells where routes crowd.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# ---- Checkpoint --------------------------------------------------------------
estimate_parasitics -placement
report_stage gplace
save_checkpoint gplace
