# ==============================================================================
# metal_eco_trial.tcl - a metal-only edit through spare inverters
# ==============================================================================

source flow/common.tcl

set start $::env(TRIAL_START)

# ---- Start -------------------------------------------------------------------
read_libraries
read_db $start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ---- Net and spares ----------------------------------------------------------
# The net is the first, by name, that a register of the sequencer's job
# control drives to one load. Two free inverters of the module nearest that
# load go in series in front of it, which leaves the function as it was.
set chosen ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set cell [$driver getInst]
  if {[string match u_sequencer.u_job_control.* [$cell getName]] && [string match SDFH* [[$cell getMaster] getName]]} {
    set chosen $net
    set load [lindex $loads 0]
    break
  }
}
if {$chosen eq ""} {
  error "trial: no net of the job control's registers with one load"
}

lassign [centre [$load getInst]] load_x load_y
set best ""
set best_distance 1e30
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}*_inv_0 [$inst getName]]} {
    continue
  }
  set module [string range [$inst getName] 0 end-6]
  set free 1
  foreach name [list ${module}_inv_0 ${module}_inv_1] {
    set spare [$block findInst $name]
    if {$spare eq "NULL" || [[$spare findITerm Y] getNet] ne "NULL"
        || [[[$spare findITerm A] getNet] getName] ne "${module}_tie_low"} {
      set free 0
    }
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
  if {$free && $distance < $best_distance} {
    set best $module
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "trial: no module with two free inverters"
}
puts [format "trial: net %s, load %s/%s, module %s at %.1f um" [$chosen getName] \
  [[$load getInst] getName] [[$load getMTerm] getName] $best $best_distance]

# ---- Edit --------------------------------------------------------------------
# Only connections change: the inverters' inputs leave the tie net and two
# new nets join them to the load. No cell is added, moved or removed.
set first  [$block findInst ${best}_inv_0]
set second [$block findInst ${best}_inv_1]
set tie    [$block findNet ${best}_tie_low]
set middle [odb::dbNet_create $block trial_${best}_middle]
set output [odb::dbNet_create $block trial_${best}_output]

# The spares and their tie net are dont_touch, which the edit lifts for the
# cells and net that it takes.
$first setDoNotTouch 0
$second setDoNotTouch 0
$tie setDoNotTouch 0

set touched [list [$chosen getName] [$tie getName] [$middle getName] [$output getName]]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -start_incremental
[$first findITerm A] disconnect
[$second findITerm A] disconnect
$load disconnect
[$first findITerm A] connect $chosen
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$load connect $output

# ---- Route of the touched nets -----------------------------------------------
set_global_routing_layer_adjustment $signal_layers $groute_adjustment
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/final_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -verbose 1

# ---- Checkpoint --------------------------------------------------------------
extract_wires final
report_stage final
report_route final
set file [open $build/reports/final.rpt a]
puts $file "trial net [$chosen getName], load [[$load getInst] getName]/[[$load getMTerm] getName], module $best"
puts $file "touched nets [join $touched {, }]"
close $file
save_checkpoint final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build/final.v
