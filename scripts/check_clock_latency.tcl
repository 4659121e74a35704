# ==============================================================================
# check_clock_latency.tcl - clock insertion delay at the SS corner
# ==============================================================================

# Run by the layout tool on a routed checkpoint (CHECK_STAGE, final by
# default) with its extracted parasitics and propagated clocks. Every register
# and SRAM clock pin is traced back to its clock port, and its rising arrival
# at the SS corner (late, with the constraints' derate) is held to the limit
# (CHECK_LATENCY_LIMIT in ps, the specification's 380 ps by default). The
# arrival counts from the clock edge at the driving cell of the constraints,
# so it includes that cell's delay into the port.

source flow/common.tcl
source scripts/check_common.tcl

set stage         [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set latency_limit [expr {[info exists ::env(CHECK_LATENCY_LIMIT)] ? $::env(CHECK_LATENCY_LIMIT) : 380.0}]
set checked_clocks {clk hclk}
set worst_count    10

open_routed_checkpoint $stage
set block [ord::get_db_block]
verdict clocks/propagated $::clock_tree_built "checkpoint $stage"

# A bad input for the spare rule below: CHECK_RENAME_NET renames one net
# (old and new name) in this session alone.
if {[info exists ::env(CHECK_RENAME_NET)]} {
  lassign $::env(CHECK_RENAME_NET) old_name new_name
  [$block findNet $old_name] rename $new_name
}

# Spare flip-flops have their clock pins tied low and join no tree. A
# register counts as spare only by its name and with its clock pin on a
# tie-low net of the spare modules.
proc is_tied_spare {inst} {
  global spare_prefix
  if {![string match ${spare_prefix}* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [string match ${spare_prefix}*_tie_low [$net getName]]}
}

# ---- Clock paths -------------------------------------------------------------
# The driver of a clock net is followed through the tree's buffers and
# inverters and through clock gates (counted) to a port. Any other driver
# ends the trace with its cell name in place of the port.
proc clock_source {net} {
  global sources
  set name [$net getName]
  if {[info exists sources($name)]} {
    return $sources($name)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set result [list [[lindex $bterms 0] getName] 0]
  } else {
    set result [list "undriven net $name" 0]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lassign [clock_source [[$inst findITerm CLK] getNet]] port levels
        set result [list $port [expr {$levels + 1}]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set result [clock_source [$input getNet]]
          }
        }
      } else {
        set result [list "[$inst getName] ($master)" 0]
      }
    }
  }
  set sources($name) $result
  return $result
}

# ---- Sinks -------------------------------------------------------------------
# Registers (clock gates excluded) and SRAM macros, with their latency.
set sinks {}
set untraced {}
set unclocked {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock]) || [string match ICG* [$master getName]]} {
    continue
  }
  if {[is_tied_spare $inst]} {
    incr spares
    continue
  }
  set kind [expr {[$master isBlock] ? "sram" : "register"}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {!($pin_name eq "CLK" || ($kind eq "sram" && $pin_name in $sram_clock_pins)) || [$iterm getNet] eq "NULL"} {
      continue
    }
    set full_name "[$inst getName]/$pin_name"
    set shown [string map {\\ ""} $full_name]
    lassign [clock_source [$iterm getNet]] port levels
    if {$port ni $checked_clocks} {
      lappend untraced "$shown from $port"
      continue
    }
    set pins [get_pins -quiet $full_name]
    set arrival [expr {[llength $pins] == 1 ? [get_property $pins arrival_max_rise] : ""}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $shown
      continue
    }
    lappend sinks [list $arrival $port $kind $levels $shown]
  }
}
verdict sinks/traced [expr {[llength $untraced] == 0}] "[llength $untraced] clock pins reach no clock port through buffers and gates, $spares tied spares apart [lrange $untraced 0 2]"
verdict sinks/timed [expr {[llength $unclocked] == 0}] "[llength $unclocked] clock pins without a clock arrival [lrange $unclocked 0 2]"

# ---- Latency by clock --------------------------------------------------------
puts [format "  %-6s %-9s %6s %8s %8s %8s %8s  %s" clock sinks count min mean max skew "gate levels (pins)"]
foreach clock $checked_clocks {
  set clock_sinks [lsort -real -index 0 [lsearch -all -inline -index 1 $sinks $clock]]
  if {[llength $clock_sinks] == 0} {
    verdict latency/$clock 0 "no register or SRAM clock pin traced to $clock"
    continue
  }
  foreach kind {all register sram} {
    set group [expr {$kind eq "all" ? $clock_sinks : [lsearch -all -inline -index 2 $clock_sinks $kind]}]
    if {[llength $group] == 0} {
      continue
    }
    set latencies [lmap sink $group {lindex $sink 0}]
    set histogram {}
    foreach sink $group {
      dict incr histogram [lindex $sink 3]
    }
    set levels [join [lmap level [lsort -integer [dict keys $histogram]] {string cat $level " (" [dict get $histogram $level] ")"}] ", "]
    set low  [lindex $latencies 0]
    set high [lindex $latencies end]
    puts [format "  %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $kind [llength $group] \
      $low [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] $high [expr {$high - $low}] $levels]
  }

  # Driving cell and port wire, part of every figure above
  set port_net [[$block findBTerm $clock] getNet]
  set root 0.0
  foreach iterm [$port_net getITerms] {
    set root [expr {max($root, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise])}]
  }
  puts [format "  %-6s arrival at the root buffer input %.1f ps (included)" $clock $root]

  set worst [lindex $clock_sinks end]
  set over 0
  foreach sink $clock_sinks {
    if {[lindex $sink 0] > $latency_limit} {
      incr over
    }
  }
  verdict latency/$clock [expr {$over == 0}] [format "worst %.1f ps at %s (gate levels %d), %d of %d sinks above %.1f ps" \
    [lindex $worst 0] [lindex $worst 4] [lindex $worst 3] $over [llength $clock_sinks] $latency_limit]
}

# ---- Worst sinks -------------------------------------------------------------
puts [format "  %-6s %8s %-9s %6s  %s" clock latency sink gates pin]
foreach sink [lrange [lsort -real -decreasing -index 0 $sinks] 0 [expr {$worst_count - 1}]] {
  lassign $sink arrival clock kind levels full_name
  puts [format "  %-6s %8.1f %-9s %6d  %s" $clock $arrival $kind $levels $full_name]
}

finish_check "CLOCK LATENCY CHECK"
