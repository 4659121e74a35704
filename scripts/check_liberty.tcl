# ==============================================================================
# check_liberty.tcl - Liberty model arcs against flat timing at one corner
# ==============================================================================

# Run by the layout tool at one corner (CHECK_CORNER is SS, TT or FF) on the
# routed macro, with the corner's libraries alone and the views' SPEF of that
# corner. Every arc of the model (CHECK_LIBERTY, the views' model of the
# corner by default) is read at the conditions of the flat run and must lie
# within 5% or 10 ps of the flat figure, whichever is larger.

source flow/settings.tcl
source scripts/check_common.tcl

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  error "CHECK_CORNER must be SS, TT or FF, not '$corner'"
}
set views          $build/views
set liberty        [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$views/${design}_$corner.lib"}]
set input_slew     20.0
set output_load    10.0
set relative_limit 0.05
set absolute_limit 10.0

set_thread_count 4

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
  return [list $segment [expr {$segment + 1}] [expr {($value - $low) / ($high - $low)}]]
}

# Conditions by table variable. The output load is the model pin's own
# capacitance, which the timer adds to the net, and the load outside.
proc lookup {entry pin} {
  global templates input_slew output_load capacitances
  lassign $entry template rows
  set values {}
  foreach axis {1 2} {
    if {$template eq "scalar" || ![dict exists $templates $template variable_$axis]} {
      lappend values {0 0 0.0}
      continue
    }
    set variable [dict get $templates $template variable_$axis]
    switch $variable {
      related_pin_transition -
      constrained_pin_transition -
      input_net_transition {
        set condition $input_slew
      }
      total_output_net_capacitance {
        set condition [expr {[dict get $capacitances $pin] + $output_load}]
      }
      default {
        error "table variable $variable of $template"
      }
    }
    lappend values [interpolate [dict get $templates $template index_$axis] $condition]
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

set_input_transition $input_slew [all_inputs]
set_load $output_load [all_outputs]
puts [format "  conditions: %s, input and clock slew %.1f ps, %.1f fF outside each output" $corner $input_slew $output_load]

# Minimum periods of the registers, with reconvergence credit as the model
# has it.
set flat_periods {}
foreach clock [all_clocks] {
  with_output_to_variable text {report_clock_min_period -clocks $clock}
  if {[regexp {period_min = ([-0-9.]+)} $text -> period]} {
    dict set flat_periods [get_name $clock] $period
  }
}

# The port arcs carry no reconvergence credit, and without it the worst slack
# of a port is also its worst arc.
sta::set_crpr_enabled 0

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

proc flat_output {port clock edge side} {
  set launch [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set arrivals {}
  foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side] {
    lappend arrivals [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $launch}]
  }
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

proc flat_tree {clock edge side} {
  set launch [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_${side}_$edge}]
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [expr {[tcl::mathfunc::$side {*}$arrivals] - $launch}]
}

# ---- Arcs --------------------------------------------------------------------
# Each timing group is one item, judged on the worse of its rise and fall.
# Minimum pulse width is not compared, because flat timing checks it at each
# register pin against the cell's own limit, with no figure at the clock port
# to set beside the model's.
set kinds {
  setup_rising         {setup         rise_constraint fall_constraint}
  hold_rising          {hold          rise_constraint fall_constraint}
  minimum_period       {period        rise_constraint fall_constraint}
  rising_edge          {output        cell_rise       cell_fall}
  combinational        {combinational cell_rise       cell_fall}
  max_clock_tree_path  {clock_tree    cell_rise       cell_fall}
  min_clock_tree_path  {clock_tree    cell_rise       cell_fall}
}
set results {}
set skipped {}
set modelled {}
foreach arc $arcs {
  dict with arc {}
  if {![dict exists $kinds $type]} {
    dict incr skipped $type
    continue
  }
  lassign [dict get $kinds $type] kind rise_table fall_table
  set side [expr {$early || $type in {hold_rising min_clock_tree_path} ? "min" : "max"}]
  set label [expr {$kind in {output combinational clock_tree} ? "${kind}_$side" : $kind}]
  set item [join [concat $corner $label $pin $related] /]
  dict set modelled $pin 1

  set parts {}
  set worst {}
  set missing {}
  foreach edge {rise fall} table [list $rise_table $fall_table] {
    if {![dict exists $tables $table]} {
      lappend missing "$edge table"
      continue
    }
    set model [lookup [dict get $tables $table] $pin]
    switch $kind {
      setup - hold  { set flat [flat_check $pin $related $edge $kind] }
      output        { set flat [flat_output $pin $related $edge $side] }
      combinational { set flat [flat_combinational $pin $related $edge $side] }
      clock_tree    { set flat [flat_tree $pin $edge $side] }
      period        { set flat [expr {[dict exists $flat_periods $pin] ? [dict get $flat_periods $pin] : ""}] }
    }
    if {$kind in {output combinational clock_tree}} {
      set model [expr {$model * [dict get $derates [expr {$side eq "max" ? "late" : "early"}]]}]
    }
    if {$flat eq ""} {
      lappend missing "$edge path"
      continue
    }
    set gap [expr {abs($model - $flat)}]
    set limit [expr {max($relative_limit * abs($flat), $absolute_limit)}]
    if {$worst eq "" || $gap - $limit > [lindex $worst 0] - [lindex $worst 1]} {
      set worst [list $gap $limit $edge]
    }
    lappend parts [format "%s model %.1f flat %.1f" $edge $model $flat]
  }
  if {[llength $missing] > 0} {
    verdict $item 0 "no flat figure or model table for [join $missing {, }]"
    lappend results [list $label inf $pin $related missing]
    continue
  }
  lassign $worst gap limit edge
  verdict $item [expr {$gap <= $limit}] [format "%s, difference %.1f ps (limit %.1f ps)" [join $parts ", "] $gap $limit]
  lappend results [list $label $gap $pin $related $edge]
}

# ---- Ports without arcs ------------------------------------------------------
# A data input that flat timing checks, or an output that it times, must have
# arcs in the model, and so must a path from an input straight to an output.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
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

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set feedthroughs {}
foreach path_end [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
  set from [get_full_name [get_property $path_end startpoint]]
  set to   [get_full_name [get_property $path_end endpoint]]
  if {[lsearch -exact -index 2 [lsearch -all -inline -index 0 $results combinational_max] $to] < 0} {
    lappend feedthroughs "$from to $to"
  }
}
verdict ports/feedthrough [expr {[llength $feedthroughs] == 0}] [string trim "[llength $feedthroughs] input to output paths without a combinational arc [lrange $feedthroughs 0 3]"]

# ---- Summary -----------------------------------------------------------------
puts [format "  %-4s %-20s %6s %10s  %s" corner arcs count worst "at"]
foreach label [lsort -unique [lmap result $results {lindex $result 0}]] {
  set group [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 $results $label]]
  lassign [lindex $group 0] label gap pin related edge
  puts [format "  %-4s %-20s %6d %7.1f ps  %s (%s)" $corner $label [llength $group] $gap [join [concat $pin $related] " from "] $edge]
}
dict for {type count} $skipped {
  puts "  $corner not compared: $count $type"
}

finish_check "LIBERTY CHECK $corner"
