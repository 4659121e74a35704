# ==============================================================================
# grade_1g2.tcl - settings of the 1.2 GHz speed grade
# ==============================================================================

# ---- Design ------------------------------------------------------------------
# The constraints read the core period from the environment, in every tool
# that the flow runs.
set clk_period_ps        833
set ::env(CLK_PERIOD_PS) $clk_period_ps

# ---- Kit ---------------------------------------------------------------------
# SLVT joins the flavours of the layout's repair; synthesis keeps to LVT and
# RVT, so that SLVT stands only where placed timing needs it.
set flavours             {LVT L RVT R SLVT SL}
set slow_libs            [cell_libs SS]
set fast_libs            [cell_libs FF]
set cell_lefs            [lmap {flavour tag} $flavours {string cat $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef}]

# ---- Synthesis ---------------------------------------------------------------
set synth_dont_use       [concat $dont_use {*_ASAP7_75t_SL}]

# ---- Floorplan ---------------------------------------------------------------
# Release 1.0's core, so that the die (194.832 x 244.080 um), pins and
# abstract stay as they are.
set frozen_core_size     {190.512 239.760}

# ---- Clock tree --------------------------------------------------------------
# The hclk trunk is planned too (clock_tree.tcl), from the pin to the centre
# of the hclk sinks, and is routed like the clk trunk.
set hclk_trunk_buffer    BUFx24_ASAP7_75t_L
lappend clock_plan_nets  hclk_trunk_clock

# ---- Timing repair -----------------------------------------------------------
# The hold margin adds the largest gap seen between the flow's final hold and
# sign-off's (0.9 ps, release 1.1), rounded up.
set hold_margin          11

# ---- Final -------------------------------------------------------------------
set fill_cells {}
foreach {flavour tag} $flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
