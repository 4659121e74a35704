# ==============================================================================
# global_place.tcl - timing-driven global placement
# ==============================================================================

source flow/common.tcl
open_checkpoint scan

# ---- Placement ---------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---- Checkpoint --------------------------------------------------------------
estimate_parasitics -placement
report_stage gplace
save_checkpoint gplace
