# ==============================================================================
# check_idle_power.tcl - idle over full-load standard-cell power at TT
# ==============================================================================

# Run by the layout tool on a routed checkpoint (CHECK_STAGE, final by
# default) with its extracted parasitics. Each window is a simulation of the
# final netlist: its log names the window's start and end, and its dump gives
# the switching activity between them. Standard cells are the sequential,
# combinational and clock groups of the power report; the SRAM macros are
# shown but left out of the ratio.

source flow/settings.tcl
source scripts/check_common.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set stage           [setting CHECK_STAGE final]
set load_run        [setting POWER_LOAD_RUN $build/power/workload]
set load_figures    [setting POWER_LOAD_WINDOW {steady_start_ns steady_end_ns}]
set idle_run        [setting POWER_IDLE_RUN $build/power/idle]
set idle_figures    [setting POWER_IDLE_WINDOW {idle_start_ns idle_end_ns}]
set ratio_limit     0.15
set annotated_limit 0.90
set dump_scope      hornpipe_mus_tb/dut
set report_dir      [setting POWER_REPORTS $build/power]

file mkdir $report_dir

# ---- Design at TT ------------------------------------------------------------
define_corners typical
foreach file [concat [cell_libs TT] $macro_libs] {
  read_liberty $file
}
read_db $build/$stage.odb
read_sdc $func_sdc

# Fill, decap and tap cells have no Liberty model in the kit, so their leakage
# is not counted. Any other cell without one would drop out of the power
# silently, and fails.
set modelled {}
set physical_only 0
set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]]} {
    incr physical_only
    continue
  }
  set name [$master getName]
  if {![dict exists $modelled $name]} {
    dict set modelled $name [expr {[llength [get_lib_cells -quiet */$name]] > 0}]
  }
  if {![dict get $modelled $name]} {
    lappend unmodelled [$inst getName]
  }
}
verdict cells/modelled [expr {[llength $unmodelled] == 0}] \
  "[llength $unmodelled] cells without a Liberty model[expr {[llength $unmodelled] ? " ([lrange $unmodelled 0 2])" : ""}],\
 $physical_only fill, decap and tap cells left out"

set parasitics $build/$stage.spef
set parasitics_read [expr {[file exists $parasitics] && ![catch {read_spef $parasitics}]}]
verdict parasitics $parasitics_read $parasitics
set_propagated_clock [all_clocks]

# ---- Window of a run ---------------------------------------------------------
# The run must have passed, and its log must give both times in ns. The result
# is the start and end in the dump's own time unit, or an empty list.
proc run_window {name run figures} {
  lassign $figures start_figure end_figure
  if {![file exists $run.log] || ![file exists $run.vcd]} {
    verdict $name/run 0 "no log or dump at $run"
    return {}
  }
  set file [open $run.log]
  set log [read $file]
  close $file
  verdict $name/run [regexp -line {^BENCH PASS$} $log] "$run.log"

  set times {}
  foreach figure [list $start_figure $end_figure] {
    if {[regexp -line "^(?:FIGURE|WINDOW) $figure (\\d+)$" $log -> value]} {
      lappend times $value
    }
  }
  if {[llength $times] != 2 || [lindex $times 1] <= [lindex $times 0]} {
    verdict $name/window 0 "no window from $start_figure to $end_figure in $run.log"
    return {}
  }

  # Dump time unit, from its header
  set file [open $run.vcd]
  set header [read $file 4096]
  close $file
  set units {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6}
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
    verdict $name/window 0 "no timescale in $run.vcd"
    return {}
  }
  set step_ns [expr {$step * [dict get $units $unit]}]
  lassign $times start end
  verdict $name/window 1 "$start to $end ns ([expr {$end - $start}] ns) in $run.log"
  return [list [expr {round($start / $step_ns)}] [expr {round($end / $step_ns)}]]
}

# ---- Power of a window -------------------------------------------------------
# Activities of an earlier window are removed first, so that every pin counted
# as annotated was read from this window's dump.
proc window_power {name run figures} {
  global dump_scope report_dir annotated_limit
  set window [run_window $name $run $figures]
  if {[llength $window] == 0} {
    return {}
  }
  unset_power_activity -pins [get_pins *] -input_ports [get_ports *]
  if {[catch {read_vcd -scope $dump_scope -begin_time [lindex $window 0] -end_time [lindex $window 1] -nets $run.vcd} message]} {
    verdict $name/activity 0 "dump not read: $message"
    return {}
  }

  # Annotated share
  report_activity_annotation > $report_dir/$name.annotation.rpt
  set file [open $report_dir/$name.annotation.rpt]
  set counts {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
      dict incr counts $source $count
    }
  }
  close $file
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0 || ![dict exists $counts vcd]} {
    verdict $name/activity 0 "no pin annotated from $run.vcd"
    return {}
  }
  set share [expr {double([dict get $counts vcd]) / $total}]
  verdict $name/activity [expr {$share >= $annotated_limit}] [format "%d of %d pins (%.1f%%) annotated from the dump, at least %.0f%% needed" \
    [dict get $counts vcd] $total [expr {100.0 * $share}] [expr {100.0 * $annotated_limit}]]

  # Standard cells and macros
  report_power -format json -digits 6 > $report_dir/$name.power.json
  set file [open $report_dir/$name.power.json]
  set text [read $file]
  close $file
  set number {([-+0-9.eE]+)}
  set groups {}
  foreach group {Sequential Combinational Clock Macro} {
    if {![regexp "\"$group\":\\s*\\\{\\s*\"internal\":\\s*$number,\\s*\"switching\":\\s*$number,\\s*\"leakage\":\\s*$number,\\s*\"total\":\\s*$number" \
          $text -> internal switching leakage group_total]} {
      verdict $name/power 0 "no $group group in $report_dir/$name.power.json"
      return {}
    }
    dict set groups $group [list $internal $switching $leakage $group_total]
  }
  set cells {0.0 0.0 0.0 0.0}
  foreach group {Sequential Combinational Clock} {
    set cells [lmap sum $cells value [dict get $groups $group] {expr {$sum + $value}}]
  }
  return [list {*}$cells [lindex [dict get $groups Macro] 3] $share]
}

# ---- Windows -----------------------------------------------------------------
set results {}
foreach {name run figures} [list workload $load_run $load_figures idle $idle_run $idle_figures] {
  dict set results $name [window_power $name $run $figures]
}

puts [format "  %-9s %10s %10s %10s %10s %12s %10s" window internal switching leakage "cells (mW)" "macros (mW)" annotated]
foreach name {workload idle} {
  set values [dict get $results $name]
  if {[llength $values] == 0} {
    continue
  }
  lassign $values internal switching leakage total macros share
  puts [format "  %-9s %10.4f %10.4f %10.4f %10.4f %12.4f %9.1f%%" $name [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
    [expr {1e3 * $leakage}] [expr {1e3 * $total}] [expr {1e3 * $macros}] [expr {100.0 * $share}]]
}

# ---- Ratio -------------------------------------------------------------------
set load_values [dict get $results workload]
set idle_values [dict get $results idle]
if {[llength $load_values] == 0 || [llength $idle_values] == 0} {
  verdict power/ratio 0 "a window has no power figure"
} elseif {[lindex $load_values 3] <= 0.0} {
  verdict power/ratio 0 "no full-load power"
} else {
  set load_power [lindex $load_values 3]
  set idle_power [lindex $idle_values 3]
  set ratio [expr {$idle_power / $load_power}]
  verdict power/ratio [expr {$ratio <= $ratio_limit}] [format "idle %.4f mW over full load %.4f mW is %.1f%%, limit %.0f%%" \
    [expr {1e3 * $idle_power}] [expr {1e3 * $load_power}] [expr {100.0 * $ratio}] [expr {100.0 * $ratio_limit}]]
}

finish_check "IDLE POWER CHECK"
