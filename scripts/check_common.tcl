# ==============================================================================
# check_common.tcl - verdicts and checkpoint opening of the own checks
# ==============================================================================

set failures 0

proc verdict {item passed text} {
  global failures
  if {$passed} {
    puts "PASS $item $text"
  } else {
    puts "FAIL $item $text"
    incr failures
  }
}

# The final line names the check; any failed item makes the layout tool exit 1.
proc finish_check {title} {
  global failures
  if {$failures > 0} {
    puts "$title FAIL ($failures items)"
    exit 1
  }
  puts "$title PASS"
}

# A routed checkpoint with its extracted parasitics at both corners; needs
# flow/common.tcl.
# CHECK_SPEF names other parasitics of the same layout, such as those of the
# sign-off extraction.
proc open_routed_checkpoint {stage} {
  global build
  open_checkpoint $stage
  set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/$stage.spef"}]
  if {[file exists $spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    verdict parasitics 0 "no parasitics in $spef"
  }
}
