# ==============================================================================
# views.tcl - hand-off views of the routed macro at one corner
# ==============================================================================

source flow/settings.tcl

# A session holds one corner's libraries alone, because with several loaded
# the written model takes the slow corner's clock-to-output delays at the fast
# one.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  error "VIEW_CORNER must be SS, TT or FF, not '$corner'"
}

# Four threads a corner, so that the three corners can run side by side.
set_thread_count 4
set views $build/views
file mkdir $views

# ---- Libraries and layout ----------------------------------------------------
# The SRAMs have a typical view only, which stands in at every corner.
foreach file [concat [cell_libs $corner] $macro_libs] {
  read_liberty $file
}
read_db $build/final.odb

# ---- Constraints -------------------------------------------------------------
# The model is written from a copy of the functional constraints without the
# driving cell, because the model would otherwise count that cell into every
# arc, and the chip's own drivers take its place.
set source_file [open $func_sdc]
set copy_file [open $views/func_views_$corner.sdc w]
while {[gets $source_file line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy_file $line
  }
}
close $source_file
close $copy_file

# The port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $views/func_views_$corner.sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# ---- Parasitics --------------------------------------------------------------
# The kit's extraction rules hold one model, so the SPEF is the same at every
# corner and the corner's delays come from its libraries alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ---- Timing model ------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ---- Insertion delay ---------------------------------------------------------
# Rising-edge arrival at every register and SRAM clock pin (clock gates left
# out), with the constraints' derates and no slew at the clock pin. The SRAMs
# are all on one clock, and their read and write clock pins both count. A pin
# without an arrival stops the run.
set sram_sinks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $macros} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in $sram_clock_pins} {
      lappend sram_sinks $pin
    }
  }
}

set report [open $views/${design}_${corner}_insertion.rpt w]
puts $report "# Clock insertion delay at $corner (ps): rising edge, no slew at the clock pin, derates of the constraints"
puts $report "# The SRAMs have a typical view only, so SS and FF figures that involve them are estimates"
puts $report [format "%-6s %-9s %-6s %7s %8s %8s %8s" clock sinks edge count min mean max]
foreach clock {clk hclk} {
  set sinks [dict create register {} sram [expr {$clock eq $sram_clock_port ? $sram_sinks : {}}]]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni $macros && ![string match ICG* $master]} {
      dict lappend sinks register $pin
    }
  }
  dict set sinks all [concat [dict get $sinks register] [dict get $sinks sram]]
  foreach kind {register sram all} {
    set pins [dict get $sinks $kind]
    if {[llength $pins] == 0} {
      continue
    }
    foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
      set arrivals [lmap pin $pins {get_property $pin $property}]
      set unclocked [lsearch -all -not -inline -regexp $arrivals {^-?[0-9.]+(e[-+]?[0-9]+)?$}]
      if {[llength $unclocked] > 0 || [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival)}}]] > 1e6} {
        error "$clock $kind clock pins without an arrival at $corner"
      }
      set arrivals [lsort -real $arrivals]
      puts $report [format "%-6s %-9s %-6s %7d %8.1f %8.1f %8.1f" $clock $kind $edge [llength $arrivals] \
        [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
    }
  }
}
close $report

# ---- Corner-free views -------------------------------------------------------
# The abstract, the netlist and the integration constraints come from the
# session at the sign-off corner. Tap and fill cells have no function and are
# left out of the netlist.
if {$corner eq "SS"} {
  set abstract_file $views/$design.lef
  source scripts/write_abstract.tcl
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/$design.v
  write_sdc $views/$design.sdc
}

# ---- Headers -----------------------------------------------------------------
# The writers head the Liberty model, the SDC and the SPEF with the layout
# tool's name and version. Those lines are replaced by the name of this
# script, so that the hand-off views stay the same when the tool changes.
proc replace_head {path replacements} {
  set source_file [open $path]
  set target_file [open $path.new w]
  fconfigure $source_file -translation binary
  fconfigure $target_file -translation binary
  for {set count 0} {$count < 10 && [gets $source_file line] >= 0} {incr count} {
    foreach {pattern replacement} $replacements {
      regsub -- $pattern $line $replacement line
    }
    puts $target_file $line
  }
  fcopy $source_file $target_file
  close $source_file
  close $target_file
  file rename -force $path.new $path
}

set origin "flow/views.tcl from the routed layout"
replace_head $views/${design}_$corner.lib [list {^/\*.*generated-by.*\*/$} "/* Generated by $origin at $corner */"]
replace_head $views/${design}_$corner.spef [list {^\*PROGRAM .*} "*PROGRAM \"flow/views.tcl\"" {^\*VERSION .*} {*VERSION ""}]
if {$corner eq "SS"} {
  replace_head $views/$design.sdc [list {^#.*generated-by.*} "# Generated by $origin"]
}
