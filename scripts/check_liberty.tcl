# ==============================================================================
# check_liberty.tcl - Liberty model arcs against flat timing at one corner
# ==============================================================================

# Run by the layout tool with CHECK_CORNER set to SS, TT or FF, and
# CHECK_LIBERTY set to check a model other than the views' own.

source flow/settings.tcl
source scripts/check_common.tcl

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  error "CHECK_CORNER must be SS, TT or FF, not '$corner'"
}
set views          $build/views
set liberty        [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views/${design}_$corner.lib"}]
set relative_limit 0.05
set absolute_limit 10.0

# Port range, input transition (ps) and load outside an output (fF)
set slew_range {5.0 200.0}
set load_range {1.0 60.0}

set_thread_count 3

# ---- Model -------------------------------------------------------------------
# A table is kept as {template rows}. An arc is a dict of its pin, related
# pin, timing type, early flag and tables by name. The model's early times
# stand in the groups with an sdf_cond.
set templates {}
set capacitances {}
set arcs {}

proc close_arc {} {
  global arc arcs
  if {[info exists arc]} {
    lappend arcs $arc
    unset arc
  }
}

if {![file readable $liberty]} {
  verdict model/read 0 "no model in $liberty"
  finish_check "LIBERTY CHECK $corner"
}
set file [open $liberty]
set pin ""
set template ""
set table ""
while {[gets $file line] >= 0} {
  if {$table ne ""} {
    append table_text $line
    if {[string first ");" $line] >= 0} {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $table_text] {split [string trim $row \"] ,}]
      dict set arc tables $table [list $table_template $rows]
      set table ""
    }
  } elseif {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    dict set templates $template {}
  } elseif {$template ne "" && [regexp {^\s*(variable_\d|index_\d)\s*(?::\s*(\S+);|\("([^"]*)"\))} $line -> key word list]} {
    dict set templates $template $key [expr {$word ne "" ? $word : [split $list ,]}]
  } elseif {[regexp {^\s*(pin|bus|pg_pin)\("([^"]+)"\)} $line -> group name]} {
    close_arc
    set template ""
    set pin [expr {$group eq "pin" ? $name : ""}]
  } elseif {$pin ne "" && ![info exists arc] && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+);} $line -> value]} {
    dict set capacitances $pin $value
  } elseif {$pin ne "" && [regexp {^\s*timing\(\)} $line]} {
    close_arc
    set arc [dict create pin $pin related "" type combinational early 0 tables {}]
  } elseif {[info exists arc] && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict set arc related $related
  } elseif {[info exists arc] && [regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    dict set arc type $type
  } elseif {[info exists arc] && [regexp {^\s*sdf_cond\s*:} $line]} {
    dict set arc early 1
  } elseif {[info exists arc] && [regexp {^\s*(\w+)\((\S+)\)\s*\{} $line -> table table_template]} {
    set table_text [string range $line [string first "\{" $line]+1 end]
    if {[string first ");" $table_text] >= 0} {
      set rows [lmap row [regexp -all -inline {"[^"]*"} $table_text] {split [string trim $row \"] ,}]
      dict set arc tables $table [list $table_template $rows]
      set table ""
    }
  }
}
close_arc
close $file
verdict model/read [expr {[llength $arcs] > 0}] "[llength $arcs] timing groups in $liberty"

# ---- Arc kinds ---------------------------------------------------------------
set kinds {
  setup_rising         {setup         rise_constraint fall_constraint}
  hold_rising          {hold          rise_constraint fall_constraint}
  minimum_period       {period        rise_constraint fall_constraint}
  min_pulse_width      {pulse_width   rise_constraint fall_constraint}
  rising_edge          {output        cell_rise       cell_fall}
  combinational        {combinational cell_rise       cell_fall}
  max_clock_tree_path  {clock_tree    cell_rise       cell_fall}
  min_clock_tree_path  {clock_tree    cell_rise       cell_fall}
}
set groups {}
set unknown {}
set modelled {}
foreach arc $arcs {
  set type [dict get $arc type]
  if {![dict exists $kinds $type]} {
    lappend unknown "$type of [dict get $arc pin]"
    continue
  }
  lassign [dict get $kinds $type] kind rise_table fall_table
  set side [expr {[dict get $arc early] || $type in {hold_rising min_clock_tree_path} ? "min" : "max"}]
  dict set arc kind $kind
  dict set arc side $side
  dict set arc label [expr {$kind in {output combinational clock_tree} ? "${kind}_$side" : $kind}]
  dict set arc rise_table $rise_table
  dict set arc fall_table $fall_table
  dict lappend groups $kind $arc
  dict set modelled [dict get $arc pin] 1
}
verdict model/arcs [expr {[llength $unknown] == 0}] \
  [string trim "[llength $unknown] timing groups of a type that is not compared [lrange $unknown 0 3]"]

# ---- Table lookup ------------------------------------------------------------
# Linear in each index between the two nearest points, and beyond the end
# points along the last segment.
proc interpolate {index value} {
  set last [expr {[llength $index] - 1}]
  if {$last <= 0} {
    return [list 0 0 0.0]
  }
  set segment 0
  while {$segment < $last - 1 && $value > [lindex $index $segment+1]} {
    incr segment
  }
  set low  [lindex $index $segment]
  set high [lindex $index $segment+1]
  return [list $segment [expr {$segment + 1}] [expr {double($value - $low) / ($high - $low)}]]
}

# The conditions are a dict of values by table variable.
proc lookup {entry conditions} {
  global templates
  lassign $entry template rows
  set values {}
  foreach axis {1 2} {
    if {$template eq "scalar" || ![dict exists $templates $template variable_$axis]} {
      lappend values {0 0 0.0}
      continue
    }
    set variable [dict get $templates $template variable_$axis]
    if {![dict exists $conditions $variable]} {
      error "table variable $variable of $template"
    }
    lappend values [interpolate [dict get $templates $template index_$axis] [dict get $conditions $variable]]
  }
  # A table of one variable is one row along its index.
  if {$template eq "scalar" || ![dict exists $templates $template variable_2]} {
    set values [list {0 0 0.0} [lindex $values 0]]
  }
  lassign $values first second
  lassign $first row_low row_high row_share
  lassign $second column_low column_high column_share
  set corner_values {}
  foreach row [list $row_low $row_high] {
    foreach column [list $column_low $column_high] {
      lappend corner_values [lindex $rows $row $column]
    }
  }
  lassign $corner_values low_low low_high high_low high_high
  set low  [expr {$low_low + $column_share * ($low_high - $low_low)}]
  set high [expr {$high_low + $column_share * ($high_high - $high_low)}]
  return [expr {$low + $row_share * ($high - $low)}]
}

# ---- Table points ------------------------------------------------------------
# Every index point of the model inside the range, and the range's ends. A
# load index counts the output pin's own capacitance, which the timer adds to
# the load outside, so each output has its own points.
set slew_variables {related_pin_transition constrained_pin_transition input_net_transition}
lassign $slew_range slew_low slew_high
lassign $load_range load_low load_high

# Slew points
set slew_points $slew_range
dict for {template axes} $templates {
  foreach axis {1 2} {
    if {[dict exists $axes variable_$axis] && [dict get $axes variable_$axis] in $slew_variables} {
      foreach value [dict get $axes index_$axis] {
        if {$value >= $slew_low && $value <= $slew_high} {
          lappend slew_points $value
        }
      }
    }
  }
}
set slew_points [lsort -real -unique $slew_points]

# Load points by output
set load_points {}
foreach kind {output combinational} {
  foreach arc [expr {[dict exists $groups $kind] ? [dict get $groups $kind] : {}}] {
    set pin [dict get $arc pin]
    dict lappend load_points $pin {*}$load_range
    dict for {table entry} [dict get $arc tables] {
      set axes [expr {[dict exists $templates [lindex $entry 0]] ? [dict get $templates [lindex $entry 0]] : {}}]
      foreach axis {1 2} {
        if {[dict exists $axes variable_$axis] && [dict get $axes variable_$axis] eq "total_output_net_capacitance"} {
          foreach value [dict get $axes index_$axis] {
            set outside [expr {$value - [dict get $capacitances $pin]}]
            if {$outside >= $load_low && $outside <= $load_high} {
              dict lappend load_points $pin $outside
            }
          }
        }
      }
    }
  }
}
foreach pin [dict keys $load_points] {
  dict set load_points $pin [lsort -real -unique [dict get $load_points $pin]]
}
set load_steps [tcl::mathfunc::max 1 {*}[lmap {pin points} $load_points {llength $points}]]
puts [format "  range: input transition %g to %g ps (points %s), load %g to %g fF outside each output (up to %d points a pin)" \
        $slew_low $slew_high [join [lmap point $slew_points {format %g $point}] ", "] $load_low $load_high $load_steps]

# ---- Flat timing -------------------------------------------------------------
foreach file [concat [cell_libs $corner] $macro_libs] {
  read_liberty $file
}
read_db $build/final.odb

# A copy of the functional constraints without the driving cell, as for the
# views. The asynchronous resets are bounded by set_max_delay, which a model
# cannot carry. The model gives them the synchronizer's own setup check, so
# flat timing is taken the same way here, with those bounds left out.
set source_file [open $func_sdc]
set check_sdc $views/[file rootname [file tail $liberty]]_check.sdc
set copy_file [open $check_sdc w]
set dropped {}
while {[gets $source_file line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line] || [regexp {^\s*set_max_delay\M.*-from \[get_ports} $line]} {
    lappend dropped [lindex [split [string trim $line]] 0]
    continue
  }
  puts $copy_file $line
}
close $source_file
close $copy_file
puts "  constraints: left out [llength $dropped] lines ([lsort -unique $dropped])"

set ::clock_tree_built 1
read_sdc $check_sdc
source $rc_tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

set spef $views/${design}_$corner.spef
verdict parasitics [file readable $spef] $spef
if {![file readable $spef]} {
  finish_check "LIBERTY CHECK $corner"
}
read_spef $spef

# Delay arcs of the model leave out the on-chip variation, which the timer
# applies to them as to any cell. Constraint arcs hold it already.
set derates {}
set source_file [open $func_sdc]
while {[gets $source_file line] >= 0} {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $line -> side value]} {
    dict set derates $side $value
  }
}
close $source_file
verdict constraints/derates [expr {[dict size $derates] == 2}] "cell derates $derates from $func_sdc"
if {[dict size $derates] != 2} {
  finish_check "LIBERTY CHECK $corner"
}

# Clock and data ports
set port_clocks {}
foreach clock [all_clocks] {
  dict set port_clocks [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
}
set clock_ports [dict keys $port_clocks]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# Setup and hold take the data path from the pin, plus the check, less the
# capture clock's latency, at the port's worst endpoint. Clock to output is
# the arrival at the pin after the launching edge, and the clock tree the
# latest or earliest arrival at the clock's register pins. Each proc returns
# {} where flat timing has no such path.
proc flat_check {port clock edge kind} {
  set side [expr {$kind eq "setup" ? "max" : "min"}]
  set worst {}
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                      -group_path_count 10 -endpoint_path_count 1] {
    if {![$path_end is_check]} {
      continue
    }
    set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [get_property [lindex [get_property $path_end points] 0] arrival]}]
    set margin [sta::time_sta_ui [$path_end margin]]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set value [expr {$kind eq "setup" ? $data + $margin - $latency : $latency - $data + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# The worst path to an output is nearly always the related clock's own, and
# asking for it from that clock alone is forty times slower, so that is done
# only where another clock's path comes first.
proc flat_output {port clock edge side} {
  set launch [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set path_ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
  if {[llength $path_ends] != 1 || [get_name [get_property [lindex $path_ends 0] startpoint_clock]] ne $clock} {
    set path_ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
  }
  set arrivals [lmap path_end $path_ends {expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $launch}}]
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$arrivals]
}

proc flat_combinational {port related edge side} {
  set delays {}
  foreach path_end [find_timing_paths -from [get_ports $related] -${edge}_to [get_ports $port] -path_delay $side -unconstrained] {
    lappend delays [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [get_property [lindex [get_property $path_end points] 0] arrival]}]
  }
  if {[llength $delays] == 0} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$delays]
}

proc flat_transition {port edge side} {
  set slew [get_property [get_ports $port] slew_${side}_$edge]
  return [expr {[string is double -strict $slew] && abs($slew) < 1e6 ? $slew : ""}]
}

proc flat_tree {clock edge side} {
  set launch [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_${side}_$edge}]
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [expr {[tcl::mathfunc::$side {*}$arrivals] - $launch}]
}

# The shortest pulse at a clock port is its own width less the worst pulse
# width slack of its pins, because the tree shifts a pin's pulse by an amount
# that does not depend on the width at the port. Lines of the report that
# cannot be read are returned with the widths.
proc flat_pulse_widths {} {
  global pin_clocks
  with_output_to_variable text {report_check_types -min_pulse_width -max_count 1000000 -no_line_splits -digits 3}
  set slacks {}
  set unread {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^\s+Required\s+Actual\s*$|^Pin\s+Width\s+Width\s+Slack\s*$} $line]} {
      continue
    }
    if {![regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin sense required actual slack]} {
      lappend unread $line
      continue
    }
    if {![dict exists $pin_clocks $pin]} {
      dict set pin_clocks $pin [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
    }
    set clocks [dict get $pin_clocks $pin]
    if {[llength $clocks] != 1} {
      lappend unread "$pin has clocks {$clocks}"
      continue
    }
    set key [list [lindex $clocks 0] $sense]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  set widths {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
    set high [expr {$fall - $rise}]
    set low  [expr {[sta::time_sta_ui [$clock period]] - $high}]
    foreach sense {high low} width [list $high $low] {
      if {[dict exists $slacks [list $name $sense]]} {
        dict set widths $name $sense [expr {$width - [dict get $slacks [list $name $sense]]}]
      }
    }
  }
  return [list $widths $unread]
}
set pin_clocks {}

# ---- Comparison --------------------------------------------------------------
# Each item is one timing group's delay, transition or check, judged at its
# worst point over both edges and every table point. A point is kept as
# {excess difference limit edge model flat where}.
set items {}

proc compare {item edge model flat where} {
  global items relative_limit absolute_limit
  if {$flat eq ""} {
    dict set items $item missing "no flat figure for the $edge edge at $where"
    return
  }
  set difference [expr {abs($model - $flat)}]
  set limit [expr {max($relative_limit * abs($flat), $absolute_limit)}]
  set point [list [expr {$difference - $limit}] $difference $limit $edge $model $flat $where]
  set points [expr {[dict exists $items $item points] ? [dict get $items $item points] + 1 : 1}]
  dict set items $item points $points
  if {![dict exists $items $item worst] || [lindex $point 0] > [lindex [dict get $items $item worst] 0]} {
    dict set items $item worst $point
  }
}

# Model value of one table of an arc, or {} with the item marked where the
# table is missing.
proc model_value {arc item table conditions} {
  global items
  if {![dict exists $arc tables $table]} {
    dict set items $item missing "no $table table"
    return {}
  }
  return [lookup [dict get $arc tables $table] $conditions]
}

# The timer applies the derate of the constraints to a delay of the model.
proc derated {value side} {
  global derates
  return [expr {$value * [dict get $derates [expr {$side eq "max" ? "late" : "early"}]]}]
}

proc arc_item {arc label} {
  global corner
  return [join [concat $corner $label [dict get $arc pin] [dict get $arc related]] /]
}

# ---- Clock period ------------------------------------------------------------
# The minimum period is taken with reconvergence credit, as the model has it.
foreach slew $slew_points {
  set_input_transition $slew [get_ports $clock_ports]
  foreach arc [expr {[dict exists $groups period] ? [dict get $groups period] : {}}] {
    set pin [dict get $arc pin]
    with_output_to_variable text {report_clock_min_period -clocks [get_clocks [dict get $port_clocks $pin]]}
    set flat [expr {[regexp {period_min = ([-0-9.]+)} $text -> period] ? $period : ""}]
    foreach edge {rise fall} {
      set item [arc_item $arc period]
      set model [model_value $arc $item [dict get $arc ${edge}_table] [dict create related_pin_transition $slew]]
      if {$model ne ""} {
        compare $item $edge $model $flat [format "slew %g ps" $slew]
      }
    }
  }
}

# The port arcs carry no reconvergence credit, and without it the worst slack
# of a port is also its worst arc.
sta::set_crpr_enabled 0

# ---- Clock and output sweep --------------------------------------------------
# Clock tree, pulse width, clock to output, output transition and
# combinational arcs, with every input at the same transition and every
# output stepping through its own load points.
set tree_kinds {clock_tree pulse_width}
set load_kinds {output combinational}
set pulse_unread {}
foreach slew $slew_points {
  set_input_transition $slew [all_inputs]
  set slew_where [format "slew %g ps" $slew]

  # Clock tree and pulse width, whose rise table is the high pulse
  lassign [flat_pulse_widths] pulse_widths unread
  lappend pulse_unread {*}$unread
  foreach kind $tree_kinds {
    foreach arc [expr {[dict exists $groups $kind] ? [dict get $groups $kind] : {}}] {
      dict with arc {}
      set item [arc_item $arc $label]
      foreach edge {rise fall} sense {high low} {
        set model [model_value $arc $item [set ${edge}_table] [dict create input_net_transition $slew related_pin_transition $slew]]
        if {$model eq ""} {
          continue
        }
        if {$kind eq "clock_tree"} {
          set model [derated $model $side]
          set flat [flat_tree $pin $edge $side]
        } else {
          set flat [expr {[dict exists $pulse_widths $pin $sense] ? [dict get $pulse_widths $pin $sense] : ""}]
        }
        compare $item $edge $model $flat $slew_where
      }
    }
  }

  # Output arcs at each load point
  for {set step 0} {$step < $load_steps} {incr step} {
    set loads {}
    dict for {pin points} $load_points {
      if {$step < [llength $points]} {
        set_load [lindex $points $step] [get_ports $pin]
        dict set loads $pin [lindex $points $step]
      }
    }
    foreach kind $load_kinds {
      foreach arc [expr {[dict exists $groups $kind] ? [dict get $groups $kind] : {}}] {
        dict with arc {}
        if {![dict exists $loads $pin]} {
          continue
        }
        set load [dict get $loads $pin]
        set total [expr {[dict get $capacitances $pin] + $load}]
        set where [format "slew %g ps, load %.2f fF" $slew $load]
        set conditions [dict create input_net_transition $slew total_output_net_capacitance $total]
        set delay_item [arc_item $arc $label]
        set transition_item [arc_item $arc transition_$side]
        foreach edge {rise fall} {
          set model [model_value $arc $delay_item [set ${edge}_table] $conditions]
          if {$model ne ""} {
            if {$kind eq "output"} {
              set flat [flat_output $pin $related $edge $side]
            } else {
              set flat [flat_combinational $pin $related $edge $side]
            }
            compare $delay_item $edge [derated $model $side] $flat $where
          }
          set model [model_value $arc $transition_item ${edge}_transition $conditions]
          if {$model ne ""} {
            compare $transition_item $edge $model [flat_transition $pin $edge $side] $where
          }
        }
      }
    }
  }
}
verdict pulse_width/report [expr {[llength $pulse_unread] == 0}] \
  [string trim "[llength $pulse_unread] pulse width report lines not read [lrange $pulse_unread 0 2]"]

# ---- Setup and hold sweep ----------------------------------------------------
# Every pair of clock and data transition.
foreach clock_slew $slew_points {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach data_slew $slew_points {
    set_input_transition $data_slew $data_inputs
    set where [format "clock slew %g ps, data slew %g ps" $clock_slew $data_slew]
    set conditions [dict create related_pin_transition $clock_slew constrained_pin_transition $data_slew]
    foreach kind {setup hold} {
      foreach arc [expr {[dict exists $groups $kind] ? [dict get $groups $kind] : {}}] {
        dict with arc {}
        set item [arc_item $arc $kind]
        foreach edge {rise fall} {
          set model [model_value $arc $item [set ${edge}_table] $conditions]
          if {$model ne ""} {
            compare $item $edge $model [flat_check $pin $related $edge $kind] $where
          }
        }
      }
    }
  }
}

# ---- Ports without arcs ------------------------------------------------------
# A data input that flat timing checks, or an output that it times, must have
# arcs in the model, and so must a path from an input straight to an output.
set unmodelled {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [dict exists $modelled $name]} {
    continue
  }
  set direction [get_property $port direction]
  set path_ends [expr {$direction eq "input" ? [find_timing_paths -from $port] : [find_timing_paths -to $port]}]
  if {[llength $path_ends] > 0} {
    lappend unmodelled $name
  }
}
verdict ports/modelled [expr {[llength $unmodelled] == 0}] [string trim "[llength $unmodelled] timed ports without arcs [lrange $unmodelled 0 3]"]

set combinational_pins [lmap arc [expr {[dict exists $groups combinational] ? [dict get $groups combinational] : {}}] {dict get $arc pin}]
set feedthroughs {}
foreach path_end [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
  set from [get_full_name [get_property $path_end startpoint]]
  set to   [get_full_name [get_property $path_end endpoint]]
  if {$to ni $combinational_pins} {
    lappend feedthroughs "$from to $to"
  }
}
verdict ports/feedthrough [expr {[llength $feedthroughs] == 0}] [string trim "[llength $feedthroughs] input to output paths without a combinational arc [lrange $feedthroughs 0 3]"]

# ---- Verdicts ----------------------------------------------------------------
set summary {}
foreach item [lsort [dict keys $items]] {
  set label [lindex [split $item /] 1]
  if {[dict exists $items $item missing]} {
    verdict $item 0 [dict get $items $item missing]
    dict lappend summary $label [list inf $item "missing"]
    continue
  }
  lassign [dict get $items $item worst] excess difference limit edge model flat where
  set points [dict get $items $item points]
  set text [format "worst of %d points at %s (%s): model %.1f flat %.1f, difference %.1f ps (limit %.1f ps)" \
              $points $where $edge $model $flat $difference $limit]
  verdict $item [expr {$excess <= 0}] $text
  dict lappend summary $label [list $excess $item $text]
}

# ---- Summary -----------------------------------------------------------------
puts [format "  %-4s %-18s %5s  %s" corner kind arcs "worst point against its limit"]
foreach label [lsort [dict keys $summary]] {
  set group [dict get $summary $label]
  lassign [lindex [lsort -real -decreasing -index 0 $group] 0] excess item text
  puts [format "  %-4s %-18s %5d  %s: %s" $corner $label [llength $group] [join [lrange [split $item /] 2 end] " from "] $text]
}

finish_check "LIBERTY CHECK $corner"
