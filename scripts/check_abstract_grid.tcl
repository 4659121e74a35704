# ==============================================================================
# check_abstract_grid.tcl - router test of four abutted abstracts
# ==============================================================================

# GRID_SHIFT moves the row off its grid by "dx dy" in um, its ports with it.
# GRID_LEF, GRID_LIBERTY and GRID_NETLIST name the views and the row's
# netlist, and GRID_OUTPUT the folder of the router reports.

source flow/settings.tcl
source scripts/check_common.tcl

set_thread_count $threads
set lef     [expr {[info exists ::env(GRID_LEF)] ? $::env(GRID_LEF) : "views/release_1_0/$design.lef"}]
set liberty [expr {[info exists ::env(GRID_LIBERTY)] ? $::env(GRID_LIBERTY) : "views/release_1_0/${design}_TT.lib"}]
set netlist [expr {[info exists ::env(GRID_NETLIST)] ? $::env(GRID_NETLIST) : "$build/abstract_grid/row.v"}]
set output  [expr {[info exists ::env(GRID_OUTPUT)] ? $::env(GRID_OUTPUT) : "$build/abstract_grid"}]
set shift   [expr {[info exists ::env(GRID_SHIFT)] ? $::env(GRID_SHIFT) : "0 0"}]
file mkdir $output
set start [clock milliseconds]

# ---- Views and netlist -------------------------------------------------------
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $lef
read_liberty $liberty
read_verilog $netlist
link_design ${design}_row

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set instances [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ---- Floorplan ---------------------------------------------------------------
# The row origin is a whole number of grid steps (0.432 by 8.64 um) from the
# die origin, on which both the tracks and the rows start.
set origin_x   4.32
set origin_y   8.64
set die_width  [expr {[llength $instances] * $width + 2 * $origin_x}]
set die_height [expr {$height + 2 * $origin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $tracks_tcl
set_routing_layers -signal $signal_layers

lassign $shift shift_x shift_y
set carrier 0
foreach name $instances {
  set x [expr {$origin_x + $carrier * $width + $shift_x}]
  set y [expr {$origin_y + $shift_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr carrier
}

# ---- Row ports ---------------------------------------------------------------
# Each port stands at the die edge in line with its pin; the port placer puts
# it on the nearest track.
foreach bterm [$block getBTerms] {
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  lassign [lindex [$iterm getGeometries] 0] layer box
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$layer getDirection] eq "VERTICAL"} {
    set y [expr {$y < $die_height / 2 ? 0 : $die_height}]
  } else {
    set x [expr {$x < $die_width / 2 ? 0 : $die_width}]
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
}

# ---- Supply ------------------------------------------------------------------
# The straps of the macro stop short of its edges and the abstract obstructs
# M8 and M9 around them, so the chip reaches them from above: Pad straps
# across the row with V9 cuts onto every M9 strap.
set pad_strap_width   2.0
set pad_strap_pitch   21.6
set pad_strap_spacing 8.8
set pad_strap_offset  4.0
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -pins Pad
add_pdn_stripe -grid chip -layer Pad -width $pad_strap_width -pitch $pad_strap_pitch -spacing $pad_strap_spacing -offset $pad_strap_offset
define_pdn_grid -name row -voltage_domains CORE -macro -cells $design
add_pdn_connect -grid row -layers {M9 Pad}
pdngen

# ---- Joined nets -------------------------------------------------------------
# A net is joined when its pin shapes and wires form one group of shapes that
# touch on a layer, each via joining its own shapes. Touching pins of
# abutted instances are joined without a wire.
proc find_root {parents_name node} {
  upvar $parents_name parents
  while {$parents($node) != $node} {
    set node $parents($node)
  }
  return $node
}

proc net_is_joined {net} {
  set shapes {}
  set pins 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend shapes [list $pins [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    incr pins
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $pins [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr pins
  }
  if {$pins < 2} {
    return 1
  }
  set node $pins
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        foreach box [$shape getViaBoxes] {
          lappend shapes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } else {
        lappend shapes [list $node [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      incr node
    }
  }
  for {set index 0} {$index < $node} {incr index} {
    set parents($index) $index
  }
  foreach first $shapes {
    lassign $first node_a layer_a ax1 ay1 ax2 ay2
    foreach second $shapes {
      lassign $second node_b layer_b bx1 by1 bx2 by2
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        set parents([find_root parents $node_a]) [find_root parents $node_b]
      }
    }
  }
  set root [find_root parents 0]
  for {set index 1} {$index < $pins} {incr index} {
    if {[find_root parents $index] != $root} {
      return 0
    }
  }
  return 1
}

# ---- Routing -----------------------------------------------------------------
# One global and detailed route of the nets as they stand. The result is the
# router's first line of error (empty when it ran to its end), the number of
# violations in its report, the macro pins on joined nets and the open nets.
proc route_row {report} {
  global block
  file delete $report
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  set stopped ""
  if {[catch {detailed_route -output_drc $report} message]} {
    set stopped [lindex [split $message \n] 0]
  }

  set violations -1
  if {$stopped eq "" && [file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }

  set joined 0
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[net_is_joined $net]} {
      incr joined [llength [$net getITerms]]
    } else {
      lappend open [$net getName]
    }
  }
  return [list $stopped $violations $joined $open]
}

proc route_text {stopped violations} {
  if {$stopped ne ""} {
    return "the router stopped: $stopped"
  }
  if {$violations < 0} {
    return "no router report"
  }
  return "$violations router violations"
}

# ---- Pins by layer -----------------------------------------------------------
# The pins of each layer are routed alone, so that a pin without access
# names its layer. The nets of the other layers are marked special, which the
# router leaves alone, because the touching pins of abutted neighbors count
# as shorts once they are taken off their nets. The detailed router's own pin
# access decides, since the pin access command alone accepted M5 pins 6 nm
# off their tracks that the router then refused. Beside the
# result stands the largest distance of the layer's pin centres from the
# nearest track, across the track direction.
proc track_distance {layer box} {
  global block
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set offset [expr {($centre - $origin) % $step}]
  return [expr {min($offset, $step - $offset)}]
}

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
set pins 0
set layers [dict create]
set distances [dict create]
foreach name $instances {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [lindex [$iterm getGeometries] 0] layer box
    set layer_name [$layer getName]
    incr pins
    dict lappend layers $layer_name $iterm
    set distance [track_distance $layer $box]
    if {![dict exists $distances $layer_name] || [dict get $distances $layer_name] < $distance} {
      dict set distances $layer_name $distance
    }
  }
}

foreach layer_name [lsort [dict keys $layers]] {
  set members [dict get $layers $layer_name]
  foreach net $signal_nets {
    $net setSpecial
  }
  foreach iterm $members {
    [$iterm getNet] clearSpecial
  }
  lassign [route_row $output/route_drc_$layer_name.rpt] stopped violations joined open
  verdict pins/$layer_name [expr {$stopped eq "" && $violations == 0 && $joined == [llength $members]}] \
    [format "%d of %d pins on %s joined, %s; centres up to %.3f um off the tracks" \
      $joined [llength $members] $layer_name [route_text $stopped $violations] [um [dict get $distances $layer_name]]]
}
foreach net $signal_nets {
  $net clearSpecial
}

# ---- Whole row ---------------------------------------------------------------
lassign [route_row $output/route_drc.rpt] stopped violations joined open
write_def $output/row.def
verdict route/finished [expr {$stopped eq ""}] [expr {$stopped eq "" ? "the router ran to its end" : [route_text $stopped $violations]}]
verdict route/violations [expr {$violations == 0}] [route_text $stopped $violations]
verdict route/opens [expr {[llength $open] == 0}] "[llength $open] open signal nets [lrange $open 0 4]"
verdict pins/joined [expr {$joined == $pins}] "$joined of $pins signal pins of the row on joined nets"

# ---- Supply pins -------------------------------------------------------------
# Every M9 strap of every instance takes at least one V9 cut of its own net.
set bad {}
set straps 0
foreach name $instances {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set cuts {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          foreach box [$sbox getViaBoxes] {
            if {[[$box getTechLayer] getName] eq "V9"} {
              lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] ne "M9"} {
        continue
      }
      incr straps
      set fed 0
      foreach cut $cuts {
        lassign $cut x1 y1 x2 y2
        if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
          set fed 1
          break
        }
      }
      if {!$fed} {
        lappend bad "$name/[[$iterm getMTerm] getName] at x [um [$box xMin]]"
      }
    }
  }
}
verdict supply/straps [expr {$straps > 0 && [llength $bad] == 0}] \
  "[expr {$straps - [llength $bad]}] of $straps M9 straps fed through V9; [join [lrange $bad 0 4] {, }]"

puts [format "GRID shift %s um: %d of %d signal pins joined, %s, %d open nets, %.1f s" $shift $joined \
  $pins [route_text $stopped $violations] [llength $open] [expr {([clock milliseconds] - $start) / 1000.0}]]
finish_check "ABSTRACT GRID CHECK"
