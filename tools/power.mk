# ==============================================================================
# power.mk - simulator command line of the power activity runs
# ==============================================================================

# ---- Activity ----------------------------------------------------------------
# The final netlist, prepared as for the scan shift, runs one testbench run
# and dumps its nets. The arguments are the prepared folder, the bench's
# plusargs and the dump file. Registers start from random values (seed 1)
# because, started all unknown, the netlist never left reset and ld_in_ready
# stayed unknown.
POWER_BENCH    = tb/hornpipe_mus_tb_pkg.sv $(filter-out tb/hornpipe_mus_tb_pkg.sv,$(sort $(wildcard tb/*.sv)))
POWER_ACTIVITY = $(SIMULATE) -nospecify -initreg random:1 $(wildcard $(CELL_MODEL)/asap7sc7p5t_*.v) $(CELL_MODEL)/empty.v \
                 macros/*.v tb/scan/clock_gate_model.v $(1)/netlist.v $(POWER_BENCH) tb/power/activity_dump.sv \
                 --top hornpipe_mus_tb --top activity_dump $(2) +vcd=$(3)
