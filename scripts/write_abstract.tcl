# ==============================================================================
# write_abstract.tcl - abstract view of the routed macro
# ==============================================================================

# Sourced by flow/views.tcl with the routed layout open; abstract_file names
# the LEF to write.

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
set die    [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

proc micron {value} {
  global dbu digits
  set text [format "%.*f" $digits [expr {double($value) / $dbu}]]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return $text
}

proc rect_text {x1 y1 x2 y2} {
  global die_x1 die_y1
  return "[micron [expr {$x1 - $die_x1}]] [micron [expr {$y1 - $die_y1}]] [micron [expr {$x2 - $die_x1}]] [micron [expr {$y2 - $die_y1}]]"
}

# ---- Layers in use -----------------------------------------------------------
# Every layer that carries a shape of the layout: the supply grid, the signal
# routes and the cells and SRAMs placed.
set used [dict create]

proc note_via {via} {
  global used seen_vias
  if {![info exists seen_vias($via)]} {
    set seen_vias($via) 1
    foreach box [$via getBoxes] {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        note_via [expr {$via ne "NULL" ? $via : [$sbox getBlockVia]}]
      } else {
        dict set used [[$sbox getTechLayer] getName] 1
      }
    }
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      note_via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      note_via [$decoder getVia]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set used [[$decoder getLayer] getName] 1
    }
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box isVia]} {
      note_via [$box getTechVia]
    } else {
      dict set used [[$box getTechLayer] getName] 1
    }
  }
}

# ---- Pins --------------------------------------------------------------------
# Each pin keeps its own shapes. Around every shape the obstruction of its
# layer stands back by the spacing that the layer's rules give for the
# shape's width and length, and for a signal pin this clearance runs out to
# the die edge that the pin faces, so the chip's router can reach it from
# outside. That is the minimum spacing for the signal pins and the M8
# straps, and 1 um for the 1.6 um M9 straps.
set clearances [dict create]
set pin_text {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set use   [$bterm getSigType]
  append pin_text "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n"
  foreach bpin [$bterm getBPins] {
    append pin_text "    PORT\n"
    set last_layer ""
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$layer ne $last_layer} {
        append pin_text "      LAYER [$layer getName] ;\n"
        set last_layer $layer
      }
      append pin_text "        RECT [rect_text $x1 $y1 $x2 $y2] ;\n"

      set spacing [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
      set clearance [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      if {$use ni {POWER GROUND}} {
        set gaps [list [expr {$x1 - $die_x1}] 0 [expr {$y1 - $die_y1}] 1 [expr {$die_x2 - $x2}] 2 [expr {$die_y2 - $y2}] 3]
        set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        lset clearance $side [lindex [list $die_x1 $die_y1 $die_x2 $die_y2] $side]
      }
      lassign $clearance cx1 cy1 cx2 cy2
      dict lappend clearances [$layer getName] [list [expr {max($cx1, $die_x1)}] [expr {max($cy1, $die_y1)}] \
        [expr {min($cx2, $die_x2)}] [expr {min($cy2, $die_y2)}]]
    }
    append pin_text "    END\n"
  }
  append pin_text "  END $name\n"
}

# ---- Obstructions ------------------------------------------------------------
# The die less the clearances of a layer, split into rectangles over the grid
# of their edges. Cells are merged greedily along one axis and then the
# other; of the two orders the one with fewer rectangles is kept.
#
# A router takes an obstruction for wide metal, which needs 0.072 um from a
# pin on M4 to M6, three times the clearance. On a layer with pins the
# obstruction therefore gets the layer's minimum width as its design-rule
# width, as the wires at the macro's edge are of that width.
proc cover {xs ys blocked_name along_x} {
  upvar $blocked_name blocked
  set rects {}
  set columns [expr {[llength $xs] - 1}]
  set rows    [expr {[llength $ys] - 1}]
  if {$along_x} {
    set outer $rows
    set inner $columns
  } else {
    set outer $columns
    set inner $rows
  }
  for {set a 0} {$a < $outer} {incr a} {
    for {set b 0} {$b < $inner} {incr b} {
      if {[info exists blocked($a,$b)]} {
        continue
      }
      set b_end $b
      while {$b_end < $inner && ![info exists blocked($a,$b_end)]} {
        incr b_end
      }
      set a_end [expr {$a + 1}]
      while {$a_end < $outer} {
        set free 1
        for {set k $b} {$k < $b_end} {incr k} {
          if {[info exists blocked($a_end,$k)]} {
            set free 0
            break
          }
        }
        if {!$free} {
          break
        }
        incr a_end
      }
      for {set i $a} {$i < $a_end} {incr i} {
        for {set k $b} {$k < $b_end} {incr k} {
          set blocked($i,$k) 1
        }
      }
      if {$along_x} {
        lappend rects [list [lindex $xs $b] [lindex $ys $a] [lindex $xs $b_end] [lindex $ys $a_end]]
      } else {
        lappend rects [list [lindex $xs $a] [lindex $ys $b] [lindex $xs $a_end] [lindex $ys $b_end]]
      }
      set b [expr {$b_end - 1}]
    }
  }
  return $rects
}

set obstruction_text {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $used $name] || [$layer getType] ni {ROUTING CUT IMPLANT}} {
    continue
  }
  set areas [expr {[dict exists $clearances $name] ? [dict get $clearances $name] : {}}]
  set xs [lsort -integer -unique [concat $die_x1 $die_x2 [lmap area $areas {lindex $area 0}] [lmap area $areas {lindex $area 2}]]]
  set ys [lsort -integer -unique [concat $die_y1 $die_y2 [lmap area $areas {lindex $area 1}] [lmap area $areas {lindex $area 3}]]]
  array unset by_row
  array unset by_column
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    for {set i [lsearch -sorted -integer $xs $x1]} {[lindex $xs $i] < $x2} {incr i} {
      for {set j [lsearch -sorted -integer $ys $y1]} {[lindex $ys $j] < $y2} {incr j} {
        set by_row($j,$i) 1
        set by_column($i,$j) 1
      }
    }
  }
  set rects [cover $xs $ys by_row 1]
  set other [cover $xs $ys by_column 0]
  if {[llength $other] < [llength $rects]} {
    set rects $other
  }
  if {[llength $areas] > 0 && [$layer getType] eq "ROUTING"} {
    append obstruction_text "    LAYER $name DESIGNRULEWIDTH [micron [$layer getWidth]] ;\n"
  } else {
    append obstruction_text "    LAYER $name ;\n"
  }
  foreach rect $rects {
    append obstruction_text "      RECT [rect_text {*}$rect] ;\n"
  }
}

# ---- Abstract ----------------------------------------------------------------
set file [open $abstract_file w]
puts $file "# Generated by flow/views.tcl (scripts/write_abstract.tcl) from the routed layout"
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $file "MACRO $design"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  FOREIGN $design 0 0 ;"
puts $file "  SIZE [micron [expr {$die_x2 - $die_x1}]] BY [micron [expr {$die_y2 - $die_y1}]] ;"
puts -nonewline $file $pin_text
puts $file "  OBS"
puts -nonewline $file $obstruction_text
puts $file "  END"
puts $file "END $design\n"
puts $file "END LIBRARY"
close $file
