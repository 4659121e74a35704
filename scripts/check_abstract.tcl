# ==============================================================================
# check_abstract.tcl - pins and obstructions of the abstract view
# ==============================================================================

# CHECK_LEF names the abstract, by default the one in the views folder.

source flow/settings.tcl
source scripts/check_common.tcl
source scripts/pin_rules.tcl

set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build/views/$design.lef"}]

# ---- Targets -----------------------------------------------------------------
set stream_layers {M4 M6}
set edge_layer    M5
set supply_layers {M8 M9}
set lowest_layer  M1
set highest_layer M9

# ---- Abstract ----------------------------------------------------------------
read_lef $tech_lef
read_lef $lef
set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  verdict abstract/macro 0 "no macro $design in $lef"
  finish_check "ABSTRACT CHECK"
}
set dbu [expr {double([$tech getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set width  [$master getWidth]
set height [$master getHeight]
set die_x1 0.0
set die_y1 0.0
set die_x2 [um $width]
set die_y2 [um $height]

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

# Obstructions by layer, with the width of the widest, which counts at its
# design-rule width where it has one.
set obstructions [dict create]
set rule_widths  [dict create]
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  dict lappend obstructions $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set rule_width [expr {[$box getDesignRuleWidth] > 0 ? [$box getDesignRuleWidth] : min([$box getDX], [$box getDY])}]
  if {![dict exists $rule_widths $name] || [dict get $rule_widths $name] < $rule_width} {
    dict set rule_widths $name $rule_width
  }
}

# Pin shapes by layer, each with its clearance: the shape grown by the
# spacing that the layer's rules give between it and the widest
# obstruction, and for a signal pin stretched to the die edge it faces.
# Coordinates are in database units.
set clearances   [dict create]
set placed       [dict create]
set supplies     [dict create]
set first_shapes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use  [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $rect x1 y1 x2 y2
      set rule_width [expr {[dict exists $rule_widths $layer_name] ? [dict get $rule_widths $layer_name] : 0}]
      set spacing [$layer getSpacing [expr {max(min($x2 - $x1, $y2 - $y1), $rule_width)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
      set clearance [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      if {$use in {POWER GROUND}} {
        dict lappend supplies $name [list $use $layer_name]
      } else {
        set x [um [expr {($x1 + $x2) / 2}]]
        set y [um [expr {($y1 + $y2) / 2}]]
        if {![dict exists $placed $name]} {
          dict set placed $name [list $layer_name $x $y]
          dict set first_shapes $name $rect
        }
        set side [lsearch {west south east north} [edge_of $x $y]]
        lset clearance $side [lindex [list 0 0 $width $height] $side]
      }
      dict lappend clearances $layer_name [list $name $clearance]
    }
  }
}

# ---- Signal pins -------------------------------------------------------------
set bad {}
dict for {name place} $placed {
  lassign $place layer x y
  lassign [pin_side $name] side kind
  set edge [edge_of $x $y]
  set layers [expr {$kind eq "stream" ? $stream_layers : [list $edge_layer]}]
  lassign [dict get $first_shapes $name] x1 y1 x2 y2
  set reach [lindex [list $x1 $y1 [expr {$width - $x2}] [expr {$height - $y2}]] [lsearch {west south east north} $edge]]
  if {$edge ne $side || $layer ni $layers || $reach != 0} {
    lappend bad "$name on $layer at the $edge edge, [um $reach] um inside"
  }
}
verdict pins/sides [expr {[dict size $placed] > 0 && [llength $bad] == 0}] \
  "[dict size $placed] signal pins at their edge, west and east on [join $stream_layers /], north and south on $edge_layer; [join [lrange $bad 0 5] {, }]"

lassign [pin_pair_faults $placed] pairs bad
verdict pins/pairs [expr {[llength $bad] == 0 && $pairs > 0}] "$pairs west/east pairs at the same offset and layer; [join [lrange $bad 0 5] {, }]"

# ---- Supply pins -------------------------------------------------------------
set bad {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    lappend bad "$name missing"
    continue
  }
  set uses   [lsort -unique [lmap entry [dict get $supplies $name] {lindex $entry 0}]]
  set layers [lsort -unique [lmap entry [dict get $supplies $name] {lindex $entry 1}]]
  if {$uses ne $use || $layers ne [lsort $supply_layers]} {
    lappend bad "$name $uses on [join $layers /]"
  }
}
if {[dict size $supplies] != 2} {
  lappend bad "supply pins [dict keys $supplies]"
}
verdict abstract/supply [expr {[llength $bad] == 0}] "VDD and VSS on [join $supply_layers { and }]; [join $bad {, }]"

# ---- Obstructions ------------------------------------------------------------
# Every routing and cut layer from the lowest to the highest layer of the
# macro is obstructed.
set required {}
set inside 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name eq $lowest_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] in {ROUTING CUT}} {
    lappend required $name
  }
  if {$name eq $highest_layer} {
    break
  }
}
set missing {}
foreach name $required {
  if {![dict exists $obstructions $name]} {
    lappend missing $name
  }
}
verdict abstract/layers [expr {[llength $required] > 0 && [llength $missing] == 0}] \
  "[llength $required] routing and cut layers from $lowest_layer to $highest_layer; [join [lmap name $missing {string cat "no obstruction on " $name}] {, }]"

# No obstruction reaches into the clearance of a pin.
set bad {}
dict for {layer entries} $clearances {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  foreach entry $entries {
    lassign $entry name clearance
    foreach rect $rects {
      if {[overlaps $rect $clearance]} {
        lappend bad "$name on $layer"
        break
      }
    }
  }
}
set bad [lsort -unique $bad]
verdict abstract/clearance [expr {[llength $bad] == 0}] "no obstruction within the spacing rule of a pin or of its way to the edge; [join [lrange $bad 0 5] {, }]"

# Every point of an obstructed layer lies in an obstruction or in the
# clearance of a pin on it. Rectangles are marked on the grid of their edges.
set bad {}
dict for {layer rects} $obstructions {
  set areas [concat $rects [expr {[dict exists $clearances $layer] ? [lmap entry [dict get $clearances $layer] {lindex $entry 1}] : {}}]]
  set xs [lsort -integer -unique [concat 0 $width [lmap area $areas {expr {max(0, min($width, [lindex $area 0]))}}] \
    [lmap area $areas {expr {max(0, min($width, [lindex $area 2]))}}]]]
  set ys [lsort -integer -unique [concat 0 $height [lmap area $areas {expr {max(0, min($height, [lindex $area 1]))}}] \
    [lmap area $areas {expr {max(0, min($height, [lindex $area 3]))}}]]]
  array unset marked
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    for {set i [lsearch -sorted -integer $xs [expr {max(0, min($width, $x1))}]]} {[lindex $xs $i] < min($width, $x2)} {incr i} {
      for {set j [lsearch -sorted -integer $ys [expr {max(0, min($height, $y1))}]]} {[lindex $ys $j] < min($height, $y2)} {incr j} {
        set marked($i,$j) 1
      }
    }
  }
  set holes 0
  set first ""
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      if {![info exists marked($i,$j)]} {
        incr holes
        if {$first eq ""} {
          set first "[um [lindex $xs $i]] [um [lindex $ys $j]] [um [lindex $xs [expr {$i + 1}]]] [um [lindex $ys [expr {$j + 1}]]]"
        }
      }
    }
  }
  if {$holes == 1} {
    lappend bad "$layer uncovered at ($first)"
  } elseif {$holes > 1} {
    lappend bad "$layer uncovered at ($first) and [expr {$holes - 1}] more places"
  }
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
      lappend bad "$layer obstruction outside the die"
      break
    }
  }
}
verdict abstract/cover [expr {[dict size $obstructions] > 0 && [llength $bad] == 0}] \
  "every obstructed layer covered apart from the pin clearances; [join [lrange $bad 0 5] {, }]"

finish_check "ABSTRACT CHECK"
