# ==============================================================================
# path_classes.tcl - worst setup path of each class at SS
# ==============================================================================

source flow/common.tcl
source scripts/check_common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
open_routed_checkpoint $stage

# Each class's label, then its worst path as the flow's path reports give it.
set report [open $build/reports/${stage}_classes.rpt w]
proc worst {label args} {
  global report
  puts $report "\n$label"
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $report "none"
    return
  }
  write_paths $report $paths
}

worst "west inputs to skid register" -from [get_ports {ld_in_*}]
worst "skid register to east outputs" -to [get_ports {ld_out_valid ld_out_data[*] ld_out_carrier[*] ld_out_first}]
worst "east ready input" -from [get_ports ld_out_ready]
worst "west ready output" -to [get_ports ld_in_ready]
worst "south result outputs" -to [get_ports {res_*}]
worst "AHB inputs" -from [get_ports {h*}]
worst "AHB outputs" -to [get_ports {hrdata[*] hreadyout hresp}]
worst "lane post-processing" -to [get_pins -quiet {u_compute_core.g_lane*u_post.*/D}]
worst "lane multiply-accumulate" -to [get_pins -quiet {u_compute_core.g_lane*.u_lane.real_*/D u_compute_core.g_lane*.u_lane.imag_*/D}]
worst "gain pipelines" -to [get_pins -quiet {u_compute_core.g_lane*.u_gain_pipe.*/D}]
worst "argmax tree" -to [get_pins -quiet {u_compute_core.u_argmax*/D}]
worst "factor unit" -to [get_pins -quiet {u_compute_core.u_factor*/D}]
worst "load port (inside)" -from [all_registers -clock_pins] -to [get_pins -quiet {u_load_port.*/D}]
worst "sequencer, clk" -from [all_registers -clock_pins] -to [get_pins -quiet {u_sequencer.*/D}]
worst "SRAM read data" -from [get_cells -quiet {*u_ram.u_ram}]
worst "error counters" -to [get_pins -quiet {u_load_port.u_frame.stray_count*/D u_load_port.u_frame.discarded_count*/D}]
worst "error counter, bit 0 to bit 15" -from [get_pins -quiet {u_load_port.u_frame.stray_count[0]*/CLK}] -to [get_pins -quiet {u_load_port.u_frame.stray_count[15]*/D}]
worst "clock gate enables" -to [get_pins -quiet */ENA]
close $report
