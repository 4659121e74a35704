# ==============================================================================
# layout_image.tcl - picture of a layout from its DEF
# ==============================================================================

source flow/settings.tcl

set def   $::env(IMAGE_DEF)
set image $::env(IMAGE_PNG)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

# ---- Display -----------------------------------------------------------------
# Supply straps, regions, blockages and names hide the cells. Signal and clock
# wiring is drawn only where IMAGE_WIRES is 1.
set hidden {Nets/Power Nets/Ground Shape\ Types/Routing/Vias Misc/Regions Misc/Instances/Names Misc/Instances/Pins Blockages/Placement}
if {!([info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES))} {
  lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $image
