# ==============================================================================
# clock_tree.tcl - clock trees, repair and legal placement
# ==============================================================================

source flow/common.tcl
open_checkpoint place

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

# ---- Lane regions ------------------------------------------------------------
# The lane regions are removed once the cells are placed. The tree builder and
# the legalizer keep every cell outside a group out of its region, so the
# leaf buffers of the lane registers stood in a line along the band edges,
# 60 to 90 um from their registers, with slews over 100 ps at the registers.
# Placed cells keep their sites, since detailed placement is incremental.
set lane_block [ord::get_db_block]
foreach group [$lane_block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$lane_block getRegions] {
  odb::dbRegion_destroy $region
}

# ---- Clock trees -------------------------------------------------------------
# The SRAM clock pins stay on the tree while it is built. The builder balances
# each SRAM's gated branch against the registers, which put the SRAM pins
# within -25 to +61 ps of the registers' mean arrival at SS; gates hung on
# leaves of the register tree after the build came 72 to 163 ps late.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# The builder puts a root buffer behind each stream gate. It is moved ahead of
# the gate, so that the gate's clock comes later by the buffer's delay, which
# the enable from the east pin needs, while its registers keep their latency.
set block [ord::get_db_block]
set moved 0
foreach name $stream_gates {
  set gated [[[$block findInst $name] findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set buffer [lindex $loads 0]
  set master [[$buffer getMaster] getName]
  remove_buffers [list [$buffer getName]]
  unset_dont_touch [get_cells $name]
  insert_buffer -buffer_cell $master -load_pins [get_pins $name/CLK] -buffer_name stream_gate_clock -net_name stream_gate_clock
  set_dont_touch [get_cells $name]
  incr moved
}
puts "clock_tree: root buffers of $moved stream gates moved ahead of them"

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
