# Dolerite-DPD build: stack set-up, synthesis, layout stages and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN := dolerite_dpd
FLOW_DIR := build/flow
STACK_DIR := build/stack
LOG_DIR := $(FLOW_DIR)/logs
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
export FLOW_DIR STACK_DIR PLATFORM_DIR FLOW_THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := sdc/func.sdc sdc/shift.sdc sdc/crossings.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: all stack test-stack synth floorplan place ci-flow early eqcheck test model-test signoff-design clean-flow FORCE
all: place

# Content stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when that changes, so a stage reruns
# on new content and never on a newer date alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Seven-layer stack
STACK_SOURCES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/rcx_patterns.rules \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/fastroute.tcl
STACK_FILES := $(addprefix $(STACK_DIR)/,asap7_tech_1x_201209.lef rcx_patterns.rules setRC.tcl make_tracks.tcl fastroute.tcl)

$(STACK_DIR)/stack.sha256: scripts/stack_setup.tcl $(STACK_SOURCES) FORCE
	$(call stamp)

$(STACK_FILES) &: $(STACK_DIR)/stack.sha256
	tclsh scripts/stack_setup.tcl -out $(STACK_DIR)

stack: $(STACK_FILES)

# The set-up must refuse a technology file that stops at M8
test-stack:
	@if tclsh scripts/stack_setup.tcl -lef tests/cases/stack_tech_without_m9.lef -out build/stack_bad 2> build/stack_bad.log; then \
		echo "test-stack: the set-up accepted a LEF without M9"; exit 1; fi
	@grep -q "expected layer V8 after M8" build/stack_bad.log || { cat build/stack_bad.log; exit 1; }
	@echo "test-stack: a LEF without M9 was refused: $$(cat build/stack_bad.log)"

include tools/flow.mk
-include tools/sim.mk

# Synthesis
$(FLOW_DIR)/1_synth.sha256: design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(STACK_DIR)/stack.sha256 FORCE
	$(call stamp)

synth: $(FLOW_DIR)/1_synth.v

# Layout stages, each a script in flow/ that reads the previous checkpoint and writes its own
FLOW_SETTINGS := flow/settings.tcl

define layout_stage
$(FLOW_DIR)/$(1).sha256: $(FLOW_DIR)/$(2) flow/$(3).tcl $(FLOW_SETTINGS) $(SDC_FILES) $(STACK_DIR)/stack.sha256 FORCE
	$$(call stamp)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha256
	@mkdir -p $(LOG_DIR)
	$$(call run_layout,flow/$(3).tcl,$(LOG_DIR)/$(1).log)
endef

$(eval $(call layout_stage,2_1_floorplan,1_synth.v,floorplan))
$(eval $(call layout_stage,2_2_scan_replace,2_1_floorplan.odb,scan_replace))
$(eval $(call layout_stage,3_pdn,2_2_scan_replace.odb,pdn))
$(eval $(call layout_stage,4_1_place_global,3_pdn.odb,place_global))
$(eval $(call layout_stage,4_2_scan_stitch,4_1_place_global.odb,scan_stitch))
$(eval $(call layout_stage,4_3_place_global,4_2_scan_stitch.odb,place_timing))
$(eval $(call layout_stage,5_place_detail,4_3_place_global.odb,place_detail))
$(eval $(call layout_stage,6_repair,5_place_detail.odb,repair))

# Flow checks on the placed design, once for each mode: no unconstrained endpoint, no constraint that
# matches nothing, legal macros and connected supplies. The functional run also writes the netlist.
define check_stage
$(FLOW_DIR)/4_check_$(1).sha256: $(FLOW_DIR)/4_3_place_global.odb scripts/flow_check.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$$(call stamp)

$(FLOW_DIR)/4_check_$(1).ok: $(FLOW_DIR)/4_check_$(1).sha256
	@mkdir -p $(LOG_DIR)
	CHECK_MODE=$(1) SDC_FILE=sdc/$(1).sdc $$(call run_layout,scripts/flow_check.tcl,$(LOG_DIR)/4_check_$(1).log)
	@touch $$@
endef

$(eval $(call check_stage,func))
$(eval $(call check_stage,shift))

floorplan: $(FLOW_DIR)/2_1_floorplan.odb
ci-flow: $(FLOW_DIR)/4_check_func.ok $(FLOW_DIR)/4_check_shift.ok
place: $(FLOW_DIR)/6_repair.odb

# Constraints and taps on the placed design
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_3_place_global.def

signoff-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

model-test:
	python3 model/test_model.py

# What CI runs
test: signoff-design model-test test-stack ci-flow eqcheck early

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
