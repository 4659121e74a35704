# ==============================================================================
# grade_1g2.tcl - settings of the 1.2 GHz speed grade
# ==============================================================================

# ---- Design ------------------------------------------------------------------
# The constraints read the core period from the environment, in every tool
# that the flow runs.
set clk_period_ps        833
set ::env(CLK_PERIOD_PS) $clk_period_ps

# ---- Kit ---------------------------------------------------------------------
# The grade keeps release 1.0's flavours, LVT and RVT. The abstract lists the
# implant layers in use, so one SLVT cell would add SLVTN and SLVTP to it,
# and it would no longer equal release 1.0's (trial G2).

# ---- Synthesis ---------------------------------------------------------------
# At medium effort synthesis missed its estimate by 38 ps and the layout
# needed 8% SLVT cells (trials G1 and G2); at high effort LVT and RVT meet.
set synth_effort         high

# ---- Floorplan ---------------------------------------------------------------
# Release 1.0's core, so that the die (194.832 x 244.080 um), pins and
# abstract stay as they are.
set frozen_core_size     {190.512 239.760}

# ---- Clock tree --------------------------------------------------------------
# The builder balances the band's branches to the lane tiles' latency with
# buffers of its own, so that the stream gates' buffer put the skid's main
# registers at 381.2 ps, over the 380 ps limit (trial G3), with 26 ps of
# enable slack to spare at the gates. The gates stay on the balanced tree.
set stream_gate_buffer   {}

# The hclk trunk is planned too (clock_tree.tcl), from the pin to the centre
# of the hclk sinks, and is routed like the clk trunk.
set hclk_trunk_buffer    BUFx24_ASAP7_75t_L
lappend clock_plan_nets  hclk_trunk_clock

# ---- Global route ------------------------------------------------------------
# Setup repair on the global routes took the buffers of five west inputs out
# (trial G3), and sign-off wants a buffer at every port.
set keep_port_buffers    1

# ---- Timing repair -----------------------------------------------------------
# Flat timing in the chip reads hold inside a block 4 to 6 ps worse than the
# block alone, and the largest gap seen between the flow's final hold and
# sign-off's is 0.9 ps (release 1.1), so 7 ps. Every ps of it at FF costs
# about two at SS on a west input, which holds the least setup slack.
set hold_margin          7
