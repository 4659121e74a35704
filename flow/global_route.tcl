# ==============================================================================
# global_route.tcl - global route and repair on its wires
# ==============================================================================

source flow/common.tcl
open_checkpoint cts

# ---- Global route ------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
set_net_routing -layers $clock_plan_layers [get_nets $clock_plan_nets]
global_route -congestion_iterations $groute_iterations \
  -congestion_report_file $build/reports/groute_first_congestion.rpt -verbose

# ---- Repair ------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_paths groute_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Setup repair may take out the buffer of an input whose path is late, and
# sign-off wants one at every port. Where the settings ask for it, such an
# input gets a buffer again, and every input's buffer is kept from here on.
if {$keep_port_buffers} {
  set port_buffers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in [list $sram_clock_port $fabric_clock_port]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set first [get_cells -of_objects [lindex $loads 0]]
    if {[llength $loads] > 1 || ![regexp {^BUF} [get_property $first ref_name]]} {
      insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -buffer_name port_buffer -net_name port_buffer
      set first [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
      puts "global_route: buffer again at [get_full_name $port]"
    }
    lappend port_buffers $first
  }
  set_dont_touch $port_buffers
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
file delete $build/reports/groute_congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt

# ---- Checkpoint --------------------------------------------------------------
estimate_parasitics -global_routing
report_stage groute
report_clock_tree groute
save_checkpoint groute

# ---- Overflow ----------------------------------------------------------------
# global_route itself fails where an edge is short of tracks. Edges that exceed
# only the capacity left after the routing reserve (set by the layer
# adjustment) are kept by the router; the congestion report lists them, and
# their count goes into the stage report, so that a route is judged before
# detailed routing starts on it.
set overflow 0
if {[file exists $build/reports/groute_congestion.rpt]} {
  set file [open $build/reports/groute_congestion.rpt]
  set overflow [regexp -all {violation type:} [read $file]]
  close $file
}
set file [open $build/reports/groute.rpt a]
puts $file "gcell edges over the capacity left after the routing reserve: $overflow"
close $file
