# ==============================================================================
# floorplan.tcl - die, macros, pins, taps and power grid
# ==============================================================================

source flow/common.tcl

# ---- Netlist -----------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design $design
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Round a length to a whole number of grid steps.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# ---- Core size ---------------------------------------------------------------
# Flops count at the size of their scan twins, which replace them in the next
# stage. Taps are estimated at two a row per tap pitch, plus the end caps.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  foreach {flop twin} $scan_flop_map {
    if {[string match ${flop}_* $name]} {
      set master [$db findMaster [string map [list $flop $twin] $name]]
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set tap_area   [master_area [$db findMaster $tap_cell]]
set row_height [expr {[[$db findMaster $tap_cell] getHeight] / double($dbu)}]
# Core sides keep the site grid and the M4/M5 pitch (0.432 um) and whole sets
# of eight rows (2.16 um), on which the M4 pins of the macros meet their tracks.
set x_step     0.432
set y_step     2.16
set taps       0.0
for {set pass 0} {$pass < 2} {incr pass} {
  # Die height is aspect_ratio times die width, core area is A:
  # aspect W^2 + 2 margin (aspect - 1) W - A = 0.
  set core_needed [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
  set linear      [expr {2.0 * $core_margin * ($aspect_ratio - 1.0)}]
  set core_width  [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect_ratio * $core_needed)) / (2.0 * $aspect_ratio)}]
  set core_height [expr {$aspect_ratio * $core_width + $linear}]
  set taps        [expr {$core_height / $row_height * (ceil($core_width / (2.0 * $tap_distance)) + 2)}]
}
set core_width  [snap $core_width $x_step]
set core_height [snap $core_height $y_step]
# A speed grade keeps the frozen outline of release 1.0 (frozen_core_size).
if {[info exists frozen_core_size]} {
  lassign $frozen_core_size core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# ---- Macro placement ---------------------------------------------------------
set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]
set center_x    [expr {$core_margin + $core_width / 2.0}]

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc master_size {master_name} {
  global db dbu
  set master [$db findMaster $master_name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Orientation R0 has the pins on the west edge, MY on the east edge.
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set grams   [instances_of $gram_master]
set vectors [instances_of $vector_master]
set factor  [instances_of $factor_master]
set weight  [instances_of $weight_master]
if {[llength $grams] != 8 || [llength $vectors] != 8 || [llength $factor] != 1 || [llength $weight] != 1} {
  error "floorplan: expected 8 Gram, 8 vector, 1 factor and 1 weight macro"
}

lassign [master_size $gram_master]   gram_width   gram_height
lassign [master_size $vector_master] vector_width vector_height
lassign [master_size $factor_master] factor_width factor_height
lassign [master_size $weight_master] weight_width weight_height

# Lane tiles: this arrangement serves four lanes. Lanes 0 and 1 stand in the
# north row and lanes 2 and 3 in the south row, each between the Gram macros
# of its own two banks (bank l west of lane l, bank l + 4 east of it). A row
# reads west to east: Gram (MY), lane, Gram (R0), Gram (MY), lane, Gram (R0),
# so that every Gram pin edge faces its own lane's logic.
if {$lanes != 4} {
  error "floorplan: the lane tiles are laid out for 4 lanes, not $lanes"
}
set band_bottom [expr {$core_bottom + $gram_height}]
set band_top    [expr {$core_top - $gram_height}]

# The centre pair stands back to back on the site grid; the outer macros
# touch the core's west and east edges.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set middle     [snap $center_x $site_width]
set gram_x [list \
  $core_left \
  [expr {$middle - $gram_width}] \
  $middle \
  [expr {floor(($core_right - $gram_width) / $site_width + 1e-6) * $site_width}]]
set gram_orientation {MY R0 MY R0}
set tiles [list \
  [list [expr {$core_left + $gram_width}] [lindex $gram_x 1]] \
  [list [expr {$middle + $gram_width}] [lindex $gram_x 3]]]
set tile_width [expr {[lindex $tiles 0 1] - [lindex $tiles 0 0]}]
if {$tile_width < 2 * ($vector_width + $pin_channel) || $band_top - $band_bottom < $factor_height} {
  error "floorplan: core of $core_width x $core_height um leaves no room for lane tiles and the band"
}

# Gram bank of each slot: slots 0 to 3 west to east in the north row, 4 to 7
# in the south row.
proc bank_of_slot {slot} {
  set lane [expr {2 * ($slot / 4) + ($slot % 4) / 2}]
  return [expr {$lane + 4 * ($slot % 2)}]
}

set m4_pitch 0.048
for {set slot 0} {$slot < 8} {incr slot} {
  set bank [bank_of_slot $slot]
  if {$slot < 4} {
    set y_gram [expr {$core_top - $gram_height}]
  } else {
    set y_gram $core_bottom
  }
  place_at [lindex $grams $bank] [lindex $gram_x [expr {$slot % 4}]] $y_gram [lindex $gram_orientation [expr {$slot % 4}]]
}
# A lane's two vector macros stand back to back at the middle of its tile on
# the band side, pins facing out into the lane logic.
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [lindex $tiles [expr {$lane % 2}]] x1 x2
  set tile_middle [snap [expr {($x1 + $x2) / 2.0}] $site_width]
  if {$lane < 2} {
    set y_vector $band_top
  } else {
    set y_vector [expr {floor(($band_bottom - $vector_height) / $m4_pitch) * $m4_pitch}]
  }
  place_at [lindex $vectors $lane]                   [expr {$tile_middle - $vector_width}] $y_vector R0
  place_at [lindex $vectors [expr {$lane + $lanes}]] $tile_middle                          $y_vector MY
}

# Band: the factor macro east of centre facing west, the weight macro west of
# centre facing east, both centred on the band.
set band_center [expr {($band_bottom + $band_top) / 2.0}]
place_at [lindex $factor 0] \
  [snap [expr {$middle + $band_macro_offset}] $site_width] \
  [expr {round(($band_center - $factor_height / 2.0) / $m4_pitch) * $m4_pitch}] R0
place_at [lindex $weight 0] \
  [snap [expr {$middle - $band_macro_offset - $weight_width}] $site_width] \
  [expr {round(($band_center - $weight_height / 2.0) / $m4_pitch) * $m4_pitch}] MY

# ---- Lane regions ------------------------------------------------------------
# Each lane's cells, its gain pipe and the logic of its two Gram banks with
# them, are held to its own tile, widened into the band by lane_region_reach.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  lassign [lindex $tiles [expr {$lane % 2}]] x1 x2
  if {$lane < 2} {
    set y1 [expr {$band_top - $lane_region_reach}]
    set y2 $core_top
  } else {
    set y1 $core_bottom
    set y2 [expr {$band_bottom + $lane_region_reach}]
  }
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  set group [odb::dbGroup_create $region lane_$lane]
  set prefixes [list [string map [list LANE $lane] $lane_instances]]
  for {set bank $lane} {$bank < 8} {incr bank $lanes} {
    lappend prefixes [string map [list BANK $bank] $bank_instances]
  }
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "floorplan: no cells match $prefixes for lane $lane"
  }
}

# Synthesis moves some of a lane's gates into the module above it. A free cell
# joins the lane that holds most of the cells on its nets, if that lane holds
# at least three quarters of them; nets of more than 32 pins do not count.
proc lane_of_neighbours {inst} {
  set votes {}
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      incr total
      set group [$neighbour getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  foreach {name count} $votes {
    if {$count * 4 >= $total * 3} {
      return $name
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [lane_of_neighbours $inst]
  if {$name ne ""} {
    [$block findGroup $name] addInst $inst
  }
}

# ---- Skid register -----------------------------------------------------------
# The skid register is held to a square at the band centre. Left free, its
# bits spread over 100 um of the band, the registers behind one stream clock
# gate lay up to 40 um apart, and the tree builder put two buffer levels
# below the gate, which made them the latest clk sinks (376.8 ps at SS, run
# S2). The placer keeps other cells out of the square, so it is sized for the
# skid register alone (244 um2 of cells).
set region [odb::dbRegion_create $block skid]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [to_dbu [expr {$middle - $skid_region_size / 2.0}]] [to_dbu [expr {$band_center - $skid_region_size / 2.0}]] \
  [to_dbu [expr {$middle + $skid_region_size / 2.0}]] [to_dbu [expr {$band_center + $skid_region_size / 2.0}]]
set group [odb::dbGroup_create $region skid]
foreach inst [$block getInsts] {
  if {[string first $skid_instances [$inst getName]] == 0} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  error "floorplan: no cells match $skid_instances"
}

# ---- Keep-outs and channels --------------------------------------------------
# A hard halo keeps rows off every macro edge. In front of each pin edge a
# channel holds cells at low density, which leaves room for hold buffers on the
# macro inputs.
foreach inst [concat $grams $vectors $factor $weight] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set channel [list [expr {max($core_left, $x1 - $pin_channel)}] $y1 $x1 $y2]
  } else {
    set channel [list $x2 $y1 [expr {min($core_right, $x2 + $pin_channel)}] $y2]
  }
  create_blockage -region $channel -max_density $channel_density
}

# The write data of the four centre Gram macros runs from the load port up and
# down the channels in front of their pins. Where these channels cross the
# band, dense band logic choked the first global routes, so the channels go on
# through the band at the same low density.
foreach x [list [expr {[lindex $gram_x 1] - $pin_channel}] [expr {[lindex $gram_x 2] + $gram_width}]] {
  create_blockage -region [list $x $band_bottom [expr {$x + $pin_channel}] $band_top] -max_density $channel_density
}

# ---- Rows and taps -----------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---- Pins --------------------------------------------------------------------
# West and east: the load stream within the band, alternately on M4 and M6.
# Each ld_in_ port has its ld_out_ partner at the same offset and layer.
proc port_names {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_offset {layer axis} {
  global block
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "y"} {
    return [list [lindex [$grid getGridPatternY 0] 0] [lindex [$grid getGridPatternY 0] 2]]
  }
  return [list [lindex [$grid getGridPatternX 0] 0] [lindex [$grid getGridPatternX 0] 2]]
}

set west_ports [port_names {ld_in_*}]
set east_ports [lmap name $west_ports {string map {ld_in_ ld_out_} $name}]
set layer_count [llength $stream_pin_layers]
for {set index 0} {$index < [llength $west_ports]} {incr index} {
  set layer    [lindex $stream_pin_layers [expr {$index % $layer_count}]]
  set rank     [expr {$index / $layer_count}]
  set per_layer [expr {([llength $west_ports] + $layer_count - 1 - $index % $layer_count) / $layer_count}]
  lassign [track_offset $layer y] origin step
  set y [expr {$band_center + ($rank - ($per_layer - 1) / 2.0) * $stream_pin_pitch * $layer_count}]
  set y [expr {(round(($y * $dbu - $origin) / double($step)) * $step + $origin) / double($dbu)}]
  place_pin -pin_name [lindex $west_ports $index] -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $east_ports $index] -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# North: AHB-Lite at the centre. South: the result stream west of centre and
# clocks, resets and scan east of it, with the clock pins in the middle.
set north_ports [port_names {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*}]
set clock_ports {clk hclk}
set result_ports [port_names {res_*}]
set control_ports [port_names {rst_n hresetn scan_*}]

proc place_row {names edge_y first_x direction} {
  global edge_pin_layer edge_pin_pitch dbu
  lassign [track_offset $edge_pin_layer x] origin step
  set x $first_x
  foreach name $names {
    set snapped [expr {(round(($x * $dbu - $origin) / double($step)) * $step + $origin) / double($dbu)}]
    place_pin -pin_name $name -layer $edge_pin_layer -location [list $snapped $edge_y] -force_to_die_boundary
    set x [expr {$x + $direction * $edge_pin_pitch}]
  }
}

set die_center [expr {$die_width / 2.0}]
place_row $north_ports $die_height [expr {$die_center - ([llength $north_ports] - 1) / 2.0 * $edge_pin_pitch}] 1
place_row $clock_ports 0 [expr {$die_center - $edge_pin_pitch / 2.0}] 1
place_row [lreverse $result_ports] 0 [expr {$die_center - 1.5 * $edge_pin_pitch}] -1
place_row $control_ports 0 [expr {$die_center + 1.5 * $edge_pin_pitch}] 1

# ---- Power grid --------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Via arrays at pdngen's own cut pitch break the kit's spacing rules on V6
# and V8, so every stack through them takes a wider pitch. A stack from a rail
# to an M9 strap is held to a few columns of cuts: as wide as the strap, its
# pads on M4 and M6 at every row took the horizontal tracks of the band under
# each strap, where global routes overflowed.
# Rails reach the M9 straps through stacked vias. The M8 straps are narrow
# and lie on rails of their own net, clear of the other net's stacks, and form
# a grid of their own, built after the rails: the channel repair of a grid
# takes a strap layer that runs along the rails for a missing connection.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $via_cut_pitch -max_columns $rail_via_columns

# An M8 strap lies on a rail of its own net, so the rails' stacks pass its
# crossings with the M9 straps. Its own M8-M9 vias take the same single row
# and columns as those stacks and coincide with their cuts; a wider array put
# cuts beside them at less than the V8 spacing.
define_pdn_grid -name mesh -voltage_domains CORE -pins {M8}
add_pdn_stripe -grid mesh -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset [expr {$m8_rail_offset * $row_height}] \
  -spacing [expr {$m8_rail_spacing * $row_height - $m8_strap_width}]
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $via_cut_pitch -max_rows 1 -max_columns $rail_via_columns

# Each SRAM has its supply pins on M4. M5 straps across the macro join them
# to the M8 straps above. The vector macros have wider straps of their own.
define_pdn_grid -name vector -voltage_domains CORE -macro -cells $vector_master -halo $macro_halo
add_pdn_stripe -grid vector -layer M5 -width $vector_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid vector -layers {M4 M5}
add_pdn_connect -grid vector -layers {M5 M8} -cut_pitch $via_cut_pitch

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsearch -all -inline -exact -not $macros $vector_master] -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $via_cut_pitch

pdngen

# ---- Checkpoint --------------------------------------------------------------
report_stage floorplan
save_checkpoint floorplan
