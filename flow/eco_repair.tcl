# ==============================================================================
# eco_repair.tcl - hold and setup repair for ECO rounds
# ==============================================================================

# ---- Net pins ----------------------------------------------------------------
# The pins of every net with their cells' masters and places, to find the
# nets whose wires an edit has made stale.
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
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

# ---- Surplus hold buffers ----------------------------------------------------
proc eco_hold_buffers_on {path_end pattern} {
  set found {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $pin direction] eq "output" && [string match $pattern [get_full_name $cell]]} {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

proc eco_cell_delay {cell} {
  set input  [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}
}

proc eco_worst_hold_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A hold buffer on a path within the setup window (ps) is taken out where the
# hold slack at its output, less its delay, covers the hold margin and the
# guard. The timer sees the wires of a changed net only once it is routed and
# extracted: in release 1.0 a removal that left exactly the margin ended
# 0.2 ps under it after the route, so the guard is kept in hand for that.
# The loads are timed again after each removal, and a buffer of the same cell
# goes back in front of them where one of them falls under the margin and
# guard.
proc eco_trim_hold_buffers {guard {window 20} {pattern hold*}} {
  global hold_margin
  set floor [expr {$hold_margin + $guard}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Names first, since a removal deletes pins that the other paths still hold
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -slack_max $window] {
    lappend names {*}[eco_hold_buffers_on $path_end $pattern]
  }

  set removed 0
  set restored 0
  foreach name [lsort -unique $names] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      continue
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {[get_property $output slack_min] - [eco_cell_delay $cell] < $floor} {
      continue
    }
    set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {get_full_name $pin}]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    remove_buffers [list $name]
    incr removed

    if {[eco_worst_hold_slack [get_pins $loads]] < $floor} {
      insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_restore -net_name eco_hold_restore
      incr restored
    }
  }
  puts "eco_repair: $removed surplus hold buffers removed, $restored put back"
}

# ---- Repair on extracted wires -----------------------------------------------
# Repairs hold and then setup on the routed wires that extract_wires gives
# under the name label, with a trim before and after. An incremental global
# route is left open for eco_route_changed_nets. The net pins from before the
# first edit are returned for that procedure.
proc eco_repair_routed {label guard} {
  global hold_margin setup_margin signal_layers groute_adjustment
  extract_wires $label
  set pins_before [eco_net_pins]

  eco_trim_hold_buffers $guard

  set_global_routing_layer_adjustment $signal_layers $groute_adjustment
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $setup_margin
  eco_trim_hold_buffers $guard
  return $pins_before
}

# ---- Placement of added cells ------------------------------------------------
# Every other cell is locked while the added ones are legalized, so that
# only these move.
proc eco_place_cells {names} {
  global detail_max_displacement
  set locked {}
  set movable [dict create]
  foreach name $names {
    dict set movable $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement -max_displacement $detail_max_displacement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# ---- Route of changed nets ---------------------------------------------------
# Wires of nets whose pins changed or moved since pins_before are taken off;
# returns how many nets that was.
proc eco_clear_changed_wires {pins_before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name members} [eco_net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# Those nets are routed again. Closes the incremental global route that the
# caller opened.
proc eco_route_changed_nets {pins_before drc_report} {
  global signal_layers route_iterations
  set changed [eco_clear_changed_wires $pins_before]
  puts "eco_repair: $changed nets to route again"
  global_route -end_incremental

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -verbose 1
  return $changed
}

# ---- Hold check and padding --------------------------------------------------
# Hold endpoints under the threshold (ps), worst first, as {pin slack}.
proc eco_hold_misses {threshold} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $threshold -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$slack < $threshold} {
      lappend misses [list [get_full_name [get_property $path_end endpoint]] $slack]
    }
  }
  return $misses
}

# Buffers of the given cell go in front of each endpoint pin, beside its
# register, until its hold slack reaches the target. A buffer that would take
# the endpoint's setup slack under the setup margin is taken out again, and
# the endpoint is left as it is. Returns the names of the buffers kept.
proc eco_pad_hold {misses target cell {most 3}} {
  global setup_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach miss $misses {
    set pin [get_pins [lindex $miss 0]]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set count 0} {$count < $most && [get_property $pin slack_min] < $target} {incr count} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                    -buffer_name eco_hold_pad -net_name eco_hold_pad]
      set name [get_full_name $buffer]
      if {[get_property $pin slack_max] < $setup_margin} {
        remove_buffers [list $name]
        puts "eco_repair: [get_full_name $pin] left at hold [format %.2f [get_property $pin slack_min]] ps, a pad would break setup"
        break
      }
      lappend added $name
    }
    puts [format "eco_repair: %s hold %.2f to %.2f ps" [lindex $miss 0] [lindex $miss 1] [get_property $pin slack_min]]
  }
  return $added
}

# Re-check on extracted wires, with rounds of padding for endpoints under the
# hold margin and guard. Fails where an endpoint stays under the margin after
# the last round.
proc eco_close_hold {label guard rounds cell drc_report} {
  global hold_margin
  set target [expr {$hold_margin + $guard}]
  for {set round 1} {1} {incr round} {
    extract_wires $label
    set misses [eco_hold_misses $target]
    puts "eco_repair: round $round, [llength $misses] hold endpoints under $target ps"
    if {![llength $misses] || $round > $rounds} {
      break
    }

    set pins_before [eco_net_pins]
    global_route -start_incremental
    set added [eco_pad_hold $misses $target $cell]
    if {![llength $added]} {
      global_route -end_incremental
      break
    }
    eco_place_cells $added
    eco_route_changed_nets $pins_before $drc_report
  }

  set short [eco_hold_misses $hold_margin]
  if {[llength $short]} {
    error "eco_repair: [llength $short] hold endpoints under $hold_margin ps: $short"
  }
}
