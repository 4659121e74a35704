# ==============================================================================
# spares.tcl - spare cell modules on release 1.1's layout
# ==============================================================================

source flow/common.tcl
source flow/eco_repair.tcl

set start      $::env(SPARES_START)
set congestion $::env(SPARES_CONGESTION)
set stop_after [expr {[info exists ::env(SPARES_STOP)] ? $::env(SPARES_STOP) : ""}]

# ---- Start -------------------------------------------------------------------
read_libraries
read_db $start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

set pins_before [eco_net_pins]
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# ---- Hot bins ----------------------------------------------------------------
# Gcell edges over the routing reserve, counted by bin. Every entry of the
# report must give its box.
set file [open $congestion]
set text [read $file]
close $file
set entries [regexp -all {violation type:} $text]
set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
if {[llength $boxes] != 5 * $entries} {
  error "spares: [llength $boxes] boxes for $entries entries in $congestion"
}
set hot_counts [dict create]
foreach {all x1 y1 x2 y2} $boxes {
  dict incr hot_counts [list [expr {int(($x1 + $x2) / 2 / $spare_hot_bin)}] [expr {int(($y1 + $y2) / 2 / $spare_hot_bin)}]]
}
set hot_bins [dict create]
dict for {bin count} $hot_counts {
  if {$count >= $spare_hot_edges} {
    dict set hot_bins $bin $count
  }
}
puts "spares: $entries edges over the reserve, [dict size $hot_bins] hot bins"

proc is_hot {x y} {
  global hot_bins spare_hot_bin
  dict exists $hot_bins [list [expr {int($x / $spare_hot_bin)}] [expr {int($y / $spare_hot_bin)}]]
}

# ---- Cells of the units ------------------------------------------------------
# Every placed standard cell but fill and tap cells, by its centre in um
set unit_names {}
set unit_x {}
set unit_y {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getName] in $fill_cells || [$master getName] eq $tap_cell} {
    continue
  }
  set box [$inst getBBox]
  lappend unit_names [$inst getName]
  lappend unit_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend unit_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
puts "spares: [llength $unit_names] cells of the units"

# ---- Legal sites -------------------------------------------------------------
# A module stands four rows deep and a quarter of its row length wide; its box
# must lie in the core and clear of every macro and its halo.
set module_width 0
foreach {master_name count function} $spare_cells {
  set module_width [expr {$module_width + $count * [[$db findMaster $master_name] getWidth]}]
}
foreach master_name [list $spare_tie_high_cell $spare_tie_low_cell] {
  set module_width [expr {$module_width + [[$db findMaster $master_name] getWidth]}]
}
set module_width [expr {$module_width / double($dbu)}]
set row_height   [expr {[[$db findMaster $spare_tie_low_cell] getHeight] / double($dbu)}]
set half_x [expr {$module_width / $spare_module_rows / 2.0}]
set half_y [expr {$spare_module_rows * $row_height / 2.0}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                              [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

proc is_legal {x y} {
  global core_box macro_boxes half_x half_y
  lassign $core_box left bottom right top
  if {$x - $half_x < $left || $x + $half_x > $right || $y - $half_y < $bottom || $y + $half_y > $top} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x + $half_x > $x1 && $x - $half_x < $x2 && $y + $half_y > $y1 && $y - $half_y < $y2} {
      return 0
    }
  }
  return 1
}

# Offsets in steps, nearest first (Manhattan), ties in a fixed order
proc offsets {reach step} {
  set steps [expr {int(round($reach / $step))}]
  set list {}
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      lappend list [list [expr {abs($i) + abs($j)}] $j $i]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $list]]] {
    list [expr {[lindex $entry 2] * $step}] [expr {[lindex $entry 1] * $step}]
  }]
}
set legal_offsets [offsets $spare_grid_pitch $spare_site_step]
set moved_off_hot 0
set cool_offsets  [offsets $spare_reach $spare_site_step]

# The legal site nearest a point, then the nearest one within the shift whose
# bin is not hot; an empty list where there is none.
proc find_site {x y {shift ""}} {
  global legal_offsets cool_offsets spare_site_shift
  if {$shift eq ""} {
    set shift $spare_site_shift
  }
  set site {}
  foreach offset $legal_offsets {
    lassign $offset dx dy
    if {[is_legal [expr {$x + $dx}] [expr {$y + $dy}]]} {
      set site [list [expr {$x + $dx}] [expr {$y + $dy}]]
      break
    }
  }
  if {$site eq ""} {
    return {}
  }
  lassign $site x y
  if {![is_hot $x $y]} {
    return $site
  }
  incr ::moved_off_hot
  foreach offset $cool_offsets {
    lassign $offset dx dy
    if {abs($dx) + abs($dy) > $shift + 1e-6} {
      continue
    }
    set site_x [expr {$x + $dx}]
    set site_y [expr {$y + $dy}]
    if {[is_legal $site_x $site_y] && ![is_hot $site_x $site_y]} {
      return [list $site_x $site_y]
    }
  }
  return {}
}

# ---- Module sites ------------------------------------------------------------
set sites {}
set site_kinds {}
set dropped {}

# Priority units: two-means on the places of their cells, started from the
# cells farthest apart along the unit's longer side
dict for {unit patterns} $spare_priority_units {
  set points {}
  foreach name $unit_names x $unit_x y $unit_y {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points [list $x $y]
        break
      }
    }
  }
  if {[llength $points] < $spare_priority_count} {
    error "spares: unit $unit has [llength $points] cells"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres [list [lindex $sorted 0] [lindex $sorted end]]
  for {set pass 0} {$pass < 20} {incr pass} {
    set sums {{0 0 0} {0 0 0}}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      for {set k 0} {$k < 2} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set centres [lmap sum $sums {
      lassign $sum sx sy n
      list [expr {$sx / $n}] [expr {$sy / $n}]
    }]
  }
  foreach centre $centres {
    set site [find_site {*}$centre]
    if {$site eq ""} {
      lappend dropped [list $unit {*}$centre]
      continue
    }
    lappend sites $site
    lappend site_kinds $unit
  }
}

# Grid squares that hold cells of the units
lassign $core_box left bottom right top
set squares [dict create]
foreach x $unit_x y $unit_y {
  dict set squares [list [expr {int(($x - $left) / $spare_grid_pitch)}] [expr {int(($y - $bottom) / $spare_grid_pitch)}]] 1
}
foreach square [lsort -dictionary [dict keys $squares]] {
  lassign $square i j
  set x [expr {$left + ($i + 0.5) * $spare_grid_pitch}]
  set y [expr {$bottom + ($j + 0.5) * $spare_grid_pitch}]
  set site [find_site $x $y]
  if {$site eq ""} {
    lappend dropped [list grid $x $y]
    continue
  }
  lappend sites $site
  lappend site_kinds grid
}

# Cells still out of reach, farthest first
set distances [lmap x $unit_x y $unit_y {expr {1e30}}]
proc update_distances {site} {
  global distances unit_x unit_y
  lassign $site sx sy
  set index 0
  foreach x $unit_x y $unit_y {
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance < [lindex $distances $index]} {
      lset distances $index $distance
    }
    incr index
  }
}
foreach site $sites {
  update_distances $site
}
set unreachable [dict create]
while 1 {
  set worst -1
  set worst_distance $spare_reach
  set index 0
  foreach distance $distances {
    if {$distance > $worst_distance && ![dict exists $unreachable $index]} {
      set worst $index
      set worst_distance $distance
    }
    incr index
  }
  if {$worst < 0} {
    break
  }
  # A cell out of reach may take a cool site anywhere within the reach.
  set site [find_site [lindex $unit_x $worst] [lindex $unit_y $worst] $spare_reach]
  if {$site eq "" || abs([lindex $site 0] - [lindex $unit_x $worst]) + abs([lindex $site 1] - [lindex $unit_y $worst]) > $spare_reach} {
    dict set unreachable $worst 1
    continue
  }
  lappend sites $site
  lappend site_kinds reach
  update_distances $site
}
puts "spares: [llength $sites] modules, [llength $dropped] sites left out"
foreach entry $dropped {
  puts [format "spares: site left out: %s at (%.2f, %.2f)" {*}$entry]
}

# ---- Fill --------------------------------------------------------------------
# Fill cells are noted and taken out; those that no module cell overlaps go
# back in their places with their names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
puts "spares: [llength $fillers] fill cells taken out"

# ---- Free sites ---------------------------------------------------------------
# Free spans of each row, on the site grid: the row less every placed cell,
# and less the lower wires of clock and port nets widened by the keep
# distance. A spare cell under such a wire would need its track, and the
# router would move the wire.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch  [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [[$block getCoreArea] yMin]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}

set taken [dict create]
proc take {y1 y2 x1 x2} {
  global taken row_base row_pitch
  set first [expr {($y1 - $row_base) / $row_pitch}]
  set last  [expr {($y2 - 1 - $row_base) / $row_pitch}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken [expr {$row_base + $index * $row_pitch}] [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

set keep [expr {int(round($spare_wire_keep * $dbu))}]
set shape [odb::dbShape]
set kept_clear 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [llength [$net getBTerms]] == 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $spare_clear_layers} {
      take [expr {max($row_base, [$shape yMin] - $keep)}] [expr {[$shape yMax] + $keep}] \
           [expr {[$shape xMin] - $keep}] [expr {[$shape xMax] + $keep}]
      incr kept_clear
    }
  }
}
puts "spares: $kept_clear clock and port wire shapes kept clear"

set spans [dict create]
dict for {y segments} $rows {
  set blocked [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set free {}
  foreach segment $segments {
    lassign $segment left right orient
    set cursor $left
    foreach interval $blocked {
      lassign $interval x1 x2
      if {$x2 <= $cursor || $x1 >= $right} {
        continue
      }
      if {$x1 > $cursor} {
        set end [expr {$left + (($x1 - $left) / $site_width) * $site_width}]
        if {$end > $cursor} {
          lappend free [list $cursor $end $orient]
        }
      }
      set cursor [expr {max($cursor, $left + (($x2 - $left + $site_width - 1) / $site_width) * $site_width)}]
    }
    if {$cursor < $right} {
      lappend free [list $cursor $right $orient]
    }
  }
  dict set spans $y $free
}

# The free place nearest a point (dbu) for a cell of the given width, in
# rows taken outward from the point's row; the span is split after it.
proc take_place {x y width} {
  global spans row_base row_pitch site_width
  set home [expr {($y - $row_base) / $row_pitch}]
  set best {}
  set best_distance 1e30
  for {set step 0} {$step < 400} {incr step} {
    set reached 0
    foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      set row_y [expr {$row_base + $index * $row_pitch}]
      set dy [expr {abs($row_y + $row_pitch / 2 - $y)}]
      if {$dy >= $best_distance} {
        continue
      }
      set reached 1
      if {![dict exists $spans $row_y]} {
        continue
      }
      set number 0
      foreach span [dict get $spans $row_y] {
        lassign $span left right orient
        if {$right - $left >= $width} {
          set want [expr {$x - $width / 2}]
          set want [expr {$left + (($want - $left) / $site_width) * $site_width}]
          set place [expr {min(max($want, $left), $right - $width)}]
          set distance [expr {abs($place + $width / 2 - $x) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_y $number $place $orient]
          }
        }
        incr number
      }
    }
    if {!$reached} {
      break
    }
  }
  if {$best eq ""} {
    error "spares: no free place near ($x, $y)"
  }
  lassign $best row_y number place orient
  set list [dict get $spans $row_y]
  lassign [lindex $list $number] left right
  set pieces {}
  if {$place > $left} {
    lappend pieces [list $left $place $orient]
  }
  if {$place + $width < $right} {
    lappend pieces [list [expr {$place + $width}] $right $orient]
  }
  dict set spans $row_y [lreplace $list $number $number {*}$pieces]
  return [list $place $row_y $orient]
}

# ---- Modules -----------------------------------------------------------------
# Each cell of a module, widest first, takes the free place nearest the
# module's site; every other cell stays where it is.
set spare_names {}
set tie_nets {}
set module_of [dict create]
set site_of [dict create]
set module 0
foreach site $sites {
  set number [format %03d $module]
  set cells {}
  foreach {master_name count function} $spare_cells {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $master_name ${spare_prefix}${number}_${function}_$k $function]
    }
  }
  lappend cells [list $spare_tie_high_cell ${spare_prefix}${number}_tiehi_0 tie]
  lappend cells [list $spare_tie_low_cell ${spare_prefix}${number}_tielo_0 tie]
  set cells [lsort -decreasing -integer -index 3 [lmap cell $cells {
    list {*}$cell [[$db findMaster [lindex $cell 0]] getWidth]
  }]]

  set high [odb::dbNet_create $block ${spare_prefix}${number}_tie_high]
  set low  [odb::dbNet_create $block ${spare_prefix}${number}_tie_low]
  lappend tie_nets [$high getName] [$low getName]

  lassign $site x y
  set site_x [expr {int(round($x * $dbu))}]
  set site_y [expr {int(round($y * $dbu))}]
  foreach cell $cells {
    lassign $cell master_name name function width
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [take_place $site_x $site_y $width] place_x place_y orient
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    lappend spare_names $name
    dict set module_of $name $number
    dict set site_of $name $site

    # Ties
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$function eq "tie"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect [expr {$master_name eq $spare_tie_high_cell ? $high : $low}]
        }
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect [expr {$function in $spare_tie_high ? $high : $low}]
      }
    }
  }
  incr module
}
puts "spares: [llength $spare_names] cells in $module modules"
global_connect
check_placement -verbose

# No cell of the start layout may have moved.
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    puts "spares: cell of the start layout moved or gone: $name"
    incr moved
  }
}
if {$moved > 0} {
  error "spares: $moved cells of the start layout moved or gone"
}

# Spread of each module's cells from its site after legalization
set spread 0
foreach name $spare_names {
  set box [[$block findInst $name] getBBox]
  lassign [dict get $site_of $name] x y
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
  set spread [expr {max($spread, $distance)}]
}

# Protection: later repairs keep the spares and their tie nets.
foreach name $spare_names {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}

# ---- Spare report ------------------------------------------------------------
# Distance from each cell of the units to its nearest module, measured from
# the module's cells as placed
set placed_sites [dict create]
foreach name $spare_names {
  set number [dict get $module_of $name]
  set box [[$block findInst $name] getBBox]
  dict lappend placed_sites $number [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centres {}
dict for {number points} $placed_sites {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  lappend centres [list $number [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set farthest 0
set farthest_cell ""
set beyond 0
foreach name $unit_names x $unit_x y $unit_y {
  set best 1e30
  foreach centre $centres {
    lassign $centre number cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  if {$best > $spare_reach} {
    incr beyond
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_cell [list $name $x $y]
  }
}

set area 0
foreach name $spare_names {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set report [open $build/reports/spares.rpt w]
puts $report [format "modules                      %6d" $module]
foreach kind [concat [dict keys $spare_priority_units] grid reach] {
  puts $report [format "  %-26s %6d" $kind [llength [lsearch -all -exact $site_kinds $kind]]]
}
puts $report [format "sites left out              %6d" [llength $dropped]]
foreach entry $dropped {
  puts $report [format "  %-26s (%.2f, %.2f)" {*}$entry]
}
puts $report [format "cells                        %6d" [llength $spare_names]]
puts $report [format "area (um2)                   %9.2f" $area]
puts $report [format "hot bins                     %6d" [dict size $hot_bins]]
puts $report [format "sites moved off hot bins     %6d" $moved_off_hot]
puts $report [format "largest spread of a module (um) %6.2f" $spread]
puts $report [format "farthest cell (um)           %9.2f  %s at (%.2f, %.2f)" $farthest {*}$farthest_cell]
puts $report [format "cells beyond %.0f um          %6d" $spare_reach $beyond]
close $report
puts [exec cat $build/reports/spares.rpt]

# ---- Global route of the tie nets --------------------------------------------
# Only the new tie nets have changed pins; their wires are routed by the
# incremental global route, judged here before the detailed route.
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
global_route -start_incremental
set changed [eco_clear_changed_wires $pins_before]
puts "spares: $changed nets to route"
file delete $build/reports/spares_groute_congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/spares_groute_congestion.rpt
set overflow 0
if {[file exists $build/reports/spares_groute_congestion.rpt]} {
  set file [open $build/reports/spares_groute_congestion.rpt]
  set overflow [regexp -all {violation type:} [read $file]]
  close $file
}
set file [open $build/reports/spares.rpt a]
puts $file [format "nets routed                  %6d" $changed]
puts $file [format "gcell edges over the reserve %6d" $overflow]
close $file
puts "spares: $overflow gcell edges over the reserve after the global route"

if {$stop_after eq "groute"} {
  save_checkpoint spares_groute
  exit
}

# ---- Detailed route ----------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/final_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# ---- Fill --------------------------------------------------------------------
# Fill cells go back where they fit, and new fill takes the gaps that remain.
set grid [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend grid [$box yMin] [list [$box xMin] [$box xMax]]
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
puts "spares: $restored of [llength $fillers] fill cells back in place"
filler_placement -prefix SPARES_FILL_ $fill_cells
global_connect
check_placement -verbose

# ---- Checkpoint --------------------------------------------------------------
extract_wires final
report_stage final
file copy -force $build/reports/final_drc.rpt $build/reports/route_drc.rpt
report_route final
report_clock_tree final
check_antennas -report_file $build/reports/final_antennas.rpt
save_checkpoint final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
