# ==============================================================================
# port_paths.tcl - worst paths through listed ports, stage by stage
# ==============================================================================

# Run by the layout tool with PATHS_CORNER (SS, TT or FF), PATHS_PORTS and
# PATHS_REPORT set. PATHS_BEFORE names the report of an earlier layout, whose
# figures are then compared with these.

source flow/settings.tcl
source scripts/check_common.tcl

set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  error "PATHS_CORNER must be SS, TT or FF, not '$corner'"
}
foreach name {PATHS_PORTS PATHS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set report_path $::env(PATHS_REPORT)
set stem        [file rootname $report_path]
set path_count  100

set_thread_count 4

# ---- Session of the views ----------------------------------------------------
# The libraries, constraints and extraction are those of flow/views.tcl, so
# that the paths are the ones from which the Liberty models were written.
foreach file [concat [cell_libs $corner] $macro_libs] {
  read_liberty $file
}
read_db $build/final.odb

set source_file [open $func_sdc]
set copy_file [open $stem.sdc w]
while {[gets $source_file line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy_file $line
  }
}
close $source_file
close $copy_file

set ::clock_tree_built 1
read_sdc $stem.sdc

# Clock defined on a port, or an empty string
proc port_clock {port} {
  foreach clock [all_clocks] {
    if {[get_full_name $port] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      return $clock
    }
  }
  return ""
}

# ---- Port delays at 0 --------------------------------------------------------
# The delays keep the constraints' clock and reference pin. The reference pins
# are found again before the parasitics are read, as the constraints found
# them, because with the wires they can come out at another register.
set references {}
foreach name $::env(PATHS_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [port_clock $port] ne ""} {
    continue
  }
  set direction [get_property $port direction]
  set path_end [lindex [find_timing_paths -path_delay max [expr {$direction eq "input" ? "-from" : "-to"}] $port] 0]
  if {$path_end eq ""} {
    continue
  }
  set clock [get_name [expr {$direction eq "input" ? [$path_end startpoint_clock] : [$path_end endpoint_clock]}]]
  if {![dict exists $references $clock]} {
    dict set references $clock [at_mean_arrival $clock]
  }
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  $command {*}[dict get $references $clock] -max 0 $port
  $command {*}[dict get $references $clock] -min 0 $port
}

source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $stem.spef
read_spef $stem.spef

# ---- Paths -------------------------------------------------------------------
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Clock arrival at the register of a path's startpoint pin
proc clock_arrival {pin delay} {
  set property [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] eq "input" && [sta::is_clock $other]} {
      return [get_property $other $property]
    }
  }
  return ""
}

# The figure of a path is the one the model gives the port: setup or hold
# time at an input, clock to output at an output, and the clock period less
# the slack between registers at a clock input.
proc figure {kind path_end} {
  set points [get_property $path_end points]
  set start [ps [[lindex $points 0] arrival]]
  set arrival [ps [$path_end data_arrival_time]]
  switch $kind {
    setup {
      return [expr {$arrival - $start + [ps [$path_end margin]] - [ps [$path_end target_clk_delay]]}]
    }
    hold {
      return [expr {[ps [$path_end target_clk_delay]] + [ps [$path_end margin]] - ($arrival - $start)}]
    }
    period {
      return [expr {[get_property [get_clocks [get_name [$path_end endpoint_clock]]] period] - [get_property $path_end slack]}]
    }
    default {
      return $arrival
    }
  }
}

proc write_path {report name delay edge kind path_end value} {
  set endpoint [get_property $path_end endpoint]
  set startpoint [get_property $path_end startpoint]
  set points [get_property $path_end points]
  if {$kind in {setup hold}} {
    set clock [ps [$path_end target_clk_delay]]
    set start [ps [[lindex $points 0] arrival]]
  } else {
    set clock [clock_arrival $startpoint $delay]
    set start $clock
  }
  if {$clock eq ""} {
    verdict paths/$name 0 "no clock arrival at [get_full_name $startpoint]"
    return 0
  }
  puts $report [format "PATH %-18s %-5s %-4s %-6s %9.3f  clock %7.3f  path %6.1f  slack %7.1f  from %s to %s" \
    $name [expr {$delay eq "max" ? "late" : "early"}] $edge $kind $value $clock \
    [expr {[ps [$path_end data_arrival_time]] - $start}] [get_property $path_end slack] \
    [get_full_name $startpoint] [get_full_name $endpoint]]
  # The first stage of a path from a register counts from its clock arrival.
  set previous [expr {$kind in {setup hold} ? "" : $start}]
  foreach point $points {
    set pin [$point pin]
    set arrival [ps [$point arrival]]
    set cell [expr {[$pin is_top_level_port] ? "(port)" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set capacitance "-"
    set net_name ""
    if {[$pin is_driver] || ([$pin is_top_level_port] && [get_property $pin direction] eq "input")} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1} {
        set capacitance [format %.2f [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $delay]]]
        set net_name [get_full_name $net]
      }
    }
    puts $report [string trimright [format "  %-60s %-22s %s %7.1f %8.1f %7s  %s" [get_full_name $pin] $cell \
      [$point edge] [expr {$previous eq "" ? 0.0 : $arrival - $previous}] $arrival $capacitance $net_name]]
    set previous $arrival
  }
  return 1
}

set report [open $report_path w]
puts $report "# Worst paths at $corner through the listed ports of $build/final.odb, port delays 0, times in ps, capacitance in fF"
set figures {}
foreach name $::env(PATHS_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    verdict paths/$name 0 "no such port"
    continue
  }

  # A clock input stands for its worst path between registers.
  set clock [port_clock $port]
  if {$clock ne ""} {
    set registers [list -from [all_registers -clock $clock -clock_pins] -to [all_registers -clock $clock -data_pins]]
    set searches [list [list max rise period $registers]]
  } elseif {[get_property $port direction] eq "input"} {
    set searches {}
    foreach edge {rise fall} {
      lappend searches [list max $edge setup [list -${edge}_from $port]] [list min $edge hold [list -${edge}_from $port]]
    }
  } else {
    set searches {}
    foreach edge {rise fall} {
      lappend searches [list max $edge output [list -${edge}_to $port]] [list min $edge output [list -${edge}_to $port]]
    }
  }

  foreach search $searches {
    lassign $search delay edge kind options
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count $path_count \
                        -sort_by_slack {*}$options] {
      if {$kind eq "period"} {
        set worst [list [figure $kind $path_end] $path_end]
        break
      }
      set value [figure $kind $path_end]
      set larger [expr {$worst eq "" || $value > [lindex $worst 0]}]
      if {$worst eq "" || ($kind eq "output" && $delay eq "min" ? !$larger : $larger)} {
        set worst [list $value $path_end]
      }
    }
    set label "$name [expr {$delay eq "max" ? "late" : "early"}] $edge"
    if {$worst eq ""} {
      verdict paths/[join $label /] 0 "no path at $corner"
      continue
    }
    lassign $worst value path_end
    if {[write_path $report $name $delay $edge $kind $path_end $value]} {
      dict set figures $label $kind
    }
  }
}
close $report
verdict paths/timed [expr {[dict size $figures] > 0}] "[dict size $figures] paths written to $report_path"

# ---- Changes -----------------------------------------------------------------
# Each path's figure against the earlier layout's, and for each port and path
# the edge that moved more. The clock arrival is compared only where the path
# keeps its register.
proc read_paths {path} {
  set paths {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^PATH (\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+clock\s+(\S+)\s.*\sfrom (\S+) to (\S+)$} $line \
           -> name delay edge kind value clock startpoint endpoint]} {
      set register [expr {$kind in {setup hold} ? $endpoint : $startpoint}]
      dict set paths "$name $delay $edge" [list $value $clock [regsub {/[^/]*$} $register ""]]
    }
  }
  close $file
  return $paths
}

if {[info exists ::env(PATHS_BEFORE)] && $::env(PATHS_BEFORE) ne ""} {
  set before {}
  if {![file readable $::env(PATHS_BEFORE)]} {
    verdict paths/before 0 "no report $::env(PATHS_BEFORE)"
  } else {
    set before [read_paths $::env(PATHS_BEFORE)]
  }
  set now [read_paths $report_path]

  puts [format "CHANGE %-18s %-5s %-4s %-6s %9s %9s %7s %7s" port path edge figure before after change clock]
  set moved {}
  dict for {label entry} $figures {
    lassign $entry kind
    lassign $label name delay edge
    if {![dict exists $before $label]} {
      verdict paths/[join $label /] 0 "not in $::env(PATHS_BEFORE)"
      continue
    }
    lassign [dict get $before $label] value_before clock_before register_before
    lassign [dict get $now $label] value clock register
    set change [expr {$value - $value_before}]
    set clock_change [expr {$register eq $register_before ? [format %+.1f [expr {$clock - $clock_before}]] : "other"}]
    puts [format "CHANGE %-18s %-5s %-4s %-6s %9.3f %9.3f %+7.1f %7s" $name $delay $edge $kind $value_before $value \
      $change $clock_change]
    set key "$name $delay"
    if {![dict exists $moved $key] || abs($change) > abs([lindex [dict get $moved $key] 1])} {
      dict set moved $key [list $kind $change $edge]
    }
  }
  dict for {key entry} $moved {
    lassign $key name delay
    lassign $entry kind change edge
    puts [format "MOVED %-18s %-5s %-6s %+7.1f (%s)" $name $delay $kind $change $edge]
  }
}

finish_check "PORT PATHS $corner"
