# ==============================================================================
# func.sdc - functional mode constraints (ps, fF)
# ==============================================================================

# ---- Clocks ------------------------------------------------------------------
# A speed grade gives its core period in CLK_PERIOD_PS; 909 ps is 1.1 GHz.
set clk_period  [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 909}]
set hclk_period 2500

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---- Mode --------------------------------------------------------------------
# Scan shift is off: every scan flop takes its functional data and every clock
# gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ---- Derates -----------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---- Port groups -------------------------------------------------------------
set west_inputs    [get_ports {ld_in_valid ld_in_data[*] ld_in_carrier[*] ld_in_first}]
set west_outputs   [get_ports ld_in_ready]
set east_inputs    [get_ports ld_out_ready]
set east_outputs   [get_ports {ld_out_valid ld_out_data[*] ld_out_carrier[*] ld_out_first}]
set ahb_inputs     [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs    [get_ports {hreadyout hresp hrdata[*]}]
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]

# Chains 0 to 6 hold clk registers and chain 7 the hclk registers.
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs  [get_ports scan_in[7]]
set fabric_scan_outputs [get_ports scan_out[7]]

# ---- Drivers and loads -------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [concat $west_outputs $east_outputs]
set_load 10 [concat $ahb_outputs $result_outputs $core_scan_outputs $fabric_scan_outputs]

# ---- Port budgets ------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# West and east ports abut the neighbouring instances. The path from one skid
# register to the next must fit in one period, so the outside half is given
# 65% of it, which is tighter than the 35% external delay of the specification.
set abutted [expr {0.65 * $clk_period}]
set_input_delay  {*}$core -max $abutted [concat $west_inputs $east_inputs]
set_input_delay  {*}$core -min 0        [concat $west_inputs $east_inputs]
set_output_delay {*}$core -max $abutted [concat $west_outputs $east_outputs]
set_output_delay {*}$core -min 0        [concat $west_outputs $east_outputs]

set south [expr {0.50 * $clk_period}]
set_input_delay  {*}$core -max $south [concat $result_inputs $core_scan_inputs]
set_input_delay  {*}$core -min 0      [concat $result_inputs $core_scan_inputs]
set_output_delay {*}$core -max $south [concat $result_outputs $core_scan_outputs]
set_output_delay {*}$core -min 0      [concat $result_outputs $core_scan_outputs]

set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

set fabric_south [expr {0.50 * $hclk_period}]
set_input_delay  {*}$fabric -max $fabric_south $fabric_scan_inputs
set_input_delay  {*}$fabric -min 0             $fabric_scan_inputs
set_output_delay {*}$fabric -max $fabric_south $fabric_scan_outputs
set_output_delay {*}$fabric -min 0             $fabric_scan_outputs

# ---- Asynchronous resets -----------------------------------------------------
# rst_n and hresetn are asynchronous at the pins and enter two-stage
# synchronizers in their own domains.
set_input_delay {*}$core   -max $south        [get_ports rst_n]
set_input_delay {*}$core   -min 0             [get_ports rst_n]
set_input_delay {*}$fabric -max $fabric_south [get_ports hresetn]
set_input_delay {*}$fabric -min 0             [get_ports hresetn]

# Asynchronous core reset: the synchronizer takes it at any phase, so the bound
# only keeps its way to the first stage short; it spans two periods because it
# counts from the input delay above.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {2 * $clk_period}]
# Asynchronous fabric reset: bounded the same way, by two fabric periods.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] [expr {2 * $hclk_period}]
# The first stages may go metastable by design, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ---- Clock domain crossings --------------------------------------------------
# clk and hclk are asynchronous. Every crossing ends in a synchronizer or in a
# word that a synchronized flag qualifies.

# One core period bounds the crossing, which keeps Gray pointer bits within one capture edge.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
# One core period bounds the crossing, which keeps Gray pointer bits within one capture edge.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# Asynchronous crossing into a synchronizer: hold has no meaning here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous crossing into a synchronizer: hold has no meaning here.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
