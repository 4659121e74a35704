# ==============================================================================
# settings.tcl - flow settings by stage
# ==============================================================================

# ---- Design ------------------------------------------------------------------
set design            hornpipe_mus
set lanes             4
set func_sdc          constraints/func.sdc
set sdc_helper_dir    /opt/signoff
set core_reset        rst_n
set fabric_reset      hresetn
set threads           8
set slvt_share_limit  0.25
set report_path_count 20
set clock_tree_stages {cts groute route eco final}
set build             [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set rtl_files         [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob rtl/*.v]]}]

# ---- Kit ---------------------------------------------------------------------
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef
set site            asap7sc7p5t
set tracks_tcl      $platform_dir/openRoad/make_tracks.tcl
set rc_tcl          $platform_dir/setRC.tcl
set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set clock_wire_layer M5

# Threshold flavours, as the kit names its files (LVT) and cells (L).
set flavours        {LVT L RVT R}
set macros          {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64}

# Cell libraries of one corner (SS, TT or FF) in every flavour.
proc cell_libs {corner} {
  global lib_dir flavours
  set files {}
  foreach {flavour tag} $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

set slow_libs       [cell_libs SS]
set fast_libs       [cell_libs FF]
set macro_libs      [lmap macro $macros {string cat $lib_dir/$macro.lib}]
set macro_lefs      [lmap macro $macros {string cat $lef_dir/$macro.lef}]
set cell_lefs       [lmap {flavour tag} $flavours {string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef}]

# Small cells crowd the pins of a track, DFFHQx4 has no scan twin, and scan
# flops come only from the scan swap. Latches, falling-edge and set/reset flops
# have no place in the design.
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx1_* ICGx2_* ICGx3_*}

# ---- Synthesis ---------------------------------------------------------------
set synth_effort         medium
set clock_gate_cell      ICGx4_ASAP7_75t_R
set clock_gate_min_bits  8
set synth_netlist        $build/synth.v

# ---- Floorplan ---------------------------------------------------------------
set core_utilization     0.62
set aspect_ratio         1.25
set core_margin          2.16
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         25
set macro_halo           1.0
set pin_channel          10.0
set channel_density      30
# The factor and weight macros stand this far east and west of the centre.
# Nearer the centre (12 and 36 um), the load port's wiring to the Gram banks
# crossed them and overflowed the global routes.
set band_macro_offset    60.0
set signal_layers        M2-M7
set clock_layers         M4-M7
set stream_pin_layers    {M4 M6}
set edge_pin_layer       M5
set stream_pin_pitch     0.192
set edge_pin_pitch       0.432

# Gram macros by bank, vector macros by lane bank, and the band macros.
set gram_master          fakeram_256x128
set vector_master        fakeregfile_64x64
set factor_master        fakeram7_256x32
set weight_master        fakeram7_128x64

# Instance paths of each lane's logic and of its Gram banks' logic (LANE and
# BANK stand for their indices), and how far the lane's placement region
# reaches from its tile into the band.
set lane_instances       {u_compute_core.g_lane[LANE].}
set bank_instances       {g_bank[BANK].}
set lane_region_reach    5.4
set skid_instances       u_load_port.u_skid.
set skid_region_size     24.0

# Power grid: M1/M2 rails, M8/M9 straps, stacked vias from the M2 rails to
# every M9 strap. The M9 pitch sets the length of rail between feeds. The M9
# offset keeps every strap clear of the rail ends at the macro halos: where a
# strap covers the end of a rail, the rail's stack is centred on the part of
# the rail under it, and its V8 cuts stand too close to the M8 strap's own.
set rail_width           0.018
set strap_width          1.6
set strap_spacing        1.0
set m9_strap_pitch       10.8
set m9_strap_offset      8.64
# M8 straps stand 5.4 um apart, half the M9 pitch. The vector macros' current
# then rises through twice the stacks from M5 and spreads over twice the
# straps on its way to the M9 straps. The straps can't be wider, because the
# other net's rail stacks beside them need 0.12 um of M8 spacing.
set m8_strap_width       0.24
set m8_strap_pitch       5.4
set m8_rail_offset       20
set m8_rail_spacing      5
set macro_strap_width    0.12
set macro_strap_pitch    2.16
# The vector macros draw the most current for their area. Their M5 straps
# take the next width that M5 allows (0.216 um), which holds two columns of
# cuts in each stack up to M8. At 0.312 um, with three columns, the kit's deck
# flags the middle V6 cuts (V6.M7.AUX.2).
set vector_strap_width   0.216
set via_cut_pitch        {0.114 0.114}
set rail_via_columns     2

# ---- Scan --------------------------------------------------------------------
set scan_enable          scan_en
set scan_in              scan_in
set scan_out             scan_out
set scan_chain_clocks    {clk clk clk clk clk clk clk hclk}
set scan_flop_map        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band_height     5.4

# ---- Global placement --------------------------------------------------------
set place_density        0.70
set place_seed           1

# ---- Detailed placement ------------------------------------------------------
set detail_max_displacement 50

# ---- Clock tree --------------------------------------------------------------
# LVT clock buffers keep the insertion delay within the specification's
# 380 ps.
set clock_root_buffer    BUFx24_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew       30
set clock_max_slew       60
set max_gate_levels      2
set sram_clock_port      clk
set fabric_clock_port    hclk
set clock_plan_nets      {htree_trunk_clock htree_bar_clock htree_arm_west_clock htree_arm_east_clock}
set clock_plan_layers    M6-M7
set head_gate_min_loads  16
set clock_trunk_buffer   BUFx24_ASAP7_75t_L
set clock_tap_buffer     BUFx16f_ASAP7_75t_L
set sram_clock_pins      {clk rclk wclk}
set stream_ready_port    ld_out_ready
set stream_gate_cell     ICGx4_ASAP7_75t_L
set stream_gate_buffer   BUFx12_ASAP7_75t_L

# ---- Global route ------------------------------------------------------------
set groute_adjustment    0.25
set groute_iterations    50
set keep_port_buffers    0
set port_buffer_cell     BUFx6f_ASAP7_75t_L

# ---- Detailed route ----------------------------------------------------------
set route_iterations     64
set extraction_rules     $platform_dir/rcx_patterns.rules

# ---- Timing repair -----------------------------------------------------------
# Margins in ps beyond the constraints' own uncertainty. The hold margin
# covers the few ps that flat timing in the chip reads worse than the block.
set setup_margin         0
set hold_margin          10

# A speed grade can have the ECO stage take the buffers ahead of the stream
# gates out of the routed layout.
set eco_remove_stream_gate_buffers 0

# ---- Final -------------------------------------------------------------------
# Fill comes in every flavour, since a gap takes the implant of its
# neighbours.
set fill_cells {}
foreach {flavour tag} $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# ---- ECO ---------------------------------------------------------------------
# An ECO repairs slew, capacitance and setup with margins in hand for the
# reroute and the sign-off extraction that follow, and pads hold endpoints
# that are still under the hold margin and guard after routing.
set eco_slew_margin  30
set eco_cap_margin   20
set eco_setup_margin 10
set eco_setup_rounds 2
set eco_hold_guard   0.5
set eco_hold_rounds  2
set eco_hold_cell    BUFx2_ASAP7_75t_R

# ---- Speed grade -------------------------------------------------------------
# A speed grade (FLOW_GRADE) replaces settings above, stage by stage, from a
# file of its own.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/grade_$::env(FLOW_GRADE).tcl
}

# ---- Spare cells -------------------------------------------------------------
# One module's cells (master and count), all RVT. Inputs of the gates named
# in spare_tie_high go to the module's tie-high cell, every other input to
# its tie-low cell.
set spare_prefix        spare_
set spare_cells {
  INVx2_ASAP7_75t_R   4  inv
  BUFx2_ASAP7_75t_R   2  buf
  NAND2x1_ASAP7_75t_R 2  nand2
  NOR2x1_ASAP7_75t_R  2  nor2
  AND2x2_ASAP7_75t_R  1  and2
  OR2x2_ASAP7_75t_R   1  or2
  AOI21x1_ASAP7_75t_R 1  aoi21
  OAI21x1_ASAP7_75t_R 1  oai21
  AO21x1_ASAP7_75t_R  1  ao21
  OA21x2_ASAP7_75t_R  1  oa21
  AOI22x1_ASAP7_75t_R 1  aoi22
  OAI22x1_ASAP7_75t_R 1  oai22
  AO22x1_ASAP7_75t_R  1  ao22
  XOR2x2_ASAP7_75t_R  1  xor2
  XNOR2x2_ASAP7_75t_R 1  xnor2
  SDFHx1_ASAP7_75t_R  2  flop
  ICGx4_ASAP7_75t_R   1  clock_gate
}
set spare_tie_high_cell TIEHIx1_ASAP7_75t_R
set spare_tie_low_cell  TIELOx1_ASAP7_75t_R
set spare_tie_high      {nand2 and2 aoi21 ao21 aoi22 ao22 xor2 xnor2}

# Units where fixes are likeliest get two modules each, at the two-means
# centres of their cells.
set spare_priority_units {
  job_control     {u_sequencer.u_job_control.*}
  core_registers  {u_sequencer.u_core_registers.*}
  frame_control   {u_load_port.u_frame.* eco1_u_load_port.u_frame.*}
  factor_control  {u_compute_core.u_factor_unit.* u_compute_core.u_step_control.*}
  argmax          {u_compute_core.u_argmax_tree.*}
}
set spare_priority_count 2

# Spread: a module in every grid square that holds cells, and no cell
# farther than the reach (Manhattan) from a module.
set spare_grid_pitch    21.6
set spare_reach         30.0
set spare_module_rows   4

# Hot bins of the global route: a site moves up to the shift away from a bin
# with this many gcell edges over the reserve.
set spare_hot_bin       5.4
set spare_hot_edges     8
set spare_site_step     1.08
set spare_site_shift    6.48

# Spare cells keep this far (um) from the wires of clock and port nets on
# these layers, so that their tie nets need no track of those nets.
set spare_clear_layers  {M1 M2}
set spare_wire_keep     0.1
