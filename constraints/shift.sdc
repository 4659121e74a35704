# ==============================================================================
# shift.sdc - scan shift mode constraints (ps, fF)
# ==============================================================================

# ---- Clocks ------------------------------------------------------------------
set shift_period 10000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---- Mode --------------------------------------------------------------------
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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
# Chains 0 to 6 hold clk registers and chain 7 the hclk registers.
set core_inputs    [get_ports {ld_in_valid ld_in_data[*] ld_in_carrier[*] ld_in_first ld_out_ready res_ready
                               scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs   [get_ports {ld_in_ready ld_out_valid ld_out_data[*] ld_out_carrier[*] ld_out_first
                               res_valid res_data[*] res_last
                               scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[7]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]

# ---- Drivers and loads -------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

# ---- Port budgets ------------------------------------------------------------
# Every port has half the shift period outside the block.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set half   [expr {0.50 * $shift_period}]

set_input_delay  {*}$core   -max $half $core_inputs
set_input_delay  {*}$core   -min 0     $core_inputs
set_output_delay {*}$core   -max $half $core_outputs
set_output_delay {*}$core   -min 0     $core_outputs
set_input_delay  {*}$fabric -max $half $fabric_inputs
set_input_delay  {*}$fabric -min 0     $fabric_inputs
set_output_delay {*}$fabric -max $half $fabric_outputs
set_output_delay {*}$fabric -min 0     $fabric_outputs

# ---- Asynchronous resets -----------------------------------------------------
# rst_n and hresetn enter two-stage synchronizers in their own domains.
set_input_delay {*}$core   -max $half [get_ports rst_n]
set_input_delay {*}$core   -min 0     [get_ports rst_n]
set_input_delay {*}$fabric -max $half [get_ports hresetn]
set_input_delay {*}$fabric -min 0     [get_ports hresetn]

# Asynchronous resets: their way to the first stage is bounded by the shift period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] $shift_period
# The first stages may go metastable by design, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ---- Clock domain crossings --------------------------------------------------
# clk and hclk stay asynchronous in shift. Each chain holds one clock, so no
# shift path crosses.

# The functional crossings keep a bound of one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $shift_period
# The functional crossings keep a bound of one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $shift_period
# Asynchronous crossing into a synchronizer: hold has no meaning here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Asynchronous crossing into a synchronizer: hold has no meaning here.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
