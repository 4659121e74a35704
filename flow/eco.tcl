# ==============================================================================
# eco.tcl - hold and setup repair on the routed design
# ==============================================================================

source flow/common.tcl
open_checkpoint route

set block [ord::get_db_block]

# ---- Timing on routed wires --------------------------------------------------
extract_wires eco_start
report_worst_paths eco_start

# The pins of every net with their cells' masters and places, to find the
# nets whose wires a repair has made stale.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set pins_before [net_pins]

# ---- Repair ------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# Wires of nets whose pins changed or moved are taken off and routed again.
set changed 0
dict for {name members} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental

# ---- Detailed route ----------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt

# ---- Checkpoint --------------------------------------------------------------
extract_wires eco
report_stage eco
report_route eco
report_clock_tree eco
save_checkpoint eco
write_verilog $build/eco.v
