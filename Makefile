# ==============================================================================
# Makefile - build of the Hornpipe-MUS macro
# ==============================================================================

include tools/tools.mk

DESIGN    := hornpipe_mus
BUILD     ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
export BUILD RTL_FILES

.PHONY: all synth floorplan scan gplace stitch place check_floorplan check_floorplan_fails tool_versions clean FORCE
.DELETE_ON_ERROR:

all: place

# ---- Stage inputs ------------------------------------------------------------
# A stage runs again when the content of its inputs changes: their checksums,
# with the settings of the stage, go into a stamp that is rewritten only when
# it differs.
settings = awk '/^\# ---- /{keep = /Design|Kit|$(1)/} keep' flow/settings.tcl

layout_inputs    := tools/tools.mk flow/common.tcl constraints/func.sdc
synth_inputs     := tools/tools.mk tools/synthesize.tcl constraints/func.sdc
floorplan_inputs := $(layout_inputs) flow/floorplan.tcl $(BUILD)/synth.v
scan_inputs      := $(layout_inputs) flow/scan_swap.tcl $(BUILD)/floorplan.odb
gplace_inputs    := $(layout_inputs) flow/global_place.tcl $(BUILD)/scan.odb
stitch_inputs    := $(layout_inputs) flow/scan_stitch.tcl $(BUILD)/gplace.odb
place_inputs     := $(layout_inputs) flow/detail_place.tcl $(BUILD)/stitch.odb

synth_section     := Synthesis
floorplan_section := Floorplan
scan_section      := Scan
gplace_section    := Global placement
stitch_section    := Scan
place_section     := Detailed placement

$(BUILD)/synth.inputs: FORCE
$(BUILD)/floorplan.inputs: FORCE | $(BUILD)/synth.v
$(BUILD)/scan.inputs: FORCE | $(BUILD)/floorplan.odb
$(BUILD)/gplace.inputs: FORCE | $(BUILD)/scan.odb
$(BUILD)/stitch.inputs: FORCE | $(BUILD)/gplace.odb
$(BUILD)/place.inputs: FORCE | $(BUILD)/stitch.odb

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
place: $(BUILD)/place.odb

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
	 for item in outline/aspect macros/gram_rows macros/vector_side pins/sides pins/pairs pins/clocks scan/chains; do \
	   grep -q "^FAIL $$item " $(BUILD)/check_bad_floorplan.log || { echo "not detected: $$item"; exit 1; }; \
	 done; \
	 test $$status -eq 1 && grep -q '^FLOORPLAN CHECK FAIL' $(BUILD)/check_bad_floorplan.log

tool_versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
