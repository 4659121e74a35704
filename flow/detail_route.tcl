# ==============================================================================
# detail_route.tcl - detailed route, antenna check and extraction
# ==============================================================================

source flow/common.tcl
open_checkpoint groute

# ---- Guides ------------------------------------------------------------------
# The route guides are made again from the placement that the global route
# stage repaired; this route fails where an edge is short of tracks.
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
global_route -congestion_iterations $groute_iterations

# ---- Detailed route ----------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# ---- Antennas ----------------------------------------------------------------
# The kit's technology LEF holds no antenna rules and no diode cell, so the
# check finds nothing to repair; it runs to show that.
check_antennas -report_file $build/reports/route_antennas.rpt

# ---- Checkpoint --------------------------------------------------------------
extract_wires route
report_stage route
report_route route
report_clock_tree route
save_checkpoint route
write_verilog $build/route.v
