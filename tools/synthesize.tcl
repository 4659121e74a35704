# ==============================================================================
# synthesize.tcl - synthesis of the block at the slow corner
# ==============================================================================

source flow/settings.tcl

set reports $build/reports
file mkdir $reports

set_thread_count $threads

# ---- Libraries ---------------------------------------------------------------
# Standard cells first, since the first library sets the units (ps, fF).
read_liberty -dont_use $dont_use {*}$slow_libs
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# ---- Design ------------------------------------------------------------------
# Registers keep their names and are neither joined nor dropped, so that the
# equivalence and RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [list $core_reset $fabric_reset]

# Modules are kept, with logic optimised across their borders, so that every
# cell name begins with the path of its unit.
set_keep_hierarchy -all -across

read_rtl -top $design -parameter LANES=$lanes {*}$rtl_files
link_design $design
read_sdc -read_dir $sdc_helper_dir $func_sdc

# ---- Clock gating ------------------------------------------------------------
# Inferred gates sit below the head gates of the RTL, so no register is more
# than two gate levels from its clock pin.
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits

# ---- Build -------------------------------------------------------------------
# The inner stages and the hints guide the equivalence check; they leave the
# netlist as it is.
synthesize -effort $synth_effort -stages $build/synth_stages

# ---- Reports -----------------------------------------------------------------
report_results
report_design_area > $reports/synth_area.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_timing.rpt
report_wns > $reports/synth_wns.rpt
report_tns >> $reports/synth_wns.rpt

# Cells and area by unit (the top's instances) and by the instances below them.
foreach cell [get_cells *] {
  set path [lrange [split [get_full_name $cell] ./] 0 end-1]
  set area [get_property [get_lib_cells -of_objects $cell] area]
  foreach depth {1 2} {
    set unit [join [lrange $path 0 $depth-1] .]
    if {$unit eq ""} {
      set unit "(top)"
    }
    incr unit_cells($depth,$unit)
    set unit_area($depth,$unit) [expr {[info exists unit_area($depth,$unit)] ? $unit_area($depth,$unit) + $area : $area}]
  }
}
set summary [open $reports/synth_units.rpt w]
foreach depth {1 2} {
  puts $summary [format "%-40s %10s %14s" "unit (level $depth)" cells area_um2]
  foreach key [lsort -dictionary [array names unit_cells $depth,*]] {
    puts $summary [format "%-40s %10d %14.1f" [string range $key 2 end] $unit_cells($key) $unit_area($key)]
  }
  puts $summary ""
}
close $summary

# ---- Netlist -----------------------------------------------------------------
write_netlist -flat -paths $synth_netlist
write_hints $build/synth_hints
