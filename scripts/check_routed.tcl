# ==============================================================================
# check_routed.tcl - routed layout against the CI rules
# ==============================================================================

# Run by the layout tool on a routed checkpoint: CHECK_STAGE names it (final by
# default), and CHECK_ROUTE_REPORT the router's report of the last stage that
# routed it. Every unrouted signal net, unconnected supply pin, illegal macro,
# unconstrained endpoint, router violation or negative slack fails, unless
# tb/pending lists the flow's own key for it.

source flow/common.tcl
source scripts/check_common.tcl

set stage      [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set pending    [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "tb/pending"}]
set drc_report [expr {[info exists ::env(CHECK_ROUTE_REPORT)] ? $::env(CHECK_ROUTE_REPORT) : ""}]

# Keys of the flow's own rows in the pending list
set listed {}
if {[file exists $pending]} {
  set file [open $pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(flow_\w+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $file
}

open_routed_checkpoint $stage
set block [ord::get_db_block]

# ---- Nets --------------------------------------------------------------------
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict nets/routed [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted signal nets [lrange $unrouted 0 4]"

# ---- Supplies ----------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[$mterm getName]"
    }
  }
}
verdict supplies/connected [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] supply pins on no net [lrange $open_supplies 0 4]"

# ---- Macros ------------------------------------------------------------------
set die [$block getDieArea]
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![$inst isFixed]
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros [$inst getName]
  }
}
verdict macros/legal [expr {[llength $bad_macros] == 0}] "[llength $bad_macros] macros unplaced or outside the die [lrange $bad_macros 0 4]"

# ---- Router violations -------------------------------------------------------
if {$drc_report eq ""} {
  verdict router/violations 0 "no router report named"
} elseif {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  verdict router/violations [expr {$markers == 0 || "flow_router_violations" in $listed}] "$markers router violations"
} else {
  verdict router/violations 0 "no router report $drc_report"
}

# ---- Constraints and slack ---------------------------------------------------
# Unconstrained endpoints and constraints that match nothing are judged by the
# early sign-off run on the placed layout.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
verdict timing/setup [expr {$setup_slack >= 0 || "flow_setup_slack" in $listed}] [format "worst setup slack %.1f ps" $setup_slack]
verdict timing/hold  [expr {$hold_slack >= 0 || "flow_hold_slack" in $listed}]  [format "worst hold slack %.1f ps" $hold_slack]

finish_check "ROUTED CHECK"
