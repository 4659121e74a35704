# ==============================================================================
# eco1.tcl - ECO 1 on the release 1.0 routed layout
# ==============================================================================

source flow/common.tcl
source flow/eco_repair.tcl

set start      $::env(ECO_START)
set edit       $::env(ECO_EDIT)
set block_name eco1

# ---- Start -------------------------------------------------------------------
# The routed and filled layout of release 1.0, with its own extraction
read_libraries
read_db $start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

extract_wires eco1_start
report_worst_paths eco1_start
set pins_before [eco_net_pins]
set start_cells [lmap inst [$block getInsts] {$inst getName}]

# ---- Fill --------------------------------------------------------------------
# The fill cells are noted and taken out; those that no new cell overlaps go
# back in their places with their names at the end.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "eco1: [llength $fillers] fill cells taken out"

# ---- Netlist change ----------------------------------------------------------
# The change is a list of edits by name (eco/eco1_netlist.tcl), read with the
# procedures below.
set added_cells {}
set removed_places [dict create]
set touched_nets {}

proc eco_disconnect {inst_name pin} {
  global block touched_nets
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend touched_nets [$net getName]
    $iterm disconnect
  }
}

proc eco_remove_cell {inst_name} {
  global block removed_places touched_nets
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $inst_name to remove"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  dict set removed_places $inst_name [list {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}

# A cell that takes the place of a removed one names it as its last argument.
proc eco_add_cell {inst_name master_name {in_place_of ""}} {
  global db block added_cells removed_places
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no cell master $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$in_place_of ne ""} {
    lassign [dict get $removed_places $in_place_of] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend added_cells $inst_name
}

proc eco_add_net {net_name} {
  global block
  odb::dbNet_create $block $net_name
}

proc eco_connect {net_name inst_name pin} {
  global block touched_nets
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco1: no net $net_name"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $inst_name"
  }
  [$inst findITerm $pin] connect $net
  lappend touched_nets $net_name
}

source $edit

# Nets that the removals left without pins
set empty 0
foreach net_name [lsort -unique $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco1: [llength $added_cells] cells added, [dict size $removed_places] removed, $empty empty nets removed"

# ---- Placement of the added cells --------------------------------------------
# Each added cell starts at the mean place of the placed cells on its nets,
# which for a chain of added cells is reached over a few passes; the
# legalizer then moves the added cells alone.
proc place_near_loads {names} {
  global block
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach name $names {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED" && $pass == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach name $names {
    if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
      error "eco1: no place found for $name"
    }
  }
}

# A tap buffer, which takes the new loads off a released net, stands at the
# net's driver, so that the released net gains one short branch.
foreach name $added_cells {
  if {![string match eco1_tap_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      $inst setPlacementStatus PLACED
    }
  }
}
place_near_loads $added_cells
eco_place_cells $added_cells
global_connect

# ---- Slew, capacitance and fanout --------------------------------------------
# The copied cones come without the buffering that repair gave release 1.0,
# so their nets are repaired here; the cells of release 1.0 keep their sizes.
set kept_names [lmap name $start_cells {if {[$block findInst $name] eq "NULL"} continue; set name}]
set kept_cells [lmap name $kept_names {sta::find_instance $name}]
set_dont_touch $kept_cells

# Nets that no new cell touches keep their buffering too.
proc kept_nets {} {
  global block start_cells
  set start [dict create]
  foreach name $start_cells {
    dict set start $name 1
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      lappend nets [sta::find_net [$net getName]]
    }
  }
  return $nets
}

set held_nets [kept_nets]
set_dont_touch $held_nets
# The names of the cells, and those that a repair has added since
proc cell_names {} {
  global block
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc cells_added_since {before} {
  global block
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

estimate_parasitics -placement
set cells_before [cell_names]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set design_cells [cells_added_since $cells_before]
puts "eco1: [llength $design_cells] cells added by the slew and capacitance repair"
place_near_loads $design_cells
set added_cells [concat $added_cells $design_cells]
eco_place_cells $added_cells
global_connect

# ---- Route of the change -----------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
global_route -start_incremental
eco_route_changed_nets $pins_before $build/reports/eco1_edit_drc.rpt

# ---- Repair ------------------------------------------------------------------
# Cells of release 1.0 keep their sizes; setup repair may only add buffers
# and resize the cells of the change. Hold is mended endpoint by endpoint
# below, since the general repair pads far more endpoints than miss.
extract_wires eco1_edit
report_worst_paths eco1_edit
set pins_before [eco_net_pins]
set cells_before [cell_names]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
unset_dont_touch $held_nets
set held_nets [kept_nets]
set_dont_touch $held_nets
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin

# The repair moves a cell now and then, which the cells of release 1.0 must
# not do; those go back to their places.
proc restore_places {} {
  global block kept_names places_before
  set moved_back 0
  foreach name $kept_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [dict get $places_before $name]} {
      $inst setLocation {*}[dict get $places_before $name]
      incr moved_back
    }
  }
  puts "eco1: $moved_back cells of release 1.0 moved back after the repair"
}

restore_places
set repair_cells [cells_added_since $cells_before]
puts "eco1: [llength $repair_cells] cells added by repair"
place_near_loads $repair_cells
eco_place_cells [concat $added_cells $repair_cells]
eco_route_changed_nets $pins_before $build/reports/eco1_repair_drc.rpt

# Setup on the routed wires, repaired again where the route took it under 0
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
  extract_wires eco1_setup
  if {[sta::worst_slack_cmd max] >= 0} {
    break
  }
  puts "eco1: setup round $round from [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  set pins_before [eco_net_pins]
  set cells_before [cell_names]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  restore_places
  set round_cells [cells_added_since $cells_before]
  set repair_cells [concat $repair_cells $round_cells]
  place_near_loads $round_cells
  eco_place_cells [concat $added_cells $repair_cells]
  eco_route_changed_nets $pins_before $build/reports/eco1_repair_drc.rpt
}

# Hold on the routed wires, padded where it is still under the margin
unset_dont_touch $kept_cells
unset_dont_touch $held_nets
eco_close_hold eco1_check $eco_hold_guard $eco_hold_rounds $eco_hold_cell $build/reports/eco1_drc.rpt

# ---- Fill --------------------------------------------------------------------
# Fill cells go back where they fit, and new fill takes the gaps that remain.
set grid [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set row [$box yMin]
  dict lappend grid $row [list [$box xMin] [$box xMax]]
}

set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $grid $y]} {
    foreach span [dict get $grid $y] {
      lassign $span low high
      if {$low < $x_end && $high > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco1: $restored of [llength $fillers] fill cells back in place"
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement -verbose

# ---- Checkpoint --------------------------------------------------------------
extract_wires final
report_stage final
# The router's last report, from the hold padding if it routed
foreach report {eco1_drc eco1_repair_drc} {
  if {[file exists $build/reports/$report.rpt]} {
    file copy -force $build/reports/$report.rpt $build/reports/final_drc.rpt
    file copy -force $build/reports/$report.rpt $build/reports/route_drc.rpt
    break
  }
}
report_route final
report_clock_tree final
check_antennas -report_file $build/reports/final_antennas.rpt
save_checkpoint final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
