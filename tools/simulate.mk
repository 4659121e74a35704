# ==============================================================================
# simulate.mk - simulator command lines of the scan and reset checks
# ==============================================================================

# ---- Simulator ---------------------------------------------------------------
# Four-state; compiles and runs in one call and exits with 1 on $error,
# $fatal or a failed assertion.
SIMULATE   = $(SIMULATOR_TOOL) sim --threads 4
CELL_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# ---- Scan shift --------------------------------------------------------------
# The argument is the folder that scripts/scan_shift_setup.py filled.
SCAN_SHIFT = $(SIMULATE) -nospecify $(wildcard $(CELL_MODEL)/asap7sc7p5t_*.v) $(CELL_MODEL)/empty.v \
             macros/*.v tb/scan/clock_gate_model.v $(1)/netlist.v tb/scan/scan_shift_tb.sv \
             --top scan_shift_tb +chains=$(1)/chains.txt

# ---- Reset -------------------------------------------------------------------
# The argument is the list of RTL files; the clock gates take the kit's model.
RESET_XCHECK = $(SIMULATE) -nospecify $(1) macros/*.v $(CELL_MODEL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               tb/reset/reset_xcheck_tb.sv --top reset_xcheck_tb

# ---- Reset on the final netlist ----------------------------------------------
# The argument is the netlist from scripts/reset_netlist_setup.py. Three
# threads are enough for this short run.
RESET_XCHECK_NETLIST = $(SIMULATOR_TOOL) sim --threads 3 -nospecify $(wildcard $(CELL_MODEL)/asap7sc7p5t_*.v) $(CELL_MODEL)/empty.v \
                       macros/*.v tb/scan/clock_gate_model.v tb/reset/handshake_scan_flop.v $(1) \
                       tb/reset/reset_xcheck_tb.sv --top reset_xcheck_tb +stitched
