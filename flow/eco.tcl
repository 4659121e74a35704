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

# ---- Stream gate buffers -----------------------------------------------------
# The gates then take their clock from the net that fed their buffers, and
# their registers come earlier by the buffer's delay. The repair below settles
# the skid's paths to the new arrivals.
if {$eco_remove_stream_gate_buffers} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match stream_gate_clock* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "eco: no stream gate buffers to take out"
  }
  set gates {}
  foreach cell [get_fanout -from [get_ports $stream_ready_port] -flat -only_cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates $cell
    }
  }
  foreach gate $gates {
    unset_dont_touch $gate
  }
  remove_buffers {*}$names
  foreach gate $gates {
    set_dont_touch $gate
  }
  puts "eco: [llength $names] stream gate buffers taken out"
}

# ---- Surplus hold buffers ----------------------------------------------------
# Hold buffers put in before routing were sized against clock arrivals that
# have moved since, and some now sit on paths that miss setup, or nearly do,
# with hold to spare. Each one whose delay the hold slack at its output still
# covers, with the hold margin, is taken out. Timing is updated after each
# removal, so buffers in series are judged one at a time.
proc hold_buffers_on {path_end} {
  set found {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $pin direction] eq "output" && [string match hold* [get_full_name $cell]]} {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

# Paths within this setup slack (ps) are searched.
set hold_trim_window 20

proc remove_surplus_hold_buffers {} {
  global hold_margin hold_trim_window
  set removed 0
  # The names are gathered before any removal, since a removal deletes pins
  # that the other paths still hold.
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -slack_max $hold_trim_window] {
    lappend names {*}[hold_buffers_on $path_end]
  }
  foreach name [lsort -unique $names] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      continue
    }
    set input  [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay >= $hold_margin} {
      remove_buffers [list $name]
      incr removed
    }
  }
  puts "eco: $removed surplus hold buffers removed"
}

remove_surplus_hold_buffers

# ---- Repair ------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
remove_surplus_hold_buffers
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
