# ==============================================================================
# clock_tree.tcl - clock trees, repair and legal placement
# ==============================================================================

source flow/common.tcl
open_checkpoint place

# ---- Lane regions ------------------------------------------------------------
# The lane regions are removed once the cells are placed. The tree builder and
# the legalizer keep every cell outside a group out of its region, so the
# leaf buffers of the lane registers stood in a line along the band edges,
# 60 to 90 um from their registers, with slews over 100 ps at the registers.
# Placed cells keep their sites, since detailed placement is incremental.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ---- Planned trunk and H-tree ------------------------------------------------
# The trunk runs from the clk pin north to the centre of the band, where a bar
# runs west and east to the middle of each lane column. From each end, arms
# run north and south to a tap at the centre of each lane tile's logic, and a
# third branch feeds that half of the band. The clk pin lies under the south
# centre Gram pair, so the trunk's first buffer stands beside that pair, next
# to the pin, where the port still drives a sharp edge.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set clock_pin [$block findBTerm $sram_clock_port]
set pin_x [expr {[[$clock_pin getBBox] xCenter] / double($dbu)}]

# Band between the Gram rows, lane tiles between each row's Gram pairs
set band_bottom 0.0
set band_top [expr {[$die yMax] / double($dbu)}]
set south_grams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gram_master} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  if {[$box yMin] / double($dbu) < $centre_y} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
    lappend south_grams [list $west $east]
    if {$west < $pin_x && $pin_x <= $east} {
      set trunk_x [expr {$west - 2.0}]
    }
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
  }
}
set band_y [expr {($band_bottom + $band_top) / 2.0}]
set south_grams [lsort -real -index 0 $south_grams]
set column_x {}
foreach {west east} {0 1 2 3} {
  lappend column_x [expr {([lindex $south_grams $west 1] + [lindex $south_grams $east 0]) / 2.0}]
}
set north_y [expr {($band_top + [$core yMax] / double($dbu)) / 2.0}]
set south_y [expr {([$core yMin] / double($dbu) + $band_bottom) / 2.0}]

proc clock_region {inst} {
  global dbu centre_x band_bottom band_top
  lassign [$inst getLocation] x y
  set side [expr {$x / double($dbu) < $centre_x ? "west" : "east"}]
  if {$y / double($dbu) > $band_top} {
    return north_$side
  } elseif {$y / double($dbu) < $band_bottom} {
    return south_$side
  }
  return band_$side
}

# One cell of the planned tree, placed at a point in microns
proc plan_cell {name master x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc plan_buffer {name master input x y} {
  global block
  set inst [plan_cell $name $master $x $y]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set clock_port_net [$clock_pin getNet]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set trunk [plan_buffer htree_trunk $clock_trunk_buffer $clock_port_net $trunk_x [expr {$core_bottom + 1.0}]]
set bar [plan_buffer htree_bar $clock_trunk_buffer $trunk $centre_x $band_y]
set taps {}
set tap_points {}
foreach side {west east} x $column_x {
  set arm [plan_buffer htree_arm_$side $clock_trunk_buffer $bar $x $band_y]
  foreach region [list north_$side south_$side band_$side] y [list $north_y $south_y $band_y] {
    if {[string match band_* $region]} {
      set x [expr {$x + 2.0}]
    }
    dict set taps $region [plan_buffer htree_tap_$region $clock_tap_buffer $arm $x $y]
    dict set tap_points $region [list [expr {$x + 2.0}] $y]
  }
}

# ---- Head gates --------------------------------------------------------------
# A gate on clk that drives other gates (the lane array, load port, factor
# unit and result streamer gates) is copied at every tap whose region holds
# enough of its loads, and the copy stands at the tap, so that its gated tree
# starts there and not at the band centre. Loads in a region with fewer go to
# the copy of the region that holds most of them, since a copy clocks its
# ungated branch every cycle for the few flops that it saves.
set head_gates {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
      lappend head_gates $inst
      break
    }
  }
}

set head_copies {}
foreach gate $head_gates {
  set name [$gate getName]
  set master [[$gate getMaster] getName]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend loads [clock_region [$iterm getInst]] $iterm
    }
  }
  set main_region [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $loads] 0]
  foreach region [dict keys $loads] {
    if {$region ne $main_region && [llength [dict get $loads $region]] < $head_gate_min_loads} {
      dict lappend loads $main_region {*}[dict get $loads $region]
      dict unset loads $region
    }
  }
  lassign [dict get $tap_points $main_region] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [dict get $taps $main_region]
  dict lappend head_copies $main_region $gate

  # Copies take the layout tool's own names for gate copies, which the
  # equivalence check pairs with the gate.
  set copy_number 0
  foreach region [dict keys $loads] {
    if {$region eq $main_region} {
      continue
    }
    set copy_name clone_[incr copy_number]_[regsub -all {[].[]} $name _]
    lassign [dict get $tap_points $region] x y
    set copy [plan_cell $copy_name $master $x $y]
    set copy_clock [odb::dbNet_create $block ${copy_name}_clock]
    $copy_clock setSigType CLOCK
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    [$copy findITerm GCLK] connect $copy_clock
    [$copy findITerm CLK] connect [dict get $taps $region]
    foreach iterm [dict get $loads $region] {
      $iterm disconnect
      $iterm connect $copy_clock
    }
    dict lappend head_copies $region $copy
  }
}

# Every other clk sink moves to the tap tree of its region.
foreach iterm [$clock_port_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "htree_trunk"} {
    continue
  }
  set region [clock_region [$iterm getInst]]
  $iterm disconnect
  $iterm connect [dict get $taps $region]
}

# ---- Planned hclk trunk ------------------------------------------------------
# Where the settings name an hclk trunk buffer, a first buffer stands beside
# the Gram macro over the hclk pin and a second at the centre of the hclk
# sinks, which all move to it. The tree builder then builds below the second
# alone, and the trunk's sizes no longer follow small moves of the placement.
if {[info exists hclk_trunk_buffer]} {
  set hclk_pin [$block findBTerm $fabric_clock_port]
  set hclk_port_net [$hclk_pin getNet]
  set hclk_pin_x [expr {[[$hclk_pin getBBox] xCenter] / double($dbu)}]
  set hclk_trunk_x [expr {$hclk_pin_x + 2.0}]
  foreach pair $south_grams {
    lassign $pair west east
    if {$west < $hclk_pin_x && $hclk_pin_x <= $east} {
      set hclk_trunk_x [expr {$east + 2.0}]
    }
  }
  set sinks {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$hclk_port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
      lappend sinks $iterm
    }
  }
  set hclk_trunk [plan_buffer hclk_trunk $hclk_trunk_buffer $hclk_port_net $hclk_trunk_x [expr {$core_bottom + 1.0}]]
  set hclk_root [plan_buffer hclk_root $hclk_trunk_buffer $hclk_trunk \
    [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $hclk_root
  }
  puts "clock_tree: planned hclk trunk to [llength $sinks] sinks"
}
global_connect
detailed_placement -max_displacement $detail_max_displacement

set plan_cells [get_cells -quiet {htree_* hclk_trunk hclk_root}]
set_dont_touch $plan_cells
foreach net $clock_plan_nets {
  set_dont_touch [get_nets $net]
}
puts "clock_tree: planned tree of [llength $plan_cells] buffers, [llength $head_gates] head gates in [llength [concat {*}[dict values $head_copies]]] copies"

# ---- Stream clock gates ------------------------------------------------------
# The east ready enables the gates of the skid register's main register, with
# about a third of the period inside the macro. The larger gates that sizing
# picks need 110 ps of enable setup at SS, so these gates are held at the
# smallest LVT gate allowed (under 55 ps).
set stream_gates {}
foreach cell [get_fanout -from [get_ports $stream_ready_port] -flat -only_cells] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    replace_cell $cell $stream_gate_cell
    set_dont_touch $cell
    lappend stream_gates [get_full_name $cell]
  }
}

# Placement leaves these gates by their enable logic, up to 35 um from their
# registers (run S2), where the gate's long output wire and a buffer at its
# end made the skid registers the latest clk sinks. Each gate moves to the
# middle of its registers, so that it drives them over a short net.
foreach name $stream_gates {
  set gate [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
detailed_placement -max_displacement $detail_max_displacement

# ---- Clock trees -------------------------------------------------------------
# The builder keeps the planned buffers and builds the trees below the taps,
# through the head gates' copies, and the hclk tree from its port. The SRAM
# clock pins stay on their gates' trees while they are built, so each SRAM
# branch is balanced against the registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# The builder also puts a root buffer between the clk pin and the trunk
# buffer, which stand a few microns apart. It adds 25 ps to every clk sink
# and is taken out by hand, since the resizer keeps a buffer on a port. The
# planned hclk trunk gets the same.
proc remove_root_buffer {port_net trunk_name} {
  global block
  set port_loads [lmap iterm [$port_net getITerms] {$iterm getInst}]
  if {[llength $port_loads] == 1 && [[lindex $port_loads 0] getName] ne $trunk_name} {
    set root [lindex $port_loads 0]
    set root_clock [[$root findITerm Y] getNet]
    unset_dont_touch [get_cells $trunk_name]
    [[$block findInst $trunk_name] findITerm A] connect $port_net
    set_dont_touch [get_cells $trunk_name]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_clock
  }
}
remove_root_buffer $clock_port_net htree_trunk
if {[info exists hclk_trunk_buffer]} {
  remove_root_buffer $hclk_port_net hclk_trunk
}

# Planned nets: M6 and M7 (global_route.tcl) at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [$clock_port_net getName] $clock_plan_nets] {
  assign_ndr -ndr clock_trunk -net $net
}

# A buffer ahead of each stream gate gives the enable from the east pin the
# buffer's delay more. The gate's own tree stays below it, so its registers
# come later by the same delay, which the insertion delay limit still allows;
# a gate that drove its registers without that tree gave them a slew of
# 104 ps at TT (run R10). Settings without a stream gate buffer leave the
# gates on the tree as the builder balanced it.
if {$stream_gate_buffer ne ""} {
  foreach name $stream_gates {
    unset_dont_touch [get_cells $name]
    insert_buffer -buffer_cell $stream_gate_buffer -load_pins [get_pins $name/CLK] -buffer_name stream_gate_clock -net_name stream_gate_clock
    set_dont_touch [get_cells $name]
  }
  puts "clock_tree: buffers ahead of [llength $stream_gates] stream gates"
}

# ---- Gate levels -------------------------------------------------------------
# Clock gates between each register or SRAM clock pin and its clock port,
# through the buffers of the tree. More than max_gate_levels fails the stage.

proc gate_levels {net} {
  global levels
  set name [$net getName]
  if {[info exists levels($name)]} {
    return $levels($name)
  }
  set result 0
  if {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set result [expr {1 + [gate_levels [[$inst findITerm CLK] getNet]]}]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set result [gate_levels [$input getNet]]
          }
        }
      }
    }
  }
  set levels($name) $result
  return $result
}

set histogram {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock]) || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "CLK" || $pin in $sram_clock_pins) && [$iterm getNet] ne "NULL"} {
      dict incr histogram [gate_levels [$iterm getNet]]
    }
  }
}
set record [open $build/reports/cts_gate_levels.rpt w]
puts $record [format "%-12s %8s" "gate levels" "clock pins"]
foreach level [lsort -integer [dict keys $histogram]] {
  puts $record [format "%-12d %8d" $level [dict get $histogram $level]]
}
close $record
if {[tcl::mathfunc::max {*}[dict keys $histogram]] > $max_gate_levels} {
  error "clock_tree: a clock pin lies behind more than $max_gate_levels clock gates"
}

# ---- Timing after the tree ---------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_built

# ---- Repair ------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# ---- Checkpoint --------------------------------------------------------------
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
save_checkpoint cts
