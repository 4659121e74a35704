# ==============================================================================
# common.tcl - opening and saving the stage checkpoints
# ==============================================================================

source flow/settings.tcl

set_thread_count $threads
file mkdir $build/reports

# Slow corner for setup, fast corner for hold. The SRAMs have only a typical
# view, which stands in at both corners under a larger derate.
proc read_libraries {} {
  global slow_libs fast_libs macro_libs dont_use
  define_corners slow fast
  foreach file [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $file
  }
  foreach file [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $file
  }
  set_dont_use $dont_use
}

# The flow leaves scan_en free, so that shift paths get hold repair and the
# enable gets its buffer tree; the modes of sign-off hold it constant. The
# platform's clock wire estimate is more than twice the resistance of M5, on
# which the trunk runs, so clock wires take M5's values.
proc read_constraints {} {
  global func_sdc rc_tcl scan_enable clock_wire_layer
  read_sdc $func_sdc
  unset_case_analysis [get_ports $scan_enable]
  source $rc_tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# Checkpoints from the clock tree on have propagated clocks, and the port
# budgets count from the mean clock arrival at their registers.
proc open_checkpoint {stage} {
  global build signal_layers clock_layers clock_tree_stages
  read_libraries
  read_db $build/$stage.odb
  set ::clock_tree_built [expr {$stage in $clock_tree_stages}]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_checkpoint {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

proc report_stage {stage} {
  global build
  set report $build/reports/$stage.rpt
  report_design_area > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  set file [open $report a]
  puts $file [report_flavours]
  close $file
  report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/${stage}_setup.rpt
  report_worst_paths $stage
}

# ---- Worst paths -------------------------------------------------------------
# The worst setup paths, one for each endpoint, with the number of cells on
# each (buffers and inverters counted apart): first over all paths, then
# between registers alone, since port paths hide the core's own.
proc report_worst_paths {stage} {
  global build
  set report [open $build/reports/${stage}_paths.rpt w]
  puts $report [format "WNS %.1f ps, TNS %.1f ps (slow corner, setup)" \
    [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report "\nAll paths"
  write_paths $report [find_timing_paths -path_delay max -group_path_count $::report_path_count -sort_by_slack]
  puts $report "\nRegister to register"
  write_paths $report [find_timing_paths -path_delay max -group_path_count $::report_path_count -sort_by_slack \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  close $report
}

proc write_paths {report path_ends} {
  set ends {}
  foreach path_end $path_ends {
    lappend ends [list [get_property $path_end slack] $path_end]
  }
  puts $report [format "%8s %5s %7s  %-60s %s" slack cells buffers startpoint endpoint]
  foreach entry [lrange [lsort -real -index 0 $ends] 0 [expr {$::report_path_count - 1}]] {
    lassign $entry slack path_end
    set cells 0
    set buffers 0
    foreach point [lrange [get_property $path_end points] 1 end] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "output" || $cell eq "" || [get_lib_cells -quiet -of_objects $cell] eq ""} {
        continue
      }
      incr cells
      if {[regexp {^(BUF|HB|INV|CKINV)} [get_property [get_lib_cells -of_objects $cell] name]]} {
        incr buffers
      }
    }
    puts $report [format "%8.1f %5d %7d  %-60s %s" $slack $cells $buffers \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# ---- Threshold flavours ------------------------------------------------------
# Standard cells by flavour (the suffix of the cell name); physical cells
# (taps, fill, decap) do not count. The stage fails when the SLVT share is
# above the specification's limit.
proc report_flavours {} {
  global slvt_share_limit
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DECAP|FILLER)} [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set lines {}
  foreach flavour {R L SL} {
    lappend lines [format "cells %-3s %7d  %5.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / max(1, $total)}]]
  }
  set share [expr {double([dict get $counts SL]) / max(1, $total)}]
  if {$share > $slvt_share_limit} {
    error "SLVT share [format %.1f [expr {100 * $share}]]% is above [expr {100 * $slvt_share_limit}]%"
  }
  return [join $lines \n]
}

# ---- Clock tree --------------------------------------------------------------
# Insertion delay and skew of each clock at the registers, and the SRAM clock
# pins against the mean arrival at the registers of the core clock.
proc report_clock_tree {stage} {
  global build sram_clock_pins sram_clock_port macros
  set report $build/reports/${stage}_clock.rpt
  report_clock_latency -corner slow -digits 1 > $report
  report_clock_latency -corner fast -digits 1 >> $report
  report_clock_skew -setup -corner slow -digits 1 >> $report
  report_clock_skew -hold -corner fast -digits 1 >> $report

  set total 0.0
  set count 0
  foreach pin [all_registers -clock $sram_clock_port -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macros || [string match ICG* $master]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$total / max(1, $count)}]
  set file [open $report a]
  puts $file [format "\nMean clock arrival at %d registers of %s (slow, late): %.1f ps" $count $sram_clock_port $mean]
  puts $file [format "%-55s %9s %9s" "SRAM clock pin" arrival "to mean"]
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macros} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ni $sram_clock_pins} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      puts $file [format "%-55s %9.1f %9.1f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }
  close $file
}

# ---- Routed wires ------------------------------------------------------------
# Parasitics of the routed wires from the kit's extraction rules, read back at
# both corners.
proc extract_wires {stage} {
  global build extraction_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
}

# Router violations by type, counted from the router's report; a missing
# report fails the stage.
proc report_route {stage} {
  global build
  set drc $build/reports/${stage}_drc.rpt
  if {![file exists $drc]} {
    error "no router violation report $drc"
  }
  set counts {}
  set total 0
  set file [open $drc]
  while {[gets $file line] >= 0} {
    if {[regexp {violation type:\s*(.+)$} $line -> kind]} {
      dict incr counts [string trim $kind]
      incr total
    }
  }
  close $file
  set file [open $build/reports/$stage.rpt a]
  puts $file "router violations $total"
  dict for {kind count} $counts {
    puts $file [format "  %-30s %6d" $kind $count]
  }
  close $file
}
