# ==============================================================================
# tools.mk - tool names and command lines of the flow
# ==============================================================================

# ---- Tools -------------------------------------------------------------------
SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
SIMULATOR_TOOL   := poppy
EQUIVALENCE_TOOL := eqcheck

# ---- Synthesis ---------------------------------------------------------------
# The script reads the flow settings (flow/settings.tcl).
SYNTHESIZE = $(SYNTHESIS_TOOL) --run-record $(BUILD)/synth.record.json tools/synthesize.tcl

# ---- Layout ------------------------------------------------------------------
# One stage script a run; the thread count comes from the flow settings.
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -exit

# ---- Equivalence -------------------------------------------------------------
# Proves a netlist of the flow against the RTL; the argument is the netlist.
EQUIVALENCE = tools/equivalence.sh

# ---- Versions ----------------------------------------------------------------
TOOL_VERSIONS = for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL); do \
                  $$tool --version | head -n 1; done; $(SIMULATOR_TOOL) --version | head -n 1

# ---- Solver ------------------------------------------------------------------
# The equivalence checker's SAT solver, which the ECO's comparison of two
# syntheses calls on its clauses (exit 10 with a model, 20 with a proof).
SAT_SOLVER = $(EQUIVALENCE_TOOL) sat
