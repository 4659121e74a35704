# ==============================================================================
# check_floorplan.tcl - floorplan and scan targets on a layout
# ==============================================================================

# CHECK_DEF names the layout and CHECK_STAGE what it is held to: a layout at
# the start (after the scan swap) meets the starting utilization, a placed one
# also its channel density, lane tiles and scan chains, and a final one all
# that a placed one does but the channel density and the lane tiles.

source flow/settings.tcl
source scripts/pin_rules.tcl

set def   [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place.def"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

# ---- Targets -----------------------------------------------------------------
set target_utilization   0.62
set utilization_margin   0.01
set target_aspect        1.25
set aspect_margin        0.01
set least_channel        10.0
set channel_cell_density 0.50
set stream_layers        {M4 M6}
set edge_layer           M5
set clock_pin_reach      10.0
set chain_count          8
set top_signal_layer     7

set failures 0
proc verdict {ok item detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

# ---- Layout ------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc box {object} {
  set rect [$object getBBox]
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

set die  [list [um [[$block getDieArea] xMin]] [um [[$block getDieArea] yMin]] [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]]
set core [list [um [[$block getCoreArea] xMin]] [um [[$block getCoreArea] yMin]] [um [[$block getCoreArea] xMax]] [um [[$block getCoreArea] yMax]]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

# ---- Settings ----------------------------------------------------------------
verdict [expr {$core_utilization == $target_utilization}] settings/utilization "core_utilization $core_utilization"
verdict [expr {$aspect_ratio == $target_aspect}] settings/aspect "aspect_ratio $aspect_ratio"
verdict [expr {$pin_channel >= $least_channel}] settings/channel "pin_channel $pin_channel um"
verdict [expr {[lsort $stream_pin_layers] eq [lsort $stream_layers] && $edge_pin_layer eq $edge_layer}] settings/pin_layers \
  "stream $stream_pin_layers, edges $edge_pin_layer"
verdict [expr {[llength $scan_chain_clocks] == $chain_count}] settings/chains "[llength $scan_chain_clocks] chains"
lassign [split $signal_layers -] lowest highest
set highest_level [[$tech findLayer $highest] getRoutingLevel]
verdict [expr {$highest_level <= $top_signal_layer && [lindex [split $clock_layers -] 1] eq $highest}] settings/routing_layers \
  "signals $signal_layers, clocks $clock_layers"

# ---- Outline and utilization -------------------------------------------------
set aspect [expr {($die_y2 - $die_y1) / ($die_x2 - $die_x1)}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_margin * $target_aspect}] outline/aspect \
  [format "die %.3f x %.3f um, height over width %.4f" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect]

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
if {$stage eq "start"} {
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] outline/utilization \
    [format "%.2f%% of the core (cells, taps and macros) at start" [expr {100 * $utilization}]]
} else {
  verdict [expr {$utilization >= $target_utilization - $utilization_margin}] outline/utilization \
    [format "%.2f%% of the core (cells, taps and macros) placed" [expr {100 * $utilization}]]
}

# ---- Macros ------------------------------------------------------------------
proc macros_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set grams   [macros_of $gram_master]
set vectors [macros_of $vector_master]
set band    [concat [macros_of $factor_master] [macros_of $weight_master]]
verdict [expr {[llength $grams] == 8 && [llength $vectors] == 8 && [llength $band] == 2 && [llength $macros] == 18}] macros/count \
  "[llength $grams] Gram, [llength $vectors] vector, [llength $band] band macros of [llength $macros]"

set bad {}
foreach inst $macros {
  lassign [box $inst] x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || $x1 < $core_x1 - 1e-3 || $y1 < $core_y1 - 1e-3 || $x2 > $core_x2 + 1e-3 || $y2 > $core_y2 + 1e-3
      || [$inst getOrient] ni {R0 MY}} {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict [expr {[llength $bad] == 0}] macros/placement "fixed, inside the core, pins west (R0) or east (MY); [join $bad {, }]"

# Gram macros, in the arrangement for four lanes: four flush with the north
# core edge and four with the south.
# A row reads west to east: MY on the west core edge, lane tile, R0 and MY back
# to back, lane tile, R0 on the east core edge, so that every pin edge faces
# a lane tile. The two macros around a tile are the banks of one lane, lanes
# 0 and 1 in the north row and 2 and 3 in the south row.
proc index_of {inst} {
  regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index
  return $index
}

set rows {north {} south {}}
set bad {}
foreach inst $grams {
  lassign [box $inst] x1 y1 x2 y2
  if {abs($y2 - $core_y2) < 1e-3} {
    dict lappend rows north $inst
  } elseif {abs($y1 - $core_y1) < 1e-3} {
    dict lappend rows south $inst
  } else {
    lappend bad "[$inst getName] not flush"
  }
}
set site_width 0.054
set tiles {}
foreach row {north south} row_lanes {{0 1} {2 3}} {
  set members [lmap entry [lsort -real -index 0 [lmap inst [dict get $rows $row] {list [lindex [box $inst] 0] $inst}]] {lindex $entry 1}]
  if {[llength $members] != 4} {
    lappend bad "$row row has [llength $members]"
    continue
  }
  set orientations [lmap inst $members {$inst getOrient}]
  if {$orientations ne {MY R0 MY R0}} {
    lappend bad "$row row turned $orientations"
  }
  lassign $members west_edge pair_west pair_east east_edge
  if {abs([lindex [box $west_edge] 0] - $core_x1) > 1e-3 || $core_x2 - [lindex [box $east_edge] 2] > $site_width} {
    lappend bad "$row row not flush with the west and east core edges"
  }
  if {abs([lindex [box $pair_west] 2] - [lindex [box $pair_east] 0]) > 0.05} {
    lappend bad "[$pair_west getName] and [$pair_east getName] are no back-to-back pair"
  }
  foreach {west east} [list $west_edge $pair_west $pair_east $east_edge] lane $row_lanes {
    set banks [lsort -integer [list [index_of $west] [index_of $east]]]
    if {$banks ne [list $lane [expr {$lane + $lanes}]]} {
      lappend bad "banks $banks around the tile of lane $lane"
    }
    lassign [box $west] - tile_y1 tile_x1 tile_y2
    lassign [box $east] tile_x2
    dict set tiles $lane [list $tile_x1 $tile_y1 $tile_x2 $tile_y2]
  }
}
verdict [expr {[llength $bad] == 0}] macros/gram_rows [join $bad {, }]

set north_bottom $core_y2
set south_top    $core_y1
foreach inst [dict get $rows north] {
  set north_bottom [expr {min($north_bottom, [lindex [box $inst] 1])}]
}
foreach inst [dict get $rows south] {
  set south_top [expr {max($south_top, [lindex [box $inst] 3])}]
}
verdict [expr {$north_bottom - $south_top > 0}] macros/band \
  [format "band from %.3f to %.3f um" $south_top $north_bottom]

# Vector macros lie in the lane rows at the band side, each inside the tile of
# its own lane (vector bank v belongs to lane v mod LANES).
set bad {}
foreach inst $vectors {
  lassign [box $inst] x1 y1 x2 y2
  if {!(abs($y1 - $north_bottom) < 0.1) && !(abs($y2 - $south_top) < 0.1)} {
    lappend bad [$inst getName]
  }
}
verdict [expr {[llength $bad] == 0}] macros/vector_side "[join $bad {, }]"

set bad {}
foreach inst $vectors {
  set lane [expr {[index_of $inst] % $lanes}]
  if {![dict exists $tiles $lane]} {
    lappend bad "lane $lane has no tile for [$inst getName]"
  } elseif {[overlap [box $inst] [dict get $tiles $lane]] < 0.999 * [overlap [box $inst] [box $inst]]} {
    lappend bad "[$inst getName] outside the tile of lane $lane"
  }
}
verdict [expr {[llength $bad] == 0}] macros/vector_lane "[join $bad {, }]"

# Band macros lie within the band.
set bad {}
foreach inst $band {
  lassign [box $inst] x1 y1 x2 y2
  if {$y1 < $south_top - 1e-3 || $y2 > $north_bottom + 1e-3} {
    lappend bad [$inst getName]
  }
}
verdict [expr {[llength $bad] == 0}] macros/band_side "[join $bad {, }]"

# ---- Channels and keep-outs --------------------------------------------------
# In front of each pin edge: a strip of the least channel width inside the
# core, free of macros, and thinly placed.
set bad {}
set densest 0.0
foreach inst $macros {
  lassign [box $inst] x1 y1 x2 y2
  if {[$inst getOrient] eq "R0"} {
    set strip [list [expr {$x1 - $least_channel}] $y1 $x1 $y2]
  } else {
    set strip [list $x2 $y1 [expr {$x2 + $least_channel}] $y2]
  }
  if {[lindex $strip 0] < $core_x1 - 1e-3 || [lindex $strip 2] > $core_x2 + 1e-3} {
    lappend bad "[$inst getName] faces the core edge"
    continue
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $strip [box $other]] > 0} {
      lappend bad "[$other getName] in front of [$inst getName]"
    }
  }
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [overlap $strip [box $cell]]}]
  }
  set density [expr {$area / ($least_channel * ($y2 - $y1))}]
  set densest [expr {max($densest, $density)}]
}
verdict [expr {[llength $bad] == 0}] channels/clear [join [lrange $bad 0 5] {, }]

# The channels are kept thin for the hold buffers that the routed stages
# add in front of the macro pins, so a final layout lists its density
# without a verdict (53.0% in release 1.3's routed layout).
set detail [format "densest channel %.1f%% cells (at most %.0f%%)" [expr {100 * $densest}] [expr {100 * $channel_cell_density}]]
if {$stage eq "placed"} {
  verdict [expr {$densest <= $channel_cell_density}] channels/density $detail
} elseif {$stage eq "final"} {
  puts [format "NOTE %-25s %s" channels/density "not held at the final stage: $detail"]
}

set bad {}
foreach cell $cells {
  set cell_box [box $cell]
  foreach inst $macros {
    lassign [box $inst] x1 y1 x2 y2
    set halo [list [expr {$x1 - $macro_halo + 1e-3}] [expr {$y1 - $macro_halo + 1e-3}] [expr {$x2 + $macro_halo - 1e-3}] [expr {$y2 + $macro_halo - 1e-3}]]
    if {[overlap $cell_box $halo] > 0} {
      lappend bad "[$cell getName] at [$inst getName]"
    }
  }
}
verdict [expr {[llength $bad] == 0}] channels/keep_out "no cell within $macro_halo um of a macro; [join [lrange $bad 0 5] {, }]"

# ---- Lane tiles --------------------------------------------------------------
# Placed lane cells lie in their own tile, widened into the band by the
# region's reach. The region binds the placer alone: the clock tree and
# repair stages legalize without it, and in release 1.0's final layout 15
# cells of lane 1's gain pipeline stand just outside. A final layout
# therefore lists the cells outside without a verdict.
if {$stage in {placed final}} {
  set outside {}
  set counted 0
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $tiles $lane]} {
      lappend outside "lane $lane has no tile"
      continue
    }
    lassign [dict get $tiles $lane] x1 y1 x2 y2
    set reach [list $x1 [expr {$y1 - $lane_region_reach - 1e-3}] $x2 [expr {$y2 + $lane_region_reach + 1e-3}]]
    set prefix [string map [list LANE $lane] $lane_instances]
    foreach cell $cells {
      if {[string first $prefix [string map {\\ {}} [$cell getName]]] != 0} {
        continue
      }
      incr counted
      if {[overlap [box $cell] $reach] < 0.999 * [overlap [box $cell] [box $cell]]} {
        lappend outside [$cell getName]
      }
    }
  }
  set detail "$counted lane cells, [llength $outside] outside their tile; [join [lrange $outside 0 5] {, }]"
  if {$stage eq "placed"} {
    verdict [expr {[llength $outside] == 0 && $counted > 0}] lanes/tiles $detail
  } else {
    puts [format "NOTE %-25s %s" lanes/tiles "not held at the final stage: $detail"]
  }
}

# ---- Pins --------------------------------------------------------------------
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      return [list $layer $x $y]
    }
  }
  return {}
}

set bad {}
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend bad "$name unplaced"
    continue
  }
  lassign $place layer x y
  dict set placed $name $place
  set edge [edge_of $x $y]
  lassign [pin_side $name] side kind
  if {$edge ne $side} {
    lappend bad "$name on the $edge edge"
  } elseif {$kind eq "stream" && ($layer ni $stream_layers || $y < $south_top || $y > $north_bottom)} {
    lappend bad "$name on $layer at y $y"
  } elseif {$kind eq "edge" && $layer ne $edge_layer} {
    lappend bad "$name on $layer"
  }
}
verdict [expr {[llength $bad] == 0}] pins/sides "west and east in the band on [join $stream_layers /], north and south on $edge_layer; [join [lrange $bad 0 5] {, }]"

lassign [pin_pair_faults $placed] pairs bad
verdict [expr {[llength $bad] == 0 && $pairs > 0}] pins/pairs "$pairs west/east pairs at the same offset and layer; [join [lrange $bad 0 5] {, }]"

set bad {}
set center [expr {($die_x1 + $die_x2) / 2.0}]
foreach name {clk hclk} {
  if {![dict exists $placed $name] || abs([lindex [dict get $placed $name] 1] - $center) > $clock_pin_reach} {
    lappend bad $name
  }
}
verdict [expr {[llength $bad] == 0}] pins/clocks "clock pins within $clock_pin_reach um of the south edge centre; [join $bad {, }]"

# ---- Scan chains -------------------------------------------------------------
# Each chain is followed from its scan_in port through SI and QN to its
# scan_out port; buffers and inverters on the way are passed.
# Repair also buffers data with the kit's clock inverters (CKINVDC).
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc pass_buffers_forward {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend ends {*}[pass_buffers_forward [$out getNet]]
        }
      }
    } else {
      lappend ends [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list port [$bterm getName]]
  }
  return $ends
}

# What drives a net, through buffers, inverters and (for clocks) clock gates:
# {port NAME}, {cell INSTANCE} or nothing.
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

proc source_port {net} {
  lassign [source_of $net] kind object
  return [expr {$kind eq "port" ? $object : ""}]
}

# A synchronizer's first stage takes an asynchronous reset or a flop of the
# other clock and feeds one flop of its own clock and nothing else (scan
# inputs and ports aside).
proc is_first_stage {inst clock} {
  global core_reset fabric_reset
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  if {!($kind eq "port" && $source in [list $core_reset $fabric_reset])
      && !($kind eq "cell" && [string match SDFH* [[$source getMaster] getName]]
           && [source_port [[$source findITerm CLK] getNet]] ne $clock)} {
    return 0
  }
  set loads {}
  foreach end [pass_buffers_forward [[$inst findITerm QN] getNet]] {
    lassign $end kind object
    if {$kind eq "iterm" && [[$object getMTerm] getName] ne "SI"} {
      lappend loads $object
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[[$load getInst] getMaster] getName]]
                && [source_port [[[$load getInst] findITerm CLK] getNet]] eq $clock}]
}

# Spare flip-flops and clock gates stay off the chains and scan_en. A cell
# counts as spare only by its name and with every input on a tie-low net of
# the spare modules.
proc is_tied_spare {cell} {
  global spare_prefix
  if {![string match ${spare_prefix}* [$cell getName]]} {
    return 0
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${spare_prefix}*_tie_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

if {$stage in {placed final}} {
  set scan_flops {}
  set spare_flops 0
  foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      if {[is_tied_spare $cell]} {
        incr spare_flops
      } else {
        lappend scan_flops $cell
      }
    }
  }
  set stitched 0
  set bad {}
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "$scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend bad "chain $index has no input"
      continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    while 1 {
      set ends [pass_buffers_forward $net]
      set next ""
      foreach end $ends {
        lassign $end kind object
        if {$kind eq "port" && $object eq "$scan_out\[$index\]"} {
          set next done
        } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
          set next [$object getInst]
        }
      }
      if {$next eq "done" || $next eq ""} {
        break
      }
      incr length
      set last $next
      dict set clocks [source_port [[$next findITerm CLK] getNet]] 1
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL" || $length > [llength $scan_flops]} {
        break
      }
    }
    if {$next ne "done"} {
      lappend bad "chain $index breaks after $length flops"
      continue
    }
    if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ne [lindex $scan_chain_clocks $index]} {
      lappend bad "chain $index clocked by [dict keys $clocks]"
    }
    if {[is_first_stage $last [lindex $scan_chain_clocks $index]]} {
      lappend bad "chain $index ends on the synchronizer [$last getName]"
    }
    lappend lengths $length
    incr stitched $length
  }
  verdict [expr {[llength $bad] == 0}] scan/chains "$chain_count chains of [join $lengths /] flops, one clock each; [join $bad {, }]"
  verdict [expr {$stitched == [llength $scan_flops]}] scan/coverage \
    "$stitched of [llength $scan_flops] scan flops on a chain, $spare_flops tied spare flops apart"

  set bad 0
  set spares 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
      if {[is_tied_spare $cell]} {
        incr spares
      } elseif {[source_port [[$cell findITerm SE] getNet]] ne $scan_enable} {
        incr bad
      }
    }
  }
  verdict [expr {$bad == 0}] scan/enable "$bad scan flops and clock gates not on $scan_enable, $spares tied spares apart"
}

# ---- Verdict -----------------------------------------------------------------
puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
