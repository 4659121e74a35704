# ==============================================================================
# Makefile - build of the Hornpipe-MUS macro
# ==============================================================================

include tools/tools.mk
include tools/simulate.mk

DESIGN    := hornpipe_mus
BUILD     ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
export BUILD RTL_FILES FLOW_GRADE

.PHONY: all synth floorplan scan gplace stitch place cts groute route eco final images early equivalence fold_gate_copies_fails \
        check_floorplan check_floorplan_fails check_routed check_routed_fails vt_share vt_share_fails \
        model_check bench ci ci_checks signoff check_clock_latency check_clock_latency_fails \
        check_abutted_path check_abutted_path_fails scan_shift scan_shift_fails reset_xcheck check_clock_latency_signoff \
        reset_xcheck_fails reset_handshake_proof reset_handshake_proof_fails reset_xcheck_netlist \
        reset_xcheck_netlist_fails idle_power idle_power_fails path_classes tool_versions clean FORCE
.DELETE_ON_ERROR:
SHELL := /bin/bash

all: final

# A layout made elsewhere (FROZEN_LAYOUT=1, such as an ECO's) is taken as
# it stands, and the flow's stages are not rules then.
ifeq ($(FROZEN_LAYOUT),)

# ---- Stage inputs ------------------------------------------------------------
# A stage runs again when the content of its inputs changes: their checksums,
# with the settings of the stage, go into a stamp that is rewritten only when
# it differs.
settings = awk '/^\# ---- /{keep = /Design|Kit|$(1)/} keep' flow/settings.tcl

grade_inputs     := $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl)
layout_inputs    := tools/tools.mk flow/common.tcl constraints/func.sdc $(grade_inputs)
synth_inputs     := tools/tools.mk tools/synthesize.tcl constraints/func.sdc $(grade_inputs)
floorplan_inputs := $(layout_inputs) flow/floorplan.tcl $(BUILD)/synth.v
scan_inputs      := $(layout_inputs) flow/scan_swap.tcl $(BUILD)/floorplan.odb
gplace_inputs    := $(layout_inputs) flow/global_place.tcl $(BUILD)/scan.odb
stitch_inputs    := $(layout_inputs) flow/scan_stitch.tcl $(BUILD)/gplace.odb
place_inputs     := $(layout_inputs) flow/detail_place.tcl $(BUILD)/stitch.odb
cts_inputs       := $(layout_inputs) flow/clock_tree.tcl $(BUILD)/place.odb
groute_inputs    := $(layout_inputs) flow/global_route.tcl $(BUILD)/cts.odb
route_inputs     := $(layout_inputs) flow/detail_route.tcl $(BUILD)/groute.odb
eco_inputs       := $(layout_inputs) flow/eco.tcl $(BUILD)/route.odb
final_inputs     := $(layout_inputs) flow/final.tcl $(BUILD)/eco.odb

synth_section     := Synthesis
floorplan_section := Floorplan
scan_section      := Scan
gplace_section    := Global placement
stitch_section    := Scan
place_section     := Detailed placement|Timing repair
cts_section       := Clock tree|Timing repair|Detailed placement
groute_section    := Global route|Timing repair|Detailed placement
route_section     := Global route|Detailed route
eco_section       := Global route|Timing repair|Detailed placement|Detailed route
final_section     := Final|Detailed route

$(BUILD)/synth.inputs: FORCE
$(BUILD)/floorplan.inputs: FORCE | $(BUILD)/synth.v
$(BUILD)/scan.inputs: FORCE | $(BUILD)/floorplan.odb
$(BUILD)/gplace.inputs: FORCE | $(BUILD)/scan.odb
$(BUILD)/stitch.inputs: FORCE | $(BUILD)/gplace.odb
$(BUILD)/place.inputs: FORCE | $(BUILD)/stitch.odb
$(BUILD)/cts.inputs: FORCE | $(BUILD)/place.odb
$(BUILD)/groute.inputs: FORCE | $(BUILD)/cts.odb
$(BUILD)/route.inputs: FORCE | $(BUILD)/groute.odb
$(BUILD)/eco.inputs: FORCE | $(BUILD)/route.odb
$(BUILD)/final.inputs: FORCE | $(BUILD)/eco.odb

$(BUILD)/%.inputs:
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs) $(if $(filter synth,$*),$(RTL_FILES)); \
	   $(call settings,$($*_section)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---- Stages ------------------------------------------------------------------
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -n 20 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_units.rpt

floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
gplace: $(BUILD)/gplace.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/place.odb doc/placement.png

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -n 20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(LAYOUT) -log $(BUILD)/scan.log flow/scan_swap.tcl > /dev/null || { tail -n 20 $(BUILD)/scan.log; exit 1; }

$(BUILD)/gplace.odb: $(BUILD)/gplace.inputs
	$(LAYOUT) -log $(BUILD)/gplace.log flow/global_place.tcl > /dev/null || { tail -n 20 $(BUILD)/gplace.log; exit 1; }

$(BUILD)/stitch.odb: $(BUILD)/stitch.inputs
	$(LAYOUT) -log $(BUILD)/stitch.log flow/scan_stitch.tcl > /dev/null || { tail -n 20 $(BUILD)/stitch.log; exit 1; }

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(LAYOUT) -log $(BUILD)/place.log flow/detail_place.tcl > /dev/null || { tail -n 20 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/reports/place.rpt

cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.gds doc/layout.png doc/congestion.png

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(LAYOUT) -log $(BUILD)/cts.log flow/clock_tree.tcl > /dev/null || { tail -n 20 $(BUILD)/cts.log; exit 1; }
	@cat $(BUILD)/reports/cts.rpt

$(BUILD)/groute.odb: $(BUILD)/groute.inputs
	$(LAYOUT) -log $(BUILD)/groute.log flow/global_route.tcl > /dev/null || { tail -n 20 $(BUILD)/groute.log; exit 1; }
	@cat $(BUILD)/reports/groute.rpt

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(LAYOUT) -log $(BUILD)/route.log flow/detail_route.tcl > /dev/null || { tail -n 20 $(BUILD)/route.log; exit 1; }
	@cat $(BUILD)/reports/route.rpt

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(LAYOUT) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null || { tail -n 20 $(BUILD)/eco.log; exit 1; }
	@cat $(BUILD)/reports/eco.rpt

$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(LAYOUT) -log $(BUILD)/final.log flow/final.tcl > /dev/null || { tail -n 20 $(BUILD)/final.log; exit 1; }
	@cat $(BUILD)/reports/final.rpt

endif

# ---- GDS ---------------------------------------------------------------------
# KLayout streams the final DEF and merges the kit's cell layouts; the SRAM
# abstracts have no layout in the kit and stay empty.
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 || { tail -n 20 $(BUILD)/gds.log; exit 1; }

# ---- Pictures ----------------------------------------------------------------
# openroad draws the layout; the colours are then reduced to keep the file
# small enough to commit.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
picture = IMAGE_DEF=$(1) IMAGE_PNG=$(BUILD)/$(notdir $(2)) IMAGE_WIRES=$(3) $(PICTURE) scripts/layout_image.tcl > $(BUILD)/$(basename $(notdir $(2))).log 2>&1 \
          && magick $(BUILD)/$(notdir $(2)) -colors 16 -strip $(2)

images: doc/placement.png doc/layout.png doc/congestion.png

doc/placement.png: $(BUILD)/place.odb scripts/layout_image.tcl
	$(call picture,$(BUILD)/place.def,$@,0)

doc/layout.png: $(BUILD)/final.odb scripts/layout_image.tcl
	$(call picture,$(BUILD)/final.def,$@,1)

# The global route's edges over the routing reserve, after its repair
doc/congestion.png: $(BUILD)/groute.odb scripts/congestion_image.py
	$(PYTHON_EXE) scripts/congestion_image.py $(BUILD)/groute.def $(BUILD)/reports/groute_congestion.rpt $(BUILD)/congestion.png 480 \
	  && magick $(BUILD)/congestion.png -colors 16 -strip $@

# ---- Equivalence -------------------------------------------------------------
# The final netlist, scan chains stitched, against the RTL.
equivalence: $(BUILD)/final.odb
	$(EQUIVALENCE) $(BUILD)/final.v

# Folding the clock gate copies must refuse a copy whose enable is not its
# gate's.
fold_gate_copies_fails: $(BUILD)/final.odb
	@perl -0pe 's/(clone_1_u_compute_core_u_lane_gate_u_icg \([^;]*?\.ENA\()[^)]*/$${1}scan_en/s or die "copy not found\n"' \
	  $(BUILD)/final.v > $(BUILD)/fold_bad_enable.v
	@python3 scripts/fold_gate_copies.py $(BUILD)/fold_bad_enable.v $(BUILD)/fold_bad_enable_out.v > $(BUILD)/fold_bad_enable.log 2>&1; \
	 status=$$?; cat $(BUILD)/fold_bad_enable.log; \
	 test $$status -eq 1 && grep -q '^copy clone_1_u_compute_core_u_lane_gate_u_icg: ENA reaches scan_en' $(BUILD)/fold_bad_enable.log

# ---- Early sign-off ----------------------------------------------------------
# A build of a patched copy names its own sign-off configuration.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# ---- Floorplan check ---------------------------------------------------------
# The design is held to the floorplan and scan targets at the start (after the
# scan swap) and placed; the check must also fail on a floorplan that breaks
# its rules.
check_floorplan: $(BUILD)/scan.odb $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/scan.def CHECK_STAGE=start $(LAYOUT) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/place.def CHECK_STAGE=placed $(LAYOUT) scripts/check_floorplan.tcl

# Only a verdict of FAIL with the planted faults found counts; a crash does not.
check_floorplan_fails:
	@mkdir -p $(BUILD)
	@CHECK_DEF=tests/cases/bad_floorplan.def $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_bad_floorplan.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|PASS) |CHECK' $(BUILD)/check_bad_floorplan.log; \
	 for item in outline/aspect macros/gram_rows macros/vector_side macros/vector_lane pins/sides pins/pairs pins/clocks scan/chains; do \
	   grep -q "^FAIL $$item " $(BUILD)/check_bad_floorplan.log || { echo "not detected: $$item"; exit 1; }; \
	 done; \
	 test $$status -eq 1 && grep -q '^FLOORPLAN CHECK FAIL' $(BUILD)/check_bad_floorplan.log

# ---- Routed layout check -----------------------------------------------------
# Unrouted nets, open supplies, illegal macros, router violations and negative
# slack fail, unless tb/pending lists the flow's own key; the check must
# also fail on a layout that is placed but not routed, and on one marker in
# the router's report. The markers are read from the report of the last stage
# that routed the layout: the ECO stage's in the flow, and a layout made
# elsewhere names its own.
.PHONY: check_routed_marker_fails

ROUTE_REPORT ?= $(BUILD)/reports/eco_drc.rpt

check_routed: $(BUILD)/final.odb
	CHECK_ROUTE_REPORT=$(ROUTE_REPORT) $(LAYOUT) scripts/check_routed.tcl | grep -E '^(PASS|FAIL|ROUTED) '; test $${PIPESTATUS[0]} -eq 0

check_routed_marker_fails: $(BUILD)/final.odb
	@cat $(ROUTE_REPORT) tests/cases/route_marker.rpt > $(BUILD)/route_marker.rpt
	@CHECK_ROUTE_REPORT=$(BUILD)/route_marker.rpt $(LAYOUT) scripts/check_routed.tcl > $(BUILD)/check_marker.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|ROUTED) ' $(BUILD)/check_marker.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(BUILD)/check_marker.log) -eq 1 \
	   && grep -q '^FAIL router/violations 1 router violations' $(BUILD)/check_marker.log

check_routed_fails: $(BUILD)/place.odb
	@CHECK_STAGE=place $(LAYOUT) scripts/check_routed.tcl > $(BUILD)/check_unrouted.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|ROUTED) ' $(BUILD)/check_unrouted.log; \
	 test $$status -eq 1 && grep -q '^FAIL nets/routed ' $(BUILD)/check_unrouted.log

# ---- Clock insertion delay ---------------------------------------------------
# Every register and SRAM clock pin at SS against the specification's limit;
# the check must also fail at both clocks, and for no other reason, on a
# limit of 200 ps.
check_clock_latency: $(BUILD)/final.odb
	$(LAYOUT) scripts/check_clock_latency.tcl | grep -E '^(PASS|FAIL|CLOCK|  )'; test $${PIPESTATUS[0]} -eq 0

# The same on the sign-off extraction at SS, after a whole sign-off run
SIGNOFF_SPEF ?= build/signoff/$(DESIGN)/parasitics/SS.spef

check_clock_latency_signoff: $(BUILD)/final.odb
	CHECK_SPEF=$(SIGNOFF_SPEF) $(LAYOUT) scripts/check_clock_latency.tcl | grep -E '^(PASS|FAIL|CLOCK|  )'; test $${PIPESTATUS[0]} -eq 0

check_clock_latency_fails: $(BUILD)/final.odb
	@CHECK_LATENCY_LIMIT=200 $(LAYOUT) scripts/check_clock_latency.tcl > $(BUILD)/check_latency_limit.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|CLOCK) ' $(BUILD)/check_latency_limit.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(BUILD)/check_latency_limit.log) -eq 2 \
	   && grep -q '^PASS sinks/traced ' $(BUILD)/check_latency_limit.log \
	   && grep -q '^PASS sinks/timed ' $(BUILD)/check_latency_limit.log \
	   && grep -q '^FAIL latency/clk ' $(BUILD)/check_latency_limit.log \
	   && grep -q '^FAIL latency/hclk ' $(BUILD)/check_latency_limit.log \
	   && grep -q '^CLOCK LATENCY CHECK FAIL' $(BUILD)/check_latency_limit.log

# ---- Abutted stream path -----------------------------------------------------
# Both halves of every east-west pair summed against the clock period; the
# check must also fail on both kinds of pair, and for no other reason, on a
# period of 400 ps.
check_abutted_path: $(BUILD)/final.odb
	$(LAYOUT) scripts/check_abutted_path.tcl | grep -E '^(PASS|FAIL|ABUTTED|  )'; test $${PIPESTATUS[0]} -eq 0

check_abutted_path_fails: $(BUILD)/final.odb
	@CHECK_PERIOD=400 $(LAYOUT) scripts/check_abutted_path.tcl > $(BUILD)/check_abutted_period.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|ABUTTED) ' $(BUILD)/check_abutted_period.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(BUILD)/check_abutted_period.log) -eq 2 \
	   && grep -q '^PASS abutted/pairs ' $(BUILD)/check_abutted_period.log \
	   && grep -q '^FAIL abutted/stream ' $(BUILD)/check_abutted_period.log \
	   && grep -q '^FAIL abutted/ready ' $(BUILD)/check_abutted_period.log \
	   && grep -q '^ABUTTED PATH CHECK FAIL' $(BUILD)/check_abutted_period.log

# ---- Scan shift --------------------------------------------------------------
# Every chain of the final netlist shifts a pattern in shift mode; the check
# must also fail on a copy with two flops' scan inputs exchanged.
scan_shift: $(BUILD)/final.odb
	python3 scripts/scan_shift_setup.py $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan_shift > $(BUILD)/scan_shift_setup.log
	@$(call SCAN_SHIFT,$(BUILD)/scan_shift) > $(BUILD)/scan_shift.log 2>&1; \
	 status=$$?; grep -E '^chain |SCAN SHIFT|ERROR' $(BUILD)/scan_shift.log; \
	 test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(BUILD)/scan_shift.log

# Only the two broken chains may miss, and the run must end with its verdict.
scan_shift_fails: $(BUILD)/final.odb
	python3 scripts/scan_shift_setup.py --swap 2:500,6:1500 $(BUILD)/final.v $(BUILD)/scan_chains.txt $(BUILD)/scan_shift_broken > $(BUILD)/scan_shift_broken_setup.log
	@$(call SCAN_SHIFT,$(BUILD)/scan_shift_broken) > $(BUILD)/scan_shift_broken.log 2>&1; \
	 status=$$?; grep -E '^chain |SCAN SHIFT' $(BUILD)/scan_shift_broken.log; \
	 test $$status -eq 1 && grep -q 'SCAN SHIFT FAIL' $(BUILD)/scan_shift_broken.log \
	 && test $$(grep -c '^chain [013457]: .* 4096 of 4096 bits back' $(BUILD)/scan_shift_broken.log) -eq 6 \
	 && ! grep -q '^chain [26]: .* 4096 of 4096 bits back' $(BUILD)/scan_shift_broken.log

# ---- Reset -------------------------------------------------------------------
# The RTL from an unknown start: rst_n alone, hresetn alone, then both; the
# check must also fail on a copy in which res_last has lost its reset.
reset_xcheck:
	@mkdir -p $(BUILD)
	@$(call RESET_XCHECK,$(RTL_FILES)) > $(BUILD)/reset_xcheck.log 2>&1; \
	 status=$$?; grep -E '^before|: every|unknown after|not idle|RESET XCHECK' $(BUILD)/reset_xcheck.log; \
	 test $$status -eq 0 && grep -q '^RESET XCHECK PASS' $(BUILD)/reset_xcheck.log

reset_xcheck_fails:
	@rm -rf $(BUILD)/reset_fault && mkdir -p $(BUILD)/reset_fault && cp $(RTL_FILES) $(BUILD)/reset_fault/
	@perl -0pi -e 's/(if \(rst_q\) begin\n\s*res_valid <= 1.b0;\n)\s*res_last  <= 1.b0;\n/$$1/ or die "reset of res_last not found\n"' \
	  $(BUILD)/reset_fault/result_streamer.v
	@$(call RESET_XCHECK,$(addprefix $(BUILD)/reset_fault/,$(notdir $(RTL_FILES)))) > $(BUILD)/reset_fault.log 2>&1; \
	 status=$$?; grep -E 'unknown after|not idle|RESET XCHECK' $(BUILD)/reset_fault.log; \
	 test $$status -eq 1 && grep -q 'rst_n alone: unknown after reset .*: res_last$$' $(BUILD)/reset_fault.log \
	 && grep -q 'RESET XCHECK FAIL' $(BUILD)/reset_fault.log

# ---- Reset handshake ---------------------------------------------------------
# From any power-up state, the reset handshake's registers reach one settled
# state within 14 hclk cycles while both resets are held; the proof must also
# fail for a bound of 13 cycles.
HANDSHAKE_PROOF = tb/reset/handshake_settle.sby

reset_handshake_proof:
	@mkdir -p $(BUILD)
	@status=0; for task in settle reach; do \
	   sby -f -d $(BUILD)/handshake_$$task $(HANDSHAKE_PROOF) $$task > $(BUILD)/handshake_$$task.log 2>&1 || status=1; \
	   grep -E 'DONE|failed assertion|reached cover' $(BUILD)/handshake_$$task.log; \
	   grep -q 'DONE (PASS, rc=0)' $(BUILD)/handshake_$$task.log || status=1; \
	 done; \
	 grep -q 'reached cover statement' $(BUILD)/handshake_reach.log || status=1; \
	 exit $$status

reset_handshake_proof_fails:
	@mkdir -p $(BUILD)
	@sby -f -d $(BUILD)/handshake_early $(HANDSHAKE_PROOF) early > $(BUILD)/handshake_early.log 2>&1; \
	 status=$$?; grep -E 'DONE|failed assertion' $(BUILD)/handshake_early.log; \
	 test $$status -ne 0 && grep -q 'DONE (FAIL, rc=2)' $(BUILD)/handshake_early.log \
	 && grep -q 'failed assertion handshake_settle' $(BUILD)/handshake_early.log

# ---- Netlist for simulation -------------------------------------------------
# The final netlist prepared as for the scan shift, read by the reset check
# and the idle power runs.
POWER_DIR := $(BUILD)/power

$(POWER_DIR)/netlist/netlist.v: $(BUILD)/final.odb scripts/scan_shift_setup.py
	@mkdir -p $(POWER_DIR)
	python3 scripts/scan_shift_setup.py $(BUILD)/final.v $(BUILD)/scan_chains.txt $(@D) > $(POWER_DIR)/netlist_setup.log

# ---- Reset on the final netlist ----------------------------------------------
# The final netlist, prepared as for the scan shift, through the same resets.
# Its handshake registers take their settled values once the power-up reset
# has lasted the proven bound, and every other register stays unknown until
# a reset clears it. The check must also fail, on res_last and nothing else,
# on a copy in which the res_last flop's data input is tied to its own output.
reset_setup = mkdir -p $(2) && python3 scripts/reset_netlist_setup.py $(1) tb/reset/handshake_settle.sv $(2)/reset.v > $(2)_setup.log

reset_xcheck_netlist: reset_handshake_proof $(POWER_DIR)/netlist/netlist.v
	@$(call reset_setup,$(POWER_DIR)/netlist/netlist.v,$(BUILD)/reset_netlist)
	@$(call RESET_XCHECK_NETLIST,$(BUILD)/reset_netlist/reset.v) > $(BUILD)/reset_xcheck_netlist.log 2>&1; \
	 status=$$?; grep -E '^before|not watched|: every|unknown after|not idle|RESET XCHECK|ERROR' $(BUILD)/reset_xcheck_netlist.log; \
	 test $$status -eq 0 && grep -q '^RESET XCHECK PASS' $(BUILD)/reset_xcheck_netlist.log

untie_res_last = s/(\\u_sequencer\.u_result_streamer\.res_last\$$\S*\s+\([^;]*?\.QN\(([^()]*)\)[^;]*?\.D\()[^()]*/$$1$$2/ \
                 or die "res_last flop not found\n"

reset_xcheck_netlist_fails: $(BUILD)/final.odb
	@perl -0pe '$(untie_res_last)' $(BUILD)/final.v > $(BUILD)/reset_fault_final.v
	@python3 scripts/scan_shift_setup.py $(BUILD)/reset_fault_final.v $(BUILD)/scan_chains.txt $(BUILD)/reset_netlist_fault \
	   > $(BUILD)/reset_netlist_fault_setup.log
	@$(call reset_setup,$(BUILD)/reset_netlist_fault/netlist.v,$(BUILD)/reset_netlist_fault)
	@$(call RESET_XCHECK_NETLIST,$(BUILD)/reset_netlist_fault/reset.v) > $(BUILD)/reset_netlist_fault.log 2>&1; \
	 status=$$?; grep -E 'unknown after|not idle|RESET XCHECK' $(BUILD)/reset_netlist_fault.log; \
	 test $$status -eq 1 && test $$(grep -c 'unknown after reset at [0-9]* ps: res_last$$' $(BUILD)/reset_netlist_fault.log) -eq 4 \
	 && ! grep -q 'not idle' $(BUILD)/reset_netlist_fault.log \
	 && grep -q 'RESET XCHECK FAIL: 4 steps failed' $(BUILD)/reset_netlist_fault.log

# ---- Idle power --------------------------------------------------------------
# Standard-cell power at TT in the idle run's window over that in the
# workload's steady state, against the specification's 15%; the check must
# also fail, on the ratio alone, when the workload's window stands in for the
# idle one.
include tools/power.mk

BENCH_PERIOD ?=
LANES        := $(shell awk '$$1 == "set" && $$2 == "lanes" {print $$3}' flow/settings.tcl)

$(POWER_DIR)/%.vcd: $(POWER_DIR)/netlist/netlist.v tb/power/activity_dump.sv
	@$(call POWER_ACTIVITY,$(POWER_DIR)/netlist,+test=$* +lanes=$(LANES) $(BENCH_PERIOD),$@) > $(POWER_DIR)/$*.log 2>&1; \
	 status=$$?; grep -E '^(FIGURE|WINDOW|BENCH)' $(POWER_DIR)/$*.log; \
	 test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_DIR)/$*.log

idle_power: $(POWER_DIR)/workload.vcd $(POWER_DIR)/idle.vcd
	$(LAYOUT) scripts/check_idle_power.tcl | grep -E '^(PASS|FAIL|IDLE|  )'; test $${PIPESTATUS[0]} -eq 0

idle_power_fails: $(POWER_DIR)/workload.vcd
	@POWER_IDLE_RUN=$(POWER_DIR)/workload POWER_IDLE_WINDOW='steady_start_ns steady_end_ns' POWER_REPORTS=$(POWER_DIR)/swapped \
	 $(LAYOUT) scripts/check_idle_power.tcl > $(POWER_DIR)/check_idle_swapped.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|IDLE) ' $(POWER_DIR)/check_idle_swapped.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(POWER_DIR)/check_idle_swapped.log) -eq 1 \
	   && grep -q '^FAIL power/ratio .* is 100\.0%' $(POWER_DIR)/check_idle_swapped.log \
	   && grep -q '^IDLE POWER CHECK FAIL' $(POWER_DIR)/check_idle_swapped.log

# ---- Path classes ------------------------------------------------------------
# The worst setup path of each class at SS on the final layout, for the run
# records.
path_classes: $(BUILD)/final.odb
	$(LAYOUT) scripts/path_classes.tcl > /dev/null && cat $(BUILD)/reports/final_classes.rpt

# ---- Threshold share ---------------------------------------------------------
vt_share: $(BUILD)/final.odb
	python3 scripts/check_vt_share.py $(BUILD)/final.def

vt_share_fails:
	@python3 scripts/check_vt_share.py tests/cases/bad_vt_share.def; test $$? -eq 1

# ---- Model and bench ---------------------------------------------------------
model_check:
	python3 -m unittest discover model

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

# ---- Hand-off views ----------------------------------------------------------
# The abstract, the Liberty models at SS, TT and FF with their insertion
# delays and SPEFs, the netlist, the integration constraints and the pin
# order, all from the routed layout. Each corner is a session of its own and
# its own target, so the corners can run side by side; the SS session also
# writes the abstract, the netlist and the constraints.
.PHONY: views liberty_SS liberty_TT liberty_FF check_liberty check_liberty_fails check_abstract \
        check_abstract_pairs_fails check_abstract_fails check_abstract_grid check_abstract_grid_fails release_views

VIEWS        := $(BUILD)/views
VIEW_CORNERS := SS TT FF
view_inputs  := $(BUILD)/final.odb flow/views.tcl flow/settings.tcl constraints/func.sdc
write_views   = mkdir -p $(VIEWS) && VIEW_CORNER=$(1) $(LAYOUT) -log $(VIEWS)/views_$(1).log flow/views.tcl > /dev/null \
                || { tail -n 20 $(VIEWS)/views_$(1).log; exit 1; }

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(addprefix $(VIEWS)/$(DESIGN),.lef .v .sdc _pins.csv)

liberty_SS liberty_TT liberty_FF: liberty_%: $(VIEWS)/$(DESIGN)_%.lib

$(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc &: $(view_inputs) scripts/write_abstract.tcl
	$(call write_views,SS)

$(VIEWS)/$(DESIGN)_TT.lib $(VIEWS)/$(DESIGN)_FF.lib: $(VIEWS)/$(DESIGN)_%.lib: $(view_inputs)
	$(call write_views,$*)

$(VIEWS)/$(DESIGN)_pins.csv: $(BUILD)/final.odb scripts/pin_order.py
	@mkdir -p $(VIEWS)
	python3 scripts/pin_order.py $(BUILD)/final.def $@

# Every arc of the three models against flat timing of the routed macro at
# its corner, over the port range of the integration notes. The check must
# also fail on exactly one item in each of two broken copies of the TT model:
# the setup of hsel raised by 50 ps, and the early rise transition of
# res_valid scaled by 1.25.
check_liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
	@status=0; for corner in $(VIEW_CORNERS); do \
	   CHECK_CORNER=$$corner $(LAYOUT) scripts/check_liberty.tcl > $(VIEWS)/check_liberty_$$corner.log 2>&1 || status=1; \
	   grep -E '^(FAIL|LIBERTY|  )' $(VIEWS)/check_liberty_$$corner.log; \
	   grep -q "^LIBERTY CHECK $$corner PASS" $(VIEWS)/check_liberty_$$corner.log || status=1; \
	 done; exit $$status

shift_hsel_setup = s/(pin\("hsel"\) \{(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()([^)]*)/ \
                   my ($$head, $$table) = ($$1, $$2); $$table =~ s{(-?\d+(?:\.\d+)?)}{$$1 + 50}ge; $$head . $$table/se \
                   or die "setup arc of hsel not found\n"

scale_res_valid_transition = s/(pin\("res_valid"\) \{(?:(?!pin\().)*?sdf_cond[^;]*;(?:(?!timing\(\)).)*?rise_transition\(\w+\) \{\s*values\()([^)]*)/ \
                             my ($$head, $$table) = ($$1, $$2); $$table =~ s{(-?\d+(?:\.\d+)?)}{$$1 * 1.25}ge; $$head . $$table/se \
                             or die "early rise transition of res_valid not found\n"

# The arguments are the copy's name, the edit and the one item that must fail.
broken_liberty = perl -0777 -pe '$(2)' $(VIEWS)/$(DESIGN)_TT.lib > $(VIEWS)/$(DESIGN)_TT_$(1).lib && \
                 { CHECK_CORNER=TT CHECK_LIBERTY=$(VIEWS)/$(DESIGN)_TT_$(1).lib $(LAYOUT) scripts/check_liberty.tcl \
                     > $(VIEWS)/check_liberty_$(1).log 2>&1; \
                   status=$$?; grep -E '^(FAIL|LIBERTY) ' $(VIEWS)/check_liberty_$(1).log; \
                   test $$status -eq 1 && test $$(grep -c '^FAIL ' $(VIEWS)/check_liberty_$(1).log) -eq 1 \
                     && grep -q '^FAIL $(3) ' $(VIEWS)/check_liberty_$(1).log \
                     && grep -q '^LIBERTY CHECK TT FAIL' $(VIEWS)/check_liberty_$(1).log; }

check_liberty_fails: $(VIEWS)/$(DESIGN)_TT.lib
	@$(call broken_liberty,shifted,$(shift_hsel_setup),TT/setup/hsel/hclk)
	@$(call broken_liberty,scaled,$(scale_res_valid_transition),TT/transition_min/res_valid/clk)

# The abstract held to the pin sides and west/east pairs of the floorplan
# check, with its supply pins and obstructions. The check must also fail on
# a copy with one east pin moved by 1 um, at that pin and its old place
# alone, and on a copy with V5 unobstructed, the M9 straps of VSS on M7 and
# hsel on M6.
check_abstract: $(VIEWS)/$(DESIGN).lef
	@$(LAYOUT) scripts/check_abstract.tcl > $(VIEWS)/check_abstract.log 2>&1; \
	 status=$$?; grep -E '^(PASS|FAIL|ABSTRACT) ' $(VIEWS)/check_abstract.log; \
	 test $$status -eq 0 && grep -q '^ABSTRACT CHECK PASS' $(VIEWS)/check_abstract.log

move_east_pin = s/(PIN ld_out_data\[100\]\n(?:(?!END ld_out_data).)*?RECT )(\S+) (\S+) (\S+) (\S+)/ \
                $$1 . join(" ", $$2, $$3 + 1, $$4, $$5 + 1)/se or die "pin ld_out_data[100] not found\n"

check_abstract_pairs_fails: $(VIEWS)/$(DESIGN).lef
	@perl -0777 -pe '$(move_east_pin)' $< > $(VIEWS)/$(DESIGN)_moved_pin.lef
	@CHECK_LEF=$(VIEWS)/$(DESIGN)_moved_pin.lef $(LAYOUT) scripts/check_abstract.tcl > $(VIEWS)/check_abstract_moved_pin.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|ABSTRACT) ' $(VIEWS)/check_abstract_moved_pin.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(VIEWS)/check_abstract_moved_pin.log) -eq 3 \
	   && grep -q '^FAIL pins/pairs .*; ld_in_data\[100\] (M[46], [0-9.]*) and ld_out_data\[100\] (M[46], [0-9.]*)$$' $(VIEWS)/check_abstract_moved_pin.log \
	   && grep -q '^FAIL abstract/clearance .*; ld_out_data\[100\] on M[46]$$' $(VIEWS)/check_abstract_moved_pin.log \
	   && grep -q '^FAIL abstract/cover .*; M[46] uncovered at ([0-9. ]*)$$' $(VIEWS)/check_abstract_moved_pin.log \
	   && grep -q '^ABSTRACT CHECK FAIL' $(VIEWS)/check_abstract_moved_pin.log

break_abstract = s/\n    LAYER V5 ;\n      RECT [^\n]*;// or die "V5 obstruction not found\n"; \
                 s/(PIN VSS\n(?:(?!END VSS).)*?LAYER )M9/$${1}M7/s or die "M9 straps of VSS not found\n"; \
                 s/(PIN hsel\n(?:(?!END hsel).)*?LAYER )M5/$${1}M6/s or die "pin hsel not found\n"

check_abstract_fails: $(VIEWS)/$(DESIGN).lef
	@perl -0777 -pe '$(break_abstract)' $< > $(VIEWS)/$(DESIGN)_broken.lef
	@CHECK_LEF=$(VIEWS)/$(DESIGN)_broken.lef $(LAYOUT) scripts/check_abstract.tcl > $(VIEWS)/check_abstract_broken.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|ABSTRACT) ' $(VIEWS)/check_abstract_broken.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(VIEWS)/check_abstract_broken.log) -eq 5 \
	   && grep -q '^FAIL pins/sides .*; hsel on M6 at the north edge' $(VIEWS)/check_abstract_broken.log \
	   && grep -q '^FAIL abstract/supply .*; VSS GROUND on M7/M8$$' $(VIEWS)/check_abstract_broken.log \
	   && grep -q '^FAIL abstract/layers .*; no obstruction on V5$$' $(VIEWS)/check_abstract_broken.log \
	   && grep -q '^FAIL abstract/clearance .*; VSS on M7, hsel on M6$$' $(VIEWS)/check_abstract_broken.log \
	   && grep -q '^FAIL abstract/cover .*; M5 uncovered at ([0-9. ]*), M9 uncovered at .* more places$$' $(VIEWS)/check_abstract_broken.log \
	   && grep -q '^ABSTRACT CHECK FAIL' $(VIEWS)/check_abstract_broken.log

# ---- Placement grid of the abstract ------------------------------------------
# Four instances of the released abstract abut in a row on the placement grid
# of the integration notes, and the router must reach every pin with no
# violation and no open net. The check must also fail, on the M5 and M6 pins
# and not on the M4 pins, on the row moved by 0.054 um in x and 2.16 um in y,
# which keeps it on the sites, the rows and the M4 tracks.
GRID         := $(BUILD)/abstract_grid
RELEASED_LEF := views/release_1_0/$(DESIGN).lef
RELEASED_LIB := views/release_1_0/$(DESIGN)_TT.lib

$(GRID)/row.v: $(RELEASED_LEF) scripts/abstract_grid_netlist.tcl
	@mkdir -p $(@D)
	GRID_NETLIST=$@ $(LAYOUT) scripts/abstract_grid_netlist.tcl > $(GRID)/netlist.log 2>&1 || { tail -n 20 $(GRID)/netlist.log; exit 1; }

check_abstract_grid: $(GRID)/row.v $(RELEASED_LIB)
	@GRID_NETLIST=$< GRID_OUTPUT=$(GRID)/on_grid $(LAYOUT) scripts/check_abstract_grid.tcl > $(GRID)/check_on_grid.log 2>&1; \
	 status=$$?; grep -E '^(PASS|FAIL|GRID|ABSTRACT) ' $(GRID)/check_on_grid.log; \
	 test $$status -eq 0 && grep -q '^ABSTRACT GRID CHECK PASS' $(GRID)/check_on_grid.log

check_abstract_grid_fails: $(GRID)/row.v $(RELEASED_LIB)
	@GRID_SHIFT='0.054 2.16' GRID_NETLIST=$< GRID_OUTPUT=$(GRID)/off_grid $(LAYOUT) scripts/check_abstract_grid.tcl \
	   > $(GRID)/check_off_grid.log 2>&1; \
	 status=$$?; grep -E '^(PASS|FAIL|GRID|ABSTRACT) ' $(GRID)/check_off_grid.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(GRID)/check_off_grid.log) -eq 6 \
	   && grep -q '^PASS pins/M4 1048 of 1048 pins on M4 joined, 0 router violations' $(GRID)/check_off_grid.log \
	   && grep -q '^FAIL pins/M5 .* the router stopped' $(GRID)/check_off_grid.log \
	   && grep -q '^FAIL pins/M6 .* the router stopped' $(GRID)/check_off_grid.log \
	   && grep -q '^FAIL route/finished ' $(GRID)/check_off_grid.log \
	   && grep -q '^PASS supply/straps ' $(GRID)/check_off_grid.log \
	   && grep -q '^ABSTRACT GRID CHECK FAIL' $(GRID)/check_off_grid.log

# ---- Release views -----------------------------------------------------------
# The chip team takes the Liberty models, the abstract and the pin order from
# views/, one folder a release, where they are committed; sign-off holds them
# equal to the ones just built.
RELEASE_FILES := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN).lef $(DESIGN)_pins.csv

# A later release keeps release 1.0's abstract byte for byte and its pin
# order row for row (the first line of a pin order names the layout that it
# was read from). The pin order check must also fail on a pin order with one
# offset moved.
.PHONY: views_match_fails

same_pins   = diff <(tail -n +2 $(1)) <(tail -n +2 $(2)) > /dev/null
views_match = cmp views/release_1_0/$(DESIGN).lef $(1)/views/$(DESIGN).lef && echo "PASS abstract equal to release 1.0's" \
              && $(call same_pins,views/release_1_0/$(DESIGN)_pins.csv,$(1)/views/$(DESIGN)_pins.csv) \
              && echo "PASS pin order equal to release 1.0's"

views_match_fails:
	@mkdir -p $(BUILD)
	@sed 's/^ld_out_data\[100\],\(.*\),\([0-9.]*\)$$/ld_out_data[100],\1,1\2/' views/release_1_0/$(DESIGN)_pins.csv > $(BUILD)/moved_pins.csv
	@! $(call same_pins,views/release_1_0/$(DESIGN)_pins.csv,$(BUILD)/moved_pins.csv) && echo "pin order check fails on a moved pin"

release_views: $(addprefix $(VIEWS)/,$(RELEASE_FILES))
	@mkdir -p views/release_1_0
	cp $^ views/release_1_0/

# ---- Continuous integration --------------------------------------------------
# The current releases: release 1.3's layout, its checks and its spare cell
# stage, and the 1.2 GHz grade, with the bench and model of their source.
# The grade and the bench run beside release 1.3's flow; the spare stage
# starts from that flow's routed layout and runs beside its checks. Their
# logs follow at the end.
ci:
	@$(MAKE) --no-print-directory $(ECO2)/source/applied $(ECO2)/design.json $(G1G2)/design.json
	@$(MAKE) --no-print-directory grade_ci > $(G1G2)/ci.log 2>&1 & grade=$$!; \
	 $(MAKE) --no-print-directory eco2_model_check eco2_bench > $(ECO2)/bench.log 2>&1 & bench=$$!; \
	 flow=0; $(ECO2_MAKE) $(ECO2)/final.gds || flow=1; \
	 status=$$flow; \
	 if [ $$flow -eq 0 ]; then \
	   $(MAKE) --no-print-directory -o $(ECO2)/final.odb -o $(ECO2)/synth.v ci_spares > $(SPARES).log 2>&1 & spares=$$!; \
	   $(ECO2_MAKE) ci_checks || status=1; \
	   wait $$spares || status=1; cat $(SPARES).log; \
	 fi; \
	 wait $$bench || status=1; wait $$grade || status=1; cat $(ECO2)/bench.log $(G1G2)/ci.log; exit $$status

ci_checks: check_routed check_routed_fails check_routed_marker_fails views_match_fails check_floorplan \
    check_floorplan_fails vt_share vt_share_fails check_abutted_path check_abutted_path_fails \
    check_clock_latency check_clock_latency_fails scan_shift scan_shift_fails reset_xcheck reset_xcheck_fails \
    reset_handshake_proof_fails reset_xcheck_netlist reset_xcheck_netlist_fails idle_power idle_power_fails \
    check_liberty check_liberty_fails check_abstract check_abstract_pairs_fails check_abstract_fails check_abstract_grid \
    check_abstract_grid_fails early equivalence fold_gate_copies_fails compare_liberty_fails compare_layouts_fails

# ---- Sign-off ----------------------------------------------------------------
# The whole sign-off, then the project's own checks; every one runs, and the
# target fails if any of them fails.
OWN_CHECKS = check_routed check_floorplan vt_share check_clock_latency check_clock_latency_signoff check_abutted_path scan_shift \
             reset_xcheck reset_xcheck_netlist idle_power check_liberty check_abstract check_abstract_grid

# Four cores keep the whole run within the machine's 48 GB. A release runs
# with SIGNOFF_FLAGS=--release, which holds the run to runs/signoff.csv.
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?= --record

signoff: final views
	status=0; signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	 for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	 exit $$status

# ---- Liberty comparison of releases ------------------------------------------
# Tables of one release's models that moved against the release before, or
# whose index points or size changed. The comparison must list exactly the
# three planted tables of the hand-written pair in tests/cases, and stop with
# an error on a line that it cannot parse, on a table without values and on
# an arc that only one model has.
.PHONY: release_1_1_liberty release_1_2_liberty compare_liberty_fails

LIBERTY_COMPARE := build/liberty_compare
liberty_cases   := tests/cases/liberty_axes
release_models   = $(foreach corner,$(VIEW_CORNERS),views/release_$(1)/$(DESIGN)_$(corner).lib)

# The listing is written aside first, so that a failed comparison leaves the
# committed one in place. The arguments are the older and newer release.
define compare_releases
	@mkdir -p $(LIBERTY_COMPARE)
	{ echo '# Generated by scripts/compare_liberty.py from views/release_$(1) and views/release_$(2) (threshold 1.0 ps); tables that moved by more than 1 ps or whose index points or size changed'; \
	  for corner in $(VIEW_CORNERS); do \
	    echo "# ---- $$corner"; \
	    python3 scripts/compare_liberty.py views/release_$(1)/$(DESIGN)_$$corner.lib views/release_$(2)/$(DESIGN)_$$corner.lib 1.0 || exit 1; \
	  done; } > $(LIBERTY_COMPARE)/release_$(2)_liberty.txt
	mv $(LIBERTY_COMPARE)/release_$(2)_liberty.txt $@
endef

release_1_1_liberty: runs/release_1_1_liberty.txt
runs/release_1_1_liberty.txt: scripts/compare_liberty.py $(call release_models,1_0) $(call release_models,1_1)
	$(call compare_releases,1_0,1_1)

release_1_2_liberty: runs/release_1_2_liberty.txt
runs/release_1_2_liberty.txt: scripts/compare_liberty.py $(call release_models,1_1) $(call release_models,1_2)
	$(call compare_releases,1_1,1_2)

# The arguments are the copy's name, the edit of the older case and the
# message that must follow.
break_line  = s/capacitance : 2.0;/capacitance 2.0;/
drop_values = /values("40/d
rename_pin  = s/pin("steady_in")/pin("lone_in")/
broken_case = sed '$(2)' $(liberty_cases)_old.lib > $(LIBERTY_COMPARE)/$(1).lib && \
              { python3 scripts/compare_liberty.py $(LIBERTY_COMPARE)/$(1).lib $(liberty_cases)_new.lib 1.0 \
                  > $(LIBERTY_COMPARE)/$(1).txt 2>&1; \
                status=$$?; cat $(LIBERTY_COMPARE)/$(1).txt; \
                test $$status -eq 1 && grep -q '$(3)' $(LIBERTY_COMPARE)/$(1).txt; }

compare_liberty_fails:
	@mkdir -p $(LIBERTY_COMPARE)
	@python3 scripts/compare_liberty.py $(liberty_cases)_old.lib $(liberty_cases)_new.lib 1.0 \
	   > $(LIBERTY_COMPARE)/planted.txt; \
	 status=$$?; cat $(LIBERTY_COMPARE)/planted.txt; \
	 test $$status -eq 0 && test $$(wc -l < $(LIBERTY_COMPARE)/planted.txt) -eq 4 \
	   && grep -q '^axes_out .* cell_rise .* on other axes, index_1 (0,20,80) now (0,40,80), ' $(LIBERTY_COMPARE)/planted.txt \
	   && grep -q '^size_out .* cell_fall .* table of 9 values now 6, index_2 (5,20,80) now (5,80), ' $(LIBERTY_COMPARE)/planted.txt \
	   && grep -q '^moved_in .* rise_constraint *2\.50 ps$$' $(LIBERTY_COMPARE)/planted.txt \
	   && ! grep -qE '^(clk|steady_in) ' $(LIBERTY_COMPARE)/planted.txt \
	   && tail -n 1 $(LIBERTY_COMPARE)/planted.txt \
	        | grep -qx '5 tables compared, 1 moved by more than 1.0 ps, 1 on other axes, 1 of another size'
	@$(call broken_case,unparsed,$(break_line),unparsed.lib:[0-9]*: expected)
	@$(call broken_case,no_values,$(drop_values),no_values.lib:[0-9]*: table rise_constraint has no values)
	@$(call broken_case,lone_arc,$(rename_pin),^ARCS DIFFER: 1 only in)

# ---- Patched sources ---------------------------------------------------------
# The current RTL, bench and model are release 1.0's with three patches
# applied to a copy: ECO 1 (FRAME_ERRORS cleared on read), ECO 2 (the load
# port after a fabric reset and a CARRIER change) and the bench's check of
# the AHB port after a core reset of the minimum length.
.PHONY: eco2_source eco2_model_check eco2_bench

ECO1_PATCH       := eco/eco1.patch
ECO2             := build/$(DESIGN)_eco2
ECO2_PATCH       := eco/eco2.patch
RESET_TEST_PATCH := eco/core_reset_test.patch
ECO2_RTL    = $$(echo $(ECO2)/source/rtl/*.v)

ifeq ($(FROZEN_LAYOUT),)

eco2_source: $(ECO2)/source/applied $(ECO2)/design.json
$(ECO2)/source/applied: $(ECO1_PATCH) $(ECO2_PATCH) $(RESET_TEST_PATCH) $(RTL_FILES) $(wildcard tb/*.sv model/*.py) design.json
	rm -rf $(ECO2)/source && mkdir -p $(ECO2)/source
	cp -r rtl tb model tests design.json $(ECO2)/source/
	patch -d $(ECO2)/source -p1 --no-backup-if-mismatch < $(ECO1_PATCH) > $@
	patch -d $(ECO2)/source -p1 --no-backup-if-mismatch < $(ECO2_PATCH) >> $@
	patch -d $(ECO2)/source -p1 --no-backup-if-mismatch < $(RESET_TEST_PATCH) >> $@

# A patched copy's design file, with its paths from the project's root
patched_design = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                   root = sys.argv[2]; d["files"] = [root + f for f in d["files"]]; \
                   d["bench"]["files"] = [root + f for f in d["bench"]["files"]]; d["model"] = root + d["model"]; \
                   json.dump(d, open(sys.argv[3], "w"), indent=2)' $(1)/source/design.json $(1)/source/ $(1)/design.json

$(ECO2)/design.json: $(ECO2)/source/applied
	$(call patched_design,$(ECO2))

eco2_model_check: $(ECO2)/source/applied
	cd $(ECO2)/source && python3 -m unittest discover model

eco2_bench: $(ECO2)/design.json
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench,coverage,mutants

# ---- Release 1.3: layout -----------------------------------------------------
# Release 1.3's layout is the ECO 2 copy laid out afresh by the flow at
# 0.909 ns with the settings of flow/grade_1g1.tcl, on release 1.0's outline
# and pins; the spare cell stage below then adds its modules. The flow's
# stages and the project's checks run in a sub-make on the build folder.
.PHONY: eco2_layout

ECO2_GRADE := 1g1
ECO2_MAKE   = $(MAKE) --no-print-directory BUILD=$(ECO2) FLOW_GRADE=$(ECO2_GRADE) RTL_FILES="$(ECO2_RTL)" SIGNOFF_CONFIG=signoff/$(DESIGN)_eco2.toml

ifneq ($(BUILD),$(ECO2))
eco2_layout: $(ECO2)/source/applied
	@$(ECO2_MAKE) $(ECO2)/final.gds

$(ECO2)/synth.v $(ECO2)/final.odb: $(ECO2)/source/applied FORCE
	@$(ECO2_MAKE) $@
endif

# ---- Layout comparison -------------------------------------------------------
.PHONY: compare_layouts_fails

LAYOUT_COMPARE := build/layout_compare

# A copy of the final DEF with one wire segment moved in a port net
# (ld_in_valid) and in a clock net (htree_bar_clock), and a patch added to
# another clock net (htree_arm_west_clock). The comparison must name exactly
# the two moved nets as changed and the third as patched, and exit 1.
move_fixed_wires = awk '$$1 == "-" { net = $$2; moved = 0 } \
                        (net == "ld_in_valid" || net == "htree_bar_clock") && !moved && $$1 == "NEW" \
                          && $$NF == ")" && $$(NF - 3) == "(" && $$(NF - 2) == "*" { $$(NF - 6) += 48; moved = 1 } \
                        net == "htree_arm_west_clock" && !moved && $$1 == "NEW" { \
                          for (field = 3; $$field != "("; field++) {} \
                          print "      NEW " $$2 " ( " $$(field + 1) " " $$(field + 2) " ) RECT ( 0 -16 40 16 )"; moved = 1 } \
                        { print }'

compare_layouts_fails: $(BUILD)/final.odb scripts/compare_layouts.py
	@mkdir -p $(LAYOUT_COMPARE)
	@$(move_fixed_wires) $(BUILD)/final.def > $(LAYOUT_COMPARE)/moved_wires.def
	@python3 scripts/compare_layouts.py $(BUILD)/final.def $(LAYOUT_COMPARE)/moved_wires.def --fixed ports,clocks \
	   > $(LAYOUT_COMPARE)/moved_wires.log 2>&1; \
	 status=$$?; grep -E '^(nets rerouted|nets patched|changed fixed net|patched fixed net) ' $(LAYOUT_COMPARE)/moved_wires.log; \
	 test $$status -eq 1 \
	   && test "$$(grep '^changed fixed net ' $(LAYOUT_COMPARE)/moved_wires.log | cut -d ' ' -f 4 | sort | xargs)" = "htree_bar_clock ld_in_valid" \
	   && test "$$(grep '^patched fixed net ' $(LAYOUT_COMPARE)/moved_wires.log | cut -d ' ' -f 4 | xargs)" = "htree_arm_west_clock" \
	   && echo "layout comparison fails on a moved port wire and a moved clock wire, and lists a patched clock net"

# ---- Release 1.3: spare cells ------------------------------------------------
# Release 1.3 is the routed layout above with spare cell modules added by
# flow/spares.tcl, its sites kept off the hot bins of a global route of that
# layout. The RTL, synthesis and bench are the ECO 2 copy's, and the flow's
# checks run on the new layout with FROZEN_LAYOUT set.
.PHONY: spares_congestion spares_groute spares spares_final spares_views spares_table spares_early spares_equivalence \
        spares_floorplan spares_floorplan_fails spares_layout_compare spares_views_match spares_release_views \
        spares_clock_latency_fails spares_routed ci_spares signoff_spares

SPARES      := build/$(DESIGN)_eco2_spares
SPARES_MAKE  = $(MAKE) --no-print-directory BUILD=$(SPARES) FLOW_GRADE=$(ECO2_GRADE) FROZEN_LAYOUT=1 RTL_FILES="$(ECO2_RTL)" ROUTE_REPORT=$(SPARES)/reports/final_drc.rpt \
               SIGNOFF_SPEF=build/signoff/$(DESIGN)_eco2/parasitics/SS.spef
spare_lefs   = $$(tclsh <<< 'source flow/settings.tcl; puts [join [concat $$cell_lefs $$macro_lefs]]')

spares_congestion: $(SPARES)/reports/spares_congestion.rpt
$(SPARES)/reports/spares_congestion.rpt: $(ECO2)/final.odb flow/spares_congestion.tcl flow/common.tcl flow/settings.tcl flow/grade_$(ECO2_GRADE).tcl
	@mkdir -p $(@D)
	BUILD=$(SPARES) FLOW_GRADE=$(ECO2_GRADE) SPARES_START=$(ECO2)/final.odb $(LAYOUT) -log $(SPARES)/spares_congestion.log flow/spares_congestion.tcl > /dev/null \
	  || { tail -n 20 $(SPARES)/spares_congestion.log; exit 1; }

spare_stage = BUILD=$(SPARES) FLOW_GRADE=$(ECO2_GRADE) SPARES_START=$(ECO2)/final.odb SPARES_CONGESTION=$(SPARES)/reports/spares_congestion.rpt $(1) \
              $(LAYOUT) -log $(SPARES)/$(2).log flow/spares.tcl > /dev/null || { tail -n 20 $(SPARES)/$(2).log; exit 1; }
spare_inputs = $(SPARES)/reports/spares_congestion.rpt flow/spares.tcl flow/eco_repair.tcl flow/common.tcl flow/settings.tcl flow/grade_$(ECO2_GRADE).tcl \
               constraints/func.sdc

# A trial stops after the global route of the tie nets, to be judged there.
spares_groute: $(SPARES)/spares_groute.odb
$(SPARES)/spares_groute.odb: $(spare_inputs)
	$(call spare_stage,SPARES_STOP=groute,spares_groute)
	@cat $(SPARES)/reports/spares.rpt

spares: $(SPARES)/final.odb
$(SPARES)/final.odb: $(spare_inputs)
	cp $(ECO2)/scan_chains.txt $(SPARES)/
	$(call spare_stage,,spares)
	@cat $(SPARES)/reports/spares.rpt $(SPARES)/reports/final.rpt

spares_final: $(SPARES)/final.odb
	@$(SPARES_MAKE) $(SPARES)/final.gds

# The table of the modules, a view for the next ECO
spares_table: $(SPARES)/views/$(DESIGN)_spares.csv
$(SPARES)/views/$(DESIGN)_spares.csv: $(SPARES)/final.odb scripts/spare_table.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 scripts/spare_table.py $(SPARES)/final.def $@ spare_ 30 $(spare_lefs) > $(SPARES)/reports/spare_table.txt \
	  || { cat $(SPARES)/reports/spare_table.txt; exit 1; }
	@cat $(SPARES)/reports/spare_table.txt

spares_views: spares_final spares_table
	@$(SPARES_MAKE) views

spares_early: $(SPARES)/final.odb $(ECO2)/design.json $(ECO2)/synth.v
	signoff run signoff/$(DESIGN)_eco2.toml --early $(SPARES)/final.def

# The synthesis is the layout's own, so its hints serve the equivalence.
spares_equivalence: $(SPARES)/final.odb $(ECO2)/synth.v
	rm -rf $(SPARES)/synth_hints && cp -r $(ECO2)/synth_hints $(SPARES)/synth_hints
	@$(SPARES_MAKE) equivalence

# The floorplan and scan targets on the final layout. The check must also
# fail where one module's tie-low net loses its name, which takes its flops
# and clock gate out of the spares.
spares_floorplan: $(SPARES)/final.odb
	CHECK_DEF=$(SPARES)/final.def CHECK_STAGE=final $(LAYOUT) scripts/check_floorplan.tcl

spares_floorplan_fails: $(SPARES)/final.odb
	@sed 's/^\(\s*- \)spare_000_tie_low /\1other_000_tie_low /' $(SPARES)/final.def > $(SPARES)/renamed_tie.def
	@CHECK_DEF=$(SPARES)/renamed_tie.def CHECK_STAGE=final $(LAYOUT) scripts/check_floorplan.tcl > $(SPARES)/check_renamed_tie.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|FLOORPLAN) ' $(SPARES)/check_renamed_tie.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(SPARES)/check_renamed_tie.log) -eq 2 \
	   && grep -q '^FAIL scan/coverage .* of 20210 scan flops on a chain, 206 tied spare flops apart' $(SPARES)/check_renamed_tie.log \
	   && grep -q '^FAIL scan/enable .* 3 scan flops and clock gates not on scan_en, 309 tied spares apart' $(SPARES)/check_renamed_tie.log

# The stage adds cells and tie nets only: no cell of the layout moves, and
# no port or clock net is routed again.
spares_layout_compare: $(SPARES)/final.odb scripts/compare_layouts.py
	python3 scripts/compare_layouts.py $(ECO2)/final.def $(SPARES)/final.def --fixed ports,clocks --list $(SPARES)/reports/changes.txt

# The clock latency check counts tied spare flip-flops apart, and must fail
# where one module's tie-low net loses its name, on that module's two flops.
spares_clock_latency_fails: $(SPARES)/final.odb
	@CHECK_RENAME_NET='spare_000_tie_low other_000_tie_low' BUILD=$(SPARES) $(LAYOUT) scripts/check_clock_latency.tcl \
	   > $(SPARES)/check_latency_renamed.log 2>&1; \
	 status=$$?; grep -E '^(FAIL|CLOCK) ' $(SPARES)/check_latency_renamed.log; \
	 test $$status -eq 1 && test $$(grep -c '^FAIL ' $(SPARES)/check_latency_renamed.log) -eq 1 \
	   && grep -q '^FAIL sinks/traced 2 clock pins reach no clock port through buffers and gates, 206 tied spares apart' \
	        $(SPARES)/check_latency_renamed.log

# Release 1.3 keeps release 1.0's abstract byte for byte and its pin order
# row for row.
spares_views_match: spares_views
	@$(call views_match,$(SPARES))

spares_release_views: spares_views
	@mkdir -p views/release_1_3
	cp $(addprefix $(SPARES)/views/,$(RELEASE_FILES) $(DESIGN)_spares.csv) views/release_1_3/

# The stage, its early sign-off and equivalence in make ci
ci_spares: spares spares_layout_compare spares_early spares_equivalence spares_routed spares_floorplan spares_floorplan_fails \
           spares_clock_latency_fails

spares_routed: spares
	@$(SPARES_MAKE) check_routed

# Release 1.3's sign-off mirrors make signoff; the floorplan check runs on
# the final layout and the abstract grid test on release 1.3's abstract.
SPARES_OWN_CHECKS = $(filter-out check_floorplan check_abstract_grid,$(OWN_CHECKS))

signoff_spares: spares_views $(ECO2)/design.json $(ECO2)/synth.v
	status=0; signoff run signoff/$(DESIGN)_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	 $(MAKE) --no-print-directory spares_views_match || status=1; \
	 $(MAKE) --no-print-directory spares_floorplan || status=1; \
	 $(MAKE) --no-print-directory spares_layout_compare || status=1; \
	 for check in $(SPARES_OWN_CHECKS); do $(SPARES_MAKE) $$check || status=1; done; \
	 GRID_LEF=$(SPARES)/views/$(DESIGN).lef GRID_LIBERTY=$(SPARES)/views/$(DESIGN)_TT.lib \
	   $(SPARES_MAKE) RELEASED_LEF=$(SPARES)/views/$(DESIGN).lef RELEASED_LIB=$(SPARES)/views/$(DESIGN)_TT.lib check_abstract_grid || status=1; \
	 exit $$status

# ---- Speed grade 1.2 GHz -----------------------------------------------------
# Release 2.1 lays out the ECO 2 copy afresh at 0.833 ns, on release 1.0's
# outline and pins, with the settings of flow/grade_1g2.tcl. The flow's
# stages and the project's checks run in a sub-make on the grade's build
# folder.
.PHONY: grade_ci grade_synth grade grade_views grade_early grade_equivalence grade_release_views \
        grade_views_match signoff_1g2

G1G2      := build/$(DESIGN)_1g2_eco2
G1G2_MAKE  = $(MAKE) --no-print-directory BUILD=$(G1G2) FLOW_GRADE=1g2 RTL_FILES="$(ECO2_RTL)" \
             SIGNOFF_CONFIG=signoff/$(DESIGN)_1g2_eco2.toml BENCH_PERIOD=+period_ns=0.833 \
             SIGNOFF_SPEF=build/signoff/$(DESIGN)_1g2_eco2/parasitics/SS.spef

# The patched copy's design file with the grade's core period
$(G1G2)/design.json: $(ECO2)/design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [c.update(period_ns=0.833, target_ns=0.833) for c in d["clocks"] if c["port"] == "clk"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

grade_synth: $(ECO2)/source/applied
	@$(G1G2_MAKE) synth

grade: $(ECO2)/source/applied
	@$(G1G2_MAKE) $(G1G2)/final.gds

grade_views: grade
	@$(G1G2_MAKE) views

grade_early: grade $(G1G2)/design.json
	@$(G1G2_MAKE) early

grade_equivalence: grade
	@$(G1G2_MAKE) equivalence

# The grade keeps release 1.0's abstract byte for byte and its pin order row
# for row.
grade_ci: grade_early grade_equivalence
	@$(G1G2_MAKE) check_routed check_routed_marker_fails

grade_views_match: grade_views
	@$(call views_match,$(G1G2))

grade_release_views: grade_views
	@mkdir -p views/release_2_1
	cp $(addprefix $(G1G2)/views/,$(RELEASE_FILES)) views/release_2_1/

# The grade's sign-off mirrors make signoff; the abstract grid test runs on
# the grade's abstract.
G1G2_OWN_CHECKS = $(filter-out check_abstract_grid,$(OWN_CHECKS))

signoff_1g2: grade grade_views $(G1G2)/design.json
	status=0; signoff run signoff/$(DESIGN)_1g2_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	 $(MAKE) --no-print-directory grade_views_match || status=1; \
	 for check in $(G1G2_OWN_CHECKS); do $(G1G2_MAKE) $$check || status=1; done; \
	 GRID_LEF=$(G1G2)/views/$(DESIGN).lef GRID_LIBERTY=$(G1G2)/views/$(DESIGN)_TT.lib \
	   $(G1G2_MAKE) RELEASED_LEF=$(G1G2)/views/$(DESIGN).lef RELEASED_LIB=$(G1G2)/views/$(DESIGN)_TT.lib check_abstract_grid || status=1; \
	 exit $$status

endif

tool_versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
