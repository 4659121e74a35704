# ==============================================================================
# check_abutted_path.tcl - abutted stream paths between neighbors at SS
# ==============================================================================

# Run by the layout tool on a routed checkpoint (CHECK_STAGE, final by
# default) with its extracted parasitics and propagated clocks. The east
# neighbor is the same design, so each abutted path is one instance's output
# half joined to the same design's input half, and the two halves with the
# setup uncertainty must fit in the period (CHECK_PERIOD in ps, the
# constraints' clk period by default). Hold is not checked here.

source flow/common.tcl
source scripts/check_common.tcl

set stage       [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set setup_uncertainty 30.0
set worst_count 10
set path_count  100

open_routed_checkpoint $stage
verdict clocks/propagated $::clock_tree_built "checkpoint $stage"

set period [expr {[info exists ::env(CHECK_PERIOD)] ? $::env(CHECK_PERIOD) : [get_property [get_clocks clk] period]}]

# ---- Halves ------------------------------------------------------------------
# Output half: launch clock arrival, clock to output and the path to the pin,
# the latest over the pin's paths. Input half: the path from the pin and the
# setup time less the capture clock arrival, the largest over the pin's
# endpoints. Launch arrivals are late and capture arrivals early at the SS
# corner, with no reconvergence credit, because the two trees meet only
# outside the macro. Both clock pins are taken to see the same edge.
#
# Each proc returns {time pin} for the worst path, or an empty list when the
# port has no constrained path.
proc output_half {port} {
  global path_count
  set worst {}
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count $path_count -endpoint_path_count $path_count] {
    if {![$path_end is_output_delay]} {
      continue
    }
    set time [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$worst eq "" || $time > [lindex $worst 0]} {
      set worst [list $time [get_full_name [get_property $path_end startpoint]]]
    }
  }
  return $worst
}

# A path from the pin that ends at another port is a feedthrough, which has
# no input half, and is returned as such.
proc input_half {port} {
  global path_count
  set worst {}
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![$path_end is_check]} {
      return [list inf "$endpoint (feedthrough)"]
    }
    set pin_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
    set time [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $pin_arrival
                    + [sta::time_sta_ui [$path_end margin]] - [sta::time_sta_ui [$path_end target_clk_delay]]}]
    if {$worst eq "" || $time > [lindex $worst 0]} {
      set worst [list $time $endpoint]
    }
  }
  return $worst
}

# ---- Pairs -------------------------------------------------------------------
# Stream bits go east from ld_out_X to the neighbor's ld_in_X. Ready goes
# west from the neighbor's ld_in_ready to this instance's ld_out_ready.
set pairs {}
foreach port [get_ports ld_out_*] {
  set name [get_full_name $port]
  if {$name ne "ld_out_ready"} {
    lappend pairs [list stream $name [string map {ld_out_ ld_in_} $name]]
  }
}
lappend pairs [list ready ld_in_ready ld_out_ready]

set sums {}
set missing {}
foreach pair $pairs {
  lassign $pair kind out_name in_name
  set out_ports [get_ports -quiet $out_name]
  set in_ports  [get_ports -quiet $in_name]
  if {[llength $out_ports] != 1 || [llength $in_ports] != 1} {
    lappend missing "$out_name/$in_name (port)"
    continue
  }
  set out_half [output_half $out_ports]
  set in_half  [input_half $in_ports]
  if {$out_half eq ""} {
    lappend missing "$out_name (no path)"
    continue
  }
  if {$in_half eq ""} {
    lappend missing "$in_name (no path)"
    continue
  }
  set total [expr {[lindex $out_half 0] + [lindex $in_half 0] + $setup_uncertainty}]
  lappend sums [list [expr {$period - $total}] $kind $out_name $in_name $total {*}$out_half {*}$in_half]
}
verdict abutted/pairs [expr {[llength $missing] == 0}] "[llength $pairs] pairs, [llength $missing] without both halves [lrange $missing 0 3]"

# ---- Sums --------------------------------------------------------------------
puts [format "  period %.1f ps, setup uncertainty %.1f ps" $period $setup_uncertainty]
puts [format "  %8s %8s %8s %8s  %-22s %-20s %s" slack sum output input "east pin" "west pin" "launch / capture"]
set ranked [lsort -real -index 0 $sums]
set shown [lrange $ranked 0 [expr {$worst_count - 1}]]
foreach sum [lsearch -all -inline -index 1 $ranked ready] {
  if {$sum ni $shown} {
    lappend shown $sum
  }
}
foreach sum $shown {
  lassign $sum slack kind out_name in_name total out_time launch in_time capture
  puts [format "  %8.1f %8.1f %8.1f %8.1f  %-22s %-20s %s / %s" $slack $total $out_time $in_time $out_name $in_name \
    [string map {\\ ""} $launch] [string map {\\ ""} $capture]]
}

foreach kind {stream ready} {
  set group [lsearch -all -inline -index 1 $ranked $kind]
  if {[llength $group] == 0} {
    verdict abutted/$kind 0 "no $kind pair timed"
    continue
  }
  set negative 0
  foreach sum $group {
    if {[lindex $sum 0] < 0} {
      incr negative
    }
  }
  lassign [lindex $group 0] slack kind out_name in_name
  verdict abutted/$kind [expr {$negative == 0}] [format "worst slack %.1f ps (%s to %s), %d of %d pairs negative" \
    $slack $out_name $in_name $negative [llength $group]]
}

finish_check "ABUTTED PATH CHECK"
