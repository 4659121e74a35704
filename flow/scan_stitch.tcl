# ==============================================================================
# scan_stitch.tcl - scan chains stitched by placement
# ==============================================================================

source flow/common.tcl
open_checkpoint gplace

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The port that a clock net comes from, through buffers and clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [input_net $inst]
    } else {
      break
    }
  }
  return ""
}

# The loads of a net once buffers and inverters are passed.
proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal]} {
          lappend found {*}[loads [$iterm_out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# What drives a net once buffers and inverters are passed: a port name, a flop
# instance or nothing.
proc data_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list flop $inst]
    }
    if {![is_buffer $inst]} {
      break
    }
    set net [input_net $inst]
  }
  return {none ""}
}

# ---- Flops by clock ----------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $scan_chain_clocks} {
      error "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend flops $port $inst
    set clock_of($inst) $port
  }
}

# ---- Synchronizers -----------------------------------------------------------
# A first stage takes an asynchronous port or a flop of the other clock, and
# feeds one flop of its own clock and nothing else. That second stage follows
# it in the chain, so the first stage still feeds no other flop, and no chain
# ends on a first stage. Words that a synchronized flag qualifies feed logic,
# so they are no first stages.
set asynchronous_ports [list $core_reset $fabric_reset]
foreach {port members} $flops {
  foreach inst $members {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {!($kind eq "port" && $source in $asynchronous_ports)
        && !($kind eq "flop" && [info exists clock_of($source)] && $clock_of($source) ne $port)} {
      continue
    }
    set loads [loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set second [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![info exists clock_of($second)] || $clock_of($second) ne $port} {
      continue
    }
    set first_stage($inst) 1
    set second_stage($inst) $second
    set follows($second) $inst
  }
}

# ---- Order -------------------------------------------------------------------
# The flops of a clock are cut into vertical strips, one for each of its
# chains. A chain runs north through the west half of its strip and back south
# through the east half, in a serpentine over bands, so that both of its ends
# lie at the south edge near the scan ports.
proc by_location {members axis} {
  set keyed [lmap inst $members {list [lindex [$inst getLocation] $axis] $inst}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc serpentine {members direction} {
  global dbu scan_band_height
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$direction * $band}] $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
foreach {port members} $flops {
  set indices {}
  for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    if {[lindex $scan_chain_clocks $index] eq $port} {
      lappend indices $index
    }
  }
  set sorted [by_location $members 0]
  set count [llength $indices]
  set start 0
  foreach index $indices {
    set end [expr {$start + ([llength $sorted] - $start) / $count}]
    set strip [lrange $sorted $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set route [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $strip $half end] -1]]
    dict set chains $index $route
    set start $end
    incr count -1
  }
}

# A synchronizer's second stage follows its first stage, so a chain ends on a
# first stage only if its second stage is missing, which is an error.
dict for {index route} $chains {
  set order {}
  foreach inst $route {
    if {[info exists follows($inst)]} {
      continue
    }
    lappend order $inst
    if {[info exists second_stage($inst)]} {
      lappend order $second_stage($inst)
    }
  }
  if {[info exists first_stage([lindex $order end])]} {
    error "scan_stitch: chain $index would end on the synchronizer [[lindex $order end] getName]"
  }
  dict set chains $index $order
}

# ---- Stitching ---------------------------------------------------------------
# SDFH has only QN, so each link inverts; the chain order file records them.
proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set record [open $build/scan_chains.txt w]
set summary [open $build/reports/scan_chains.rpt w]
puts $summary [format "%-6s %-6s %8s" chain clock flops]
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]

  set scan_input [$block findBTerm "$scan_in\[$index\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in\[$index\]"]
    $scan_input connect $net
  }
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $net
    puts $record "$index $position [string map {\\ {}} [$inst getName]]"
    set net [output_net $inst QN "scan_link_${index}_$position"]
    incr position
  }

  # The port's output buffer is kept; its input moves from the tie cell to
  # the end of the chain.
  set scan_output [$block findBTerm "$scan_out\[$index\]"]
  set port_net [$scan_output getNet]
  set tail [driver $port_net]
  while {$tail ne "NULL" && [is_buffer [$tail getInst]]} {
    set upstream [input_net [$tail getInst]]
    set upstream_driver [driver $upstream]
    if {$upstream_driver eq "NULL" || ![is_buffer [$upstream_driver getInst]]} {
      break
    }
    set tail $upstream_driver
  }
  if {$tail eq "NULL"} {
    $scan_output disconnect
    $scan_output connect $net
  } else {
    foreach iterm [[$tail getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  puts $summary [format "%-6d %-6s %8d" $index [lindex $scan_chain_clocks $index] [llength $members]]
}
puts $summary "synchronizer first stages, each followed by its second stage: [array size first_stage]"
close $record
close $summary

# ---- Checkpoint --------------------------------------------------------------
report_stage stitch
save_checkpoint stitch
