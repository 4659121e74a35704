# ==============================================================================
# pin_rules.tcl - pin sides and west/east pairs
# ==============================================================================

# Shared by the floorplan check on a layout and the abstract check on the
# LEF. The caller sets die_x1, die_y1, die_x2 and die_y2 in microns.

proc edge_of {x y} {
  global die_x1 die_y1 die_x2 die_y2
  set gaps [list [expr {$x - $die_x1}] west [expr {$die_x2 - $x}] east [expr {$y - $die_y1}] south [expr {$die_y2 - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ---- Sides -------------------------------------------------------------------
# The edge of a signal port, and whether it is a stream port (west and east)
# or an edge port (north and south).
proc pin_side {name} {
  set north_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*}
  if {[string match ld_in_* $name]} {
    return {west stream}
  } elseif {[string match ld_out_* $name]} {
    return {east stream}
  } elseif {[matches_any $name $north_ports]} {
    return {north edge}
  }
  return {south edge}
}

# ---- Pairs -------------------------------------------------------------------
# Every west pin needs its east partner at the same offset and layer. The
# argument maps each pin name to its layer and centre in microns; the result
# is the number of pairs and the faults found.
proc pin_pair_faults {placed} {
  set bad {}
  set pairs 0
  dict for {name place} $placed {
    if {![string match ld_in_* $name]} {
      continue
    }
    set partner [string map {ld_in_ ld_out_} $name]
    if {![dict exists $placed $partner]} {
      lappend bad "$name has no partner"
      continue
    }
    lassign $place layer x y
    lassign [dict get $placed $partner] partner_layer partner_x partner_y
    if {$layer ne $partner_layer || abs($y - $partner_y) > 1e-3} {
      lappend bad "$name ($layer, $y) and $partner ($partner_layer, $partner_y)"
    }
    incr pairs
  }
  return [list $pairs $bad]
}
