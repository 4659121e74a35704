# ==============================================================================
# scan_swap.tcl - scan flops in place of plain flops
# ==============================================================================

source flow/common.tcl
open_checkpoint floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_net [[$block findBTerm $scan_enable] getNet]
if {$scan_net eq "NULL"} {
  error "scan_swap: port $scan_enable drives no net"
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc connect {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# ---- Flops -------------------------------------------------------------------
# Each plain flop becomes the scan flop of the same drive, under the same name,
# on the same nets and in the same placement group. SI stays open until the
# chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    continue
  }
  set twin ""
  foreach {flop scan_flop} $scan_flop_map {
    if {[string match ${flop}_* $master_name]} {
      set twin [$db findMaster [string map [list $flop $scan_flop] $master_name]]
    }
  }
  if {$twin eq "" || $twin eq "NULL"} {
    error "scan_swap: no scan flop for [$inst getName] ($master_name)"
  }

  set name  [$inst getName]
  set nets  [lmap pin {D CLK QN} {net_of $inst $pin}]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach pin {D CLK QN} net $nets {
    connect $scan_inst $pin $net
  }
  connect $scan_inst SE $scan_net
  incr swapped
}

# ---- Clock gates -------------------------------------------------------------
# Every clock gate opens in shift. Gates that synthesis inferred come with SE
# tied low; their tie cells go once nothing else reads them.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set old_net [$se getNet]
  if {$old_net eq $scan_net} {
    continue
  }
  $se disconnect
  $se connect $scan_net
  incr gates
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
}

global_connect

puts "scan_swap: $swapped flops swapped, $gates clock gates tied to $scan_enable"

# ---- Checkpoint --------------------------------------------------------------
report_stage scan
save_checkpoint scan
