# ==============================================================================
# spares_congestion.tcl - global-route congestion of the start layout
# ==============================================================================

source flow/common.tcl

# The routed layout is routed again globally, in this session alone, with the
# flow's reserve and clock layers; the report of edges over the reserve is
# the map from which the spare stage keeps its modules off hot bins. The
# global router passes over nets that have wires, so the wires are taken off
# first, and the session saves nothing.
read_libraries
read_db $::env(SPARES_START)
read_constraints
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
set_net_routing -layers $clock_plan_layers [get_nets $clock_plan_nets]

set report $build/reports/spares_congestion.rpt
file delete $report
global_route -congestion_iterations $groute_iterations -congestion_report_file $report -verbose

# An empty map is written as such, so that the stage can tell it from a
# missing one.
if {![file exists $report]} {
  set file [open $report w]
  close $file
}
