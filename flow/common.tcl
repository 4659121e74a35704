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
# enable gets its buffer tree; the modes of sign-off hold it constant.
proc read_constraints {} {
  global func_sdc rc_tcl scan_enable
  read_sdc $func_sdc
  unset_case_analysis [get_ports $scan_enable]
  source $rc_tcl
}

proc open_checkpoint {stage} {
  global build signal_layers clock_layers
  read_libraries
  read_db $build/$stage.odb
  read_constraints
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
  report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/${stage}_setup.rpt
}
