# Dolerite-DPD build: stack set-up, synthesis, layout stages and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN := dolerite_dpd
FLOW_DIR := build/flow
STACK_DIR := build/stack
LOG_DIR := $(FLOW_DIR)/logs
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
export FLOW_HOME FLOW_DIR STACK_DIR PLATFORM_DIR FLOW_THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := sdc/func.sdc sdc/shift.sdc sdc/crossings.sdc
BLOCK_CONFIG := signoff/$(DESIGN).toml

# Release that the finished-layout targets take: views, layout checks, reports, hand-off and sign-off.
# Release 1.0 is build/flow. Release 1.1 is ECO 1 on release 1.0's routed database, which build/flow
# still rebuilds unchanged. Release 2.0 is a second layout of release 1.1's design in build/v2/flow,
# made by the same stage scripts with the settings of flow/settings.tcl for LAYOUT_RELEASE 2.0.
# Release 2.1 is ECO 2 on release 2.0's routed database in build/eco2/flow, metal only. Release 3.0
# is a derivative of release 2.1's design with less logic, laid out on its own outline in build/v3/flow.
# Release 3.1 is release 3.0 with its crossings, shift constraints and grid repaired, laid out again on
# the same outline in build/v31/flow.
RELEASE ?= 3.1
ECO_DIR := build/eco1
ECO_FLOW := $(ECO_DIR)/flow
V2_FLOW := build/v2/flow
V3_DIR := build/v3
V3_SRC := $(V3_DIR)/src
V3_FLOW := $(V3_DIR)/flow
V31_DIR := build/v31
V31_SRC := $(V31_DIR)/src
V31_FLOW := $(V31_DIR)/flow
ifeq ($(RELEASE),1.0)
LAYOUT_DIR := $(FLOW_DIR)
LAYOUT_STAGE := 9_eco
SIGNOFF_CONFIG := $(BLOCK_CONFIG)
PLACE_DIR := $(FLOW_DIR)
else ifeq ($(RELEASE),1.1)
LAYOUT_DIR := $(ECO_FLOW)
LAYOUT_STAGE := 10_eco1
SIGNOFF_CONFIG := signoff/$(DESIGN)_eco1.toml
PLACE_DIR := $(FLOW_DIR)
# ECO 1's flop stays off the chains of release 1.1, which the specification records
UNCHAINED_FLOPS := --unchained 'u_adapt_ctrl/bypass_seen*'
else ifeq ($(RELEASE),2.0)
LAYOUT_DIR := $(V2_FLOW)
LAYOUT_STAGE := 9_eco
SIGNOFF_CONFIG := signoff/$(DESIGN)_v2.toml
PLACE_DIR := $(V2_FLOW)
EARLY_CONFIG := $(SIGNOFF_CONFIG)
SPARE_TYPES := flow/spare_types.tcl
else ifeq ($(RELEASE),2.1)
LAYOUT_DIR := build/eco2/flow
LAYOUT_STAGE := 10_eco2
SIGNOFF_CONFIG := signoff/$(DESIGN)_eco2.toml
PLACE_DIR := $(V2_FLOW)
# Release 2.1 has no placement of its own: CI's flow checks and early sign-off take release 2.0's
EARLY_CONFIG := signoff/$(DESIGN)_v2.toml
SPARE_TYPES := flow/spare_types.tcl
# Release 2.0's netlist with ECO 2's spares rewired: its units are release 2.0's, and the spares
# that the ECO took leave the count of free spares
SIZE_UNITS := $(V2_FLOW)/1_synth_units.txt
SPARES_USED := build/eco2/flow/reports/10_eco2_map.rpt
# The path report adds the worst paths through each net that ECO 2 changed
PATH_NETS := build/eco2/flow/10_eco2_changed_nets.txt
else ifeq ($(RELEASE),3.0)
LAYOUT_DIR := $(V3_FLOW)
LAYOUT_STAGE := 9_eco
SIGNOFF_CONFIG := signoff/$(DESIGN)_v3.toml
PLACE_DIR := $(V3_FLOW)
EARLY_CONFIG := $(SIGNOFF_CONFIG)
SPARE_TYPES := flow/spare_types_v3.tcl
else ifeq ($(RELEASE),3.1)
LAYOUT_DIR := $(V31_FLOW)
LAYOUT_STAGE := 9_eco
SIGNOFF_CONFIG := signoff/$(DESIGN)_v31.toml
PLACE_DIR := $(V31_FLOW)
EARLY_CONFIG := $(SIGNOFF_CONFIG)
SPARE_TYPES := flow/spare_types_v3.tcl
else
$(error RELEASE is 1.0, 1.1, 2.0, 2.1, 3.0 or 3.1)
endif
# PLACE_DIR is the flow whose placement the CI checks take: release 1.1 has none of its own, and
# PLACE_RTL_FILES the RTL of its synthesis.
PLACE_RTL_FILES = $(if $(filter $(FLOW_DIR),$(PLACE_DIR)),$(RTL_FILES),$(if $(filter $(V3_FLOW),$(PLACE_DIR)),$(V3_RTL_FILES),$(if $(filter $(V31_FLOW),$(PLACE_DIR)),$(V31_RTL_FILES),$(ECO_RTL_FILES))))
EARLY_CONFIG ?= $(BLOCK_CONFIG)
LAYOUT_DB := $(LAYOUT_DIR)/$(LAYOUT_STAGE).odb
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports

.PHONY: picture signoff check-floorplan-final all stack test-stack synth floorplan place ci-flow check-floorplan early equivalence test model-test signoff-design clean-flow FORCE \
	cts route eco gds layout-checks check-gds-layers check-grid-share clock-report test-layout-checks views \
	path-report size-report test-reports spare-mix test-spare-mix drop-map test-drop-map compare-pins pin-table
all: place

# Content stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when that changes, so a stage reruns
# on new content and never on a newer date alone.
# Each make writes its own temporary file, since a release run starts several makes side by side.
define stamp
	@mkdir -p $(dir $@)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(filter-out FORCE,$^) $(1) > $$new; \
		if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; fi
endef

# The same, over the files $(1) alone
define stamp_only
	@mkdir -p $(dir $@)
	@new=$$(mktemp $@.XXXXXX); sha256sum $(1) > $$new; \
		if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; fi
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
	@mkdir -p build
	@if tclsh scripts/stack_setup.tcl -lef tests/cases/stack_tech_without_m9.lef -out build/stack_bad 2> build/stack_bad.log; then \
		echo "test-stack: the set-up accepted a LEF without M9"; exit 1; fi
	@grep -q "expected layer V8 after M8" build/stack_bad.log || { cat build/stack_bad.log; exit 1; }
	@echo "test-stack: a LEF without M9 was refused: $$(cat build/stack_bad.log)"

include tools/flow.mk
include checks.mk
include tools/sim.mk

# Synthesis
$(FLOW_DIR)/1_synth.sha256: design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(STACK_FILES) FORCE
	$(call stamp)

synth: $(FLOW_DIR)/1_synth.v

# Layout stages, each a script in flow/ that reads the previous checkpoint and writes its own. Each
# release's flow runs the same scripts in its own folder, with LAYOUT_RELEASE choosing its settings.
FLOW_SETTINGS := flow/settings.tcl

define layout_stage
$(4)/$(1).sha256: $(4)/$(2) flow/$(3).tcl $(FLOW_SETTINGS) $(SDC_FILES) $(STACK_FILES) $(6) FORCE
	$$(call stamp)

$(4)/$(1).odb: $(4)/$(1).sha256
	@mkdir -p $(4)/logs
	FLOW_DIR=$(4) LAYOUT_RELEASE=$(5) $$(call run_layout,flow/$(3).tcl,$(4)/logs/$(1).log)
endef

# Every stage of one release's flow, in the folder $(1) for LAYOUT_RELEASE $(2), with the extra inputs
# $(3) of the placement stages
define release_flow
$(eval $(call layout_stage,2_1_floorplan,1_synth.v,floorplan,$(1),$(2),$(3)))
$(eval $(call layout_stage,2_2_scan_replace,2_1_floorplan.odb,scan_replace,$(1),$(2)))
$(eval $(call layout_stage,3_pdn,2_2_scan_replace.odb,pdn,$(1),$(2),flow/grid.tcl scripts/grid_share.tcl $(3)))
$(eval $(call layout_stage,4_1_place_global,3_pdn.odb,place_global,$(1),$(2),$(3)))
$(eval $(call layout_stage,4_2_scan_stitch,4_1_place_global.odb,scan_stitch,$(1),$(2)))
$(eval $(call layout_stage,4_3_place_global,4_2_scan_stitch.odb,place_timing,$(1),$(2)))
$(eval $(call layout_stage,5_place_detail,4_3_place_global.odb,place_detail,$(1),$(2)))
$(eval $(call layout_stage,6_repair,5_place_detail.odb,repair,$(1),$(2)))
$(eval $(call layout_stage,7_cts,6_repair.odb,cts,$(1),$(2),flow/corners.tcl))
$(eval $(call layout_stage,8_route,7_cts.odb,route,$(1),$(2),flow/corners.tcl))
$(eval $(call layout_stage,9_eco,8_route.odb,eco,$(1),$(2),flow/corners.tcl))
$(eval $(call check_stage,func,$(1),$(2)))
$(eval $(call check_stage,shift,$(1),$(2)))

$(1)/final.def: $(1)/9_eco.odb
	@test -f $$@
endef

# Flow checks on the placed design, once for each mode: no unconstrained endpoint, no constraint that
# matches nothing, legal macros and connected supplies. The functional run also writes the netlist.
define check_stage
$(2)/4_check_$(1).sha256: $(2)/4_3_place_global.odb scripts/flow_check.tcl scripts/flow_check_endpoints.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$$(call stamp)

$(2)/4_check_$(1).ok: $(2)/4_check_$(1).sha256
	@mkdir -p $(2)/logs
	FLOW_DIR=$(2) LAYOUT_RELEASE=$(3) CHECK_MODE=$(1) SDC_FILE=sdc/$(1).sdc $$(call run_layout,scripts/flow_check.tcl,$(2)/logs/4_check_$(1).log)
	@touch $$@
endef

# Release 1.0 from its own synthesis
$(eval $(call release_flow,$(FLOW_DIR),1.0))

# Release 2.0 from the synthesis of the patched RTL, which is release 1.1's design
V2_PLACEMENT_INPUTS := flow/pins.tcl flow/spares.tcl flow/spare_types.tcl
$(eval $(call release_flow,$(V2_FLOW),2.0,$(V2_PLACEMENT_INPUTS)))

$(V2_FLOW)/1_synth.v: $(ECO_DIR)/synth/1_synth.v
	@mkdir -p $(V2_FLOW)/logs
	rm -rf $(V2_FLOW)/1_synth_stages
	cp -r $(ECO_DIR)/synth/1_synth_stages $(ECO_DIR)/synth/1_synth_units.txt $(V2_FLOW)/
	cp $< $@

ci-flow: $(PLACE_DIR)/4_check_func.ok $(PLACE_DIR)/4_check_shift.ok
floorplan: $(PLACE_DIR)/2_1_floorplan.odb
place: $(PLACE_DIR)/6_repair.odb

# Clock trees, routing and the last repairs on the routed layout
cts: $(PLACE_DIR)/7_cts.odb
route: $(PLACE_DIR)/8_route.odb
eco: $(PLACE_DIR)/9_eco.odb
# Final layout and its stream
# The cells keep their own layouts as instances. The memories have none and stay black boxes.
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
LAYOUT_LEFS := $(STACK_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

%/final.gds: %/final.def scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $< --lyt $(KLAYOUT_TECH) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		$(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake(ram|regfile)_.*' --out $@ > $*/logs/final_gds.log 2>&1 \
		|| { tail -20 $*/logs/final_gds.log; exit 1; }

gds: $(LAYOUT_DIR)/final.gds

# Own checks of the finished layout
layout-checks: check-gds-layers check-grid-share clock-report

check-gds-layers: $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py --lyt $(KLAYOUT_TECH) $<

check-grid-share: $(LAYOUT_DB)
	LAYOUT_DB=$< GRID_SHARE_REPORT=$(LAYOUT_REPORTS)/grid_share.rpt \
		$(call run_layout,scripts/grid_share.tcl,$(LAYOUT_LOGS)/grid_share.log)
	@cat $(LAYOUT_REPORTS)/grid_share.rpt

clock-report: $(LAYOUT_DB)
	for corner in SS FF; do \
		CLOCK_CORNER=$$corner LAYOUT_DB=$< LAYOUT_SPEF=$(LAYOUT_DIR)/$(LAYOUT_STAGE).spef \
			CLOCK_REPORT=$(LAYOUT_REPORTS)/clock_$$corner.rpt \
			$(call run_layout,scripts/clock_report.tcl,$(LAYOUT_LOGS)/clock_$$corner.log); \
		cat $(LAYOUT_REPORTS)/clock_$$corner.rpt; \
	done

# Each check must refuse its bad input
BAD_DIR := build/checks_bad

test-layout-checks: $(STACK_FILES)
	@mkdir -p $(BAD_DIR)
	@if $(PYTHON_EXE) scripts/check_gds_layers.py --lyt $(KLAYOUT_TECH) tests/cases/gds_upper_metal.txt > $(BAD_DIR)/gds.log 2>&1; then \
		echo "test-layout-checks: a GDS with M8 and V7 shapes was accepted"; exit 1; fi
	@grep -q "shapes on M8" $(BAD_DIR)/gds.log || { cat $(BAD_DIR)/gds.log; exit 1; }
	@if (LAYOUT_DB=tests/cases/grid_dense_m5.def TECH_LEF=$(STACK_DIR)/asap7_tech_1x_201209.lef \
		$(call run_layout,scripts/grid_share.tcl,$(BAD_DIR)/grid.log)) > /dev/null; then \
		echo "test-layout-checks: a grid on half the M5 tracks was accepted"; exit 1; fi
	@grep -q "tracks on M5" $(BAD_DIR)/grid.log || { cat $(BAD_DIR)/grid.log; exit 1; }
	@if (LAYOUT_DB=tests/cases/grid_wide_m6.def TECH_LEF=$(STACK_DIR)/asap7_tech_1x_201209.lef \
		$(call run_layout,scripts/grid_share.tcl,$(BAD_DIR)/grid_wide.log)) > /dev/null; then \
		echo "test-layout-checks: wide M6 straps within the minimum spacing's quarter were accepted"; exit 1; fi
	@grep -q "tracks on M6" $(BAD_DIR)/grid_wide.log || { cat $(BAD_DIR)/grid_wide.log; exit 1; }
	@if (LAYOUT_DB=tests/cases/grid_no_supply.def TECH_LEF=$(STACK_DIR)/asap7_tech_1x_201209.lef \
		$(call run_layout,scripts/grid_share.tcl,$(BAD_DIR)/grid_none.log)) > /dev/null; then \
		echo "test-layout-checks: a layout without a grid was accepted"; exit 1; fi
	@grep -q "no supply shapes" $(BAD_DIR)/grid_none.log || { cat $(BAD_DIR)/grid_none.log; exit 1; }
	@if (LAYOUT_DB=tests/cases/clock_no_tree.def SDC_FILE=tests/cases/clock_no_tree.sdc \
		$(call run_layout,scripts/clock_report.tcl,$(BAD_DIR)/clock.log)) > /dev/null; then \
		echo "test-layout-checks: a clock without a tree was accepted"; exit 1; fi
	@grep -q "core_clk has 2 sinks without a tree" $(BAD_DIR)/clock.log || { cat $(BAD_DIR)/clock.log; exit 1; }
	@if (FLOW_DIR=$(BAD_DIR)/flow_check CHECK_MODE=shift SDC_FILE=tests/cases/flow_check_gated.sdc \
		PLACED_DEF=tests/cases/flow_check_gated.def openroad -no_init -no_splash -exit scripts/flow_check_endpoints.tcl) \
		> $(BAD_DIR)/endpoints.log 2>&1; then echo "test-layout-checks: registers behind a held clock gate passed untimed"; exit 1; fi
	@grep -q "flow check (shift): 9 endpoints, 6 unconstrained" $(BAD_DIR)/endpoints.log || { cat $(BAD_DIR)/endpoints.log; exit 1; }
	@echo "test-layout-checks: each check refused its bad input"

# Worst paths, port budgets and crossing bounds of the finished layout, one session for each mode and
# corner. Sign-off's own extraction of a corner is read when it is newer than the layout, and the ECO
# stage's extraction otherwise.
PATH_SESSIONS ?= func:SS func:FF shift:SS shift:FF
SIGNOFF_SPEF_DIR := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics

path-report: $(LAYOUT_DB)
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@rm -f $(LAYOUT_REPORTS)/paths.rpt
	@for session in $(PATH_SESSIONS); do \
		mode=$${session%:*}; corner=$${session#*:}; \
		spef=$(SIGNOFF_SPEF_DIR)/$$corner.spef; \
		if [ ! $$spef -nt $< ]; then spef=$(LAYOUT_DIR)/$(LAYOUT_STAGE).spef; fi; \
		report=$(LAYOUT_REPORTS)/paths_$${mode}_$$corner.rpt; \
		echo "path-report: $$mode mode at $$corner with $$spef"; \
		PATH_MODE=$$mode PATH_CORNER=$$corner LAYOUT_DB=$< LAYOUT_SPEF=$$spef PATH_REPORT=$$report \
			$(if $(PATH_NETS),PATH_NETS=$(PATH_NETS)) \
			$(call run_layout,scripts/path_report.tcl,$(LAYOUT_LOGS)/paths_$${mode}_$$corner.log); \
		cat $$report >> $(LAYOUT_REPORTS)/paths.rpt; \
	done
	@cat $(LAYOUT_REPORTS)/paths.rpt

# Cells per unit as synthesized and as placed, the cells that the flow added, and the spares within
# reach of each unit
SIZE_UNITS ?= $(LAYOUT_DIR)/1_synth_units.txt

size-report: $(LAYOUT_DIR)/final.def
	tclsh scripts/size_report.tcl -units $(SIZE_UNITS) -def $< -out $(LAYOUT_REPORTS)/size.rpt \
		$(if $(SPARE_TYPES),-spares $(SPARE_TYPES)) $(if $(SPARES_USED),-used $(SPARES_USED))

# Spares that ECO 1's cells take once remapped, which the spare types of the flow must list
spare-mix: $(ECO_FLOW)/eco1_edits.tcl
	python3 scripts/spare_mix.py $< --types flow/spare_types.tcl

test-spare-mix:
	@mkdir -p $(BAD_DIR)
	@if python3 scripts/spare_mix.py tests/cases/spare_mix_unknown.tcl > $(BAD_DIR)/spare_mix.log 2>&1; then \
		echo "test-spare-mix: a cell without a remap was accepted"; exit 1; fi
	@grep -q "FAIL no remap for MAJx2_ASAP7_75t_R (eco2_cell2)" $(BAD_DIR)/spare_mix.log || { cat $(BAD_DIR)/spare_mix.log; exit 1; }
	@echo "test-spare-mix: the remap refused: $$(grep FAIL $(BAD_DIR)/spare_mix.log)"

# Each report must refuse its bad input
test-reports:
	@mkdir -p $(BAD_DIR)
	@if tclsh scripts/size_report.tcl -units tests/cases/size_units.txt -def tests/cases/size_extra_cell.def \
		> $(BAD_DIR)/size.log 2>&1; then \
		echo "test-reports: a unit with more cells than synthesis made was accepted"; exit 1; fi
	@grep -q "u_fwd_path has 4 cells with synthesized names, synthesis made 3" $(BAD_DIR)/size.log \
		|| { cat $(BAD_DIR)/size.log; exit 1; }
	@if tclsh scripts/size_report.tcl -units tests/cases/size_units.txt -def tests/cases/size_few_spares.def \
		-spares tests/cases/size_spare_types.tcl > $(BAD_DIR)/size_spares.log 2>&1; then \
		echo "test-reports: a unit with too few spares within reach was accepted"; exit 1; fi
	@grep -q "size_report: u_fwd_path has 2 nand2 spares within 30.0 um, 1.5 x 2 = 3 needed" $(BAD_DIR)/size_spares.log \
		|| { cat $(BAD_DIR)/size_spares.log; exit 1; }
	@if (LAYOUT_DB=tests/cases/clock_no_tree.def LAYOUT_SPEF=$(BAD_DIR)/no_such.spef \
		$(call run_layout,scripts/path_report.tcl,$(BAD_DIR)/paths.log)) > /dev/null; then \
		echo "test-reports: a path report without parasitics was accepted"; exit 1; fi
	@grep -q "no SPEF at $(BAD_DIR)/no_such.spef" $(BAD_DIR)/paths.log || { cat $(BAD_DIR)/paths.log; exit 1; }
	@if $(PYTHON_EXE) scripts/layout_picture.py --def tests/cases/size_few_spares.def --lef $(BAD_DIR)/no_such.lef \
		--used tests/cases/picture_used_no_spare.rpt --out $(BAD_DIR)/picture.png > $(BAD_DIR)/picture.log 2>&1; then \
		echo "test-reports: a map report whose gate sits on no spare was accepted"; exit 1; fi
	@grep -q "picture_used_no_spare.rpt:3: no spare in the third column" $(BAD_DIR)/picture.log \
		|| { cat $(BAD_DIR)/picture.log; exit 1; }
	@echo "test-reports: the size report refused: $$(grep -o 'size_report: .*' $(BAD_DIR)/size.log)"
	@echo "test-reports: the size report refused: $$(grep -o 'size_report: .*' $(BAD_DIR)/size_spares.log)"
	@echo "test-reports: the path report refused: $$(grep -o 'path_report: .*' $(BAD_DIR)/paths.log | head -1)"
	@echo "test-reports: the picture refused: $$(grep -o 'layout_picture: .*' $(BAD_DIR)/picture.log)"

# Hand-off views
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(DESIGN).,lef v spef sdc)
VIEW_ENV := FLOW_DIR=$(LAYOUT_DIR) FINAL_STAGE=$(LAYOUT_STAGE)

$(VIEW_FILES) &: $(LAYOUT_DB) flow/views.tcl
	$(VIEW_ENV) $(call run_layout,flow/views.tcl,$(LAYOUT_LOGS)/views.log)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DB) $(VIEW_DIR)/$(DESIGN).spef flow/timing_model.tcl flow/corners.tcl
	$(VIEW_ENV) VIEW_CORNER=$* $(call run_layout,flow/timing_model.tcl,$(LAYOUT_LOGS)/timing_model_$*.log)

views: $(VIEW_FILES) $(foreach corner,SS TT FF,$(VIEW_DIR)/$(DESIGN)_$(corner).lib) $(LAYOUT_DIR)/final.gds

# Hand-off folder for chip integration, with its checks
include handoff.mk

# ECO 1 on the release 1.0 layout, and ECO 2 on release 2.0's
include eco.mk

# Release 3.0, and its repair, release 3.1
include v3.mk
include v31.mk

# Unit benches of release 3.0's changed units and of the sequencer's discard
include tools/units.mk

# Floorplan and scan targets on the placed design, and the check's refusal of a pin on the east edge.
# Release 2.0 also holds every bus to index order, which releases 1.0 and 1.1 never had.
# Release 3.0 has its own outline, regions and pin table, which release 3.1 keeps.
SETTINGS_RELEASE := $(if $(filter 3.0 3.1,$(RELEASE)),$(RELEASE),$(if $(filter 2.0 2.1,$(RELEASE)),2.0,1.0))
PIN_SECTION := $(if $(filter 3.0 3.1,$(RELEASE)),Floorplan of release 3.0,Second layout (release 2.0))
PIN_ORDER_CHECK := $(if $(filter 2.0 2.1 3.0 3.1,$(RELEASE)),--pin-order --pin-section '$(PIN_SECTION)')
FLOORPLAN_CHECK_ARGS := --release $(SETTINGS_RELEASE) \
	--floorplan $(PLACE_DIR)/2_1_floorplan.def --placed $(PLACE_DIR)/4_3_place_global.def --chains $(PIN_ORDER_CHECK) \
	--lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

check-floorplan: ci-flow
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS)
	python3 scripts/test_check_floorplan.py $(FLOORPLAN_CHECK_ARGS)
	@mkdir -p build/checks_bad
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_die_3417.def --placed tests/cases/floorplan_die_3417.def \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef > build/checks_bad/floorplan_die.log; then \
		echo "check-floorplan: a 442.8 x 129.6 um die was accepted"; exit 1; fi
	@grep -q "die is 442.80 x 129.60 um, aspect 3.417, outside 3.49 to 3.51" build/checks_bad/floorplan_die.log \
		|| { cat build/checks_bad/floorplan_die.log; exit 1; }
	@echo "check-floorplan: the 442.8 x 129.6 um die was refused: $$(grep aspect build/checks_bad/floorplan_die.log)"
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bus_swapped.def --placed tests/cases/floorplan_bus_swapped.def \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --pin-order > build/checks_bad/floorplan_bus.log; then \
		echo "check-floorplan: tx_out_tdata with bits 1 and 2 swapped was accepted"; exit 1; fi
	@grep -qF "bus tx_out_tdata is out of index order on the south edge, tx_out_tdata[2] stands west of tx_out_tdata[1]" \
		build/checks_bad/floorplan_bus.log || { cat build/checks_bad/floorplan_bus.log; exit 1; }
	@echo "check-floorplan: the swapped bus was refused: $$(grep 'index order' build/checks_bad/floorplan_bus.log)"
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_valid_apart.def --placed tests/cases/floorplan_valid_apart.def \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --pin-order > build/checks_bad/floorplan_valid.log; then \
		echo "check-floorplan: tx_out_tvalid 35 um from its data was accepted"; exit 1; fi
	@grep -qF "pin tx_out_tvalid stands 34.94 um from tx_out_tdata, more than twice the widest gap between its bits (1.20 um)" \
		build/checks_bad/floorplan_valid.log || { cat build/checks_bad/floorplan_valid.log; exit 1; }
	@echo "check-floorplan: the valid bit away from its bus was refused: $$(grep 'tx_out_tvalid stands' build/checks_bad/floorplan_valid.log)"
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_pin_range.def --placed tests/cases/floorplan_pin_range.def \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --pin-order > build/checks_bad/floorplan_range.log; then \
		echo "check-floorplan: tx_out_tdata[2] east of the tx_out range was accepted"; exit 1; fi
	@grep -qF "pin tx_out_tdata[2] stands at x = 373.980 um, outside the tx_out range of the specification's pin table (334.2 to 373.0 um)" \
		build/checks_bad/floorplan_range.log || { cat build/checks_bad/floorplan_range.log; exit 1; }
	@echo "check-floorplan: the pin outside its range was refused: $$(grep 'outside the tx_out range' build/checks_bad/floorplan_range.log)"
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_spare_end.def \
		--placed tests/cases/floorplan_spare_end.def --chains \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		> build/checks_bad/floorplan_spare_end.log; then \
		echo "check-floorplan: a chain that ends on a spare flop was accepted"; exit 1; fi
	@grep -qF "chain from scan_in[0] ends on a spare flop, spare_x8_y2_sdfh_0" build/checks_bad/floorplan_spare_end.log \
		|| { cat build/checks_bad/floorplan_spare_end.log; exit 1; }
	@echo "check-floorplan: the chain that ends on a spare flop was refused: $$(grep 'spare flop' build/checks_bad/floorplan_spare_end.log)"

# Constraints and taps on the placed design
early: ci-flow
	signoff run $(EARLY_CONFIG) --early $(PLACE_DIR)/4_3_place_global.def --out build/signoff/early

# Mutants run on every landing since the bench first passed, and coverage since the RTL freeze
SIGNOFF_JOBS ?= 12

# The release's design description: the repository's for release 1.0, the patched copy's otherwise
RELEASE_SOURCE := $(if $(filter 3.1,$(RELEASE)),$(V31_SRC),$(if $(filter 3.0,$(RELEASE)),$(V3_SRC),$(if $(filter 2.1,$(RELEASE)),$(ECO2_SRC),$(ECO_DIR)/src)))
RELEASE_DESIGN := $(if $(filter 1.0,$(RELEASE)),,$(RELEASE_SOURCE)/design.json)

signoff-design: stack $(RELEASE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/design

model-test:
	python3 model/test_model.py

# Full sign-off of the finished layout: every check of the command in both modes and three
# corners, then the project's own checks. Every step runs even when one before it fails, and
# the target fails if any did. Misses stand in signoff/pending.
SIGNOFF_FULL_JOBS ?= 4
# SIGNOFF_RECORD=--record renews runs/signoff.csv from a run that is to be committed
SIGNOFF_RECORD ?=
FINAL_NETLIST := $(VIEW_DIR)/$(DESIGN).v
OWN_CHECKS := scan-shift reset-x-sim reset-x-sim-stitched vt-share check-grid-share check-gds-layers clock-report check-floorplan-final

check-floorplan-final: $(LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --release $(SETTINGS_RELEASE) --floorplan $(PLACE_DIR)/2_1_floorplan.def \
		--placed $(LAYOUT_DIR)/final.def --chains $(PIN_ORDER_CHECK) \
		$(UNCHAINED_FLOPS) \
		--lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# Sign-off reads the release's design description and its synthesized netlist (files.synth), and the
# reset X runs simulate that netlist, which release 2.1's layout stages do not build
signoff: views $(RELEASE_DESIGN) $(RELEASE_SYNTH)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_RECORD) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FINAL_NETLIST) RESET_X_STITCHED=$(FINAL_NETLIST) \
			RESET_X_RTL="$(RELEASE_RTL_FILES)" RESET_X_NETLIST=$(RELEASE_SYNTH) VT_SHARE_DESIGN=$(LAYOUT_DIR)/final.def \
			|| { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# Floorplan picture of the routed layout for the README (doc/images/routed.png is a copy);
# in release 2.1 the spares that ECO 2 took are marked from its map report
$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.py scripts/check_floorplan.py $(SPARES_USED)
	$(PYTHON_EXE) scripts/layout_picture.py --def $< $(addprefix --lef ,$(filter-out $(STACK_DIR)/%,$(LAYOUT_LEFS))) \
		$(if $(SPARES_USED),--used $(SPARES_USED)) --out $@ --width 1000

picture: $(LAYOUT_DIR)/routed.png

# Static drop maps of a sign-off run, one for each net, with the macros of the release's layout
DROP_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/ir
DROP_RUN ?= release $(RELEASE) sign-off
DROP_DEF ?= $(LAYOUT_DIR)/final.def
DROP_LAYOUT = $(if $(wildcard $(DROP_DEF)),--def $(DROP_DEF) $(addprefix --lef ,$(filter $(PLATFORM_DIR)/lef/fake%,$(LAYOUT_LEFS))))

drop-map:
	@mkdir -p $(LAYOUT_DIR)
	@for net in VDD VSS; do \
		$(PYTHON_EXE) scripts/drop_map.py $(DROP_DIR)/$$net.voltage.csv --net $$net --run "$(DROP_RUN)" \
			--config $(SIGNOFF_CONFIG) $(DROP_LAYOUT) $(if $(DROP_SCALE_MV),--scale-mv $(DROP_SCALE_MV)) \
			--out $(LAYOUT_DIR)/drop_$$net.png; \
	done

# The drop map must refuse each of its bad voltage files, with the lines of tests/cases/drop_map_NAME.expected
test-drop-map:
	@mkdir -p $(BAD_DIR)
	@for case in broken empty no_voltage unparsed other_net; do \
		log=$(BAD_DIR)/drop_map_$$case.log; \
		if $(PYTHON_EXE) scripts/drop_map.py tests/cases/drop_map_$$case.csv --net VDD --run "$$case" \
			--config $(BLOCK_CONFIG) --out $(BAD_DIR)/drop_map_$$case.png > $$log 2>&1; then \
			echo "test-drop-map: tests/cases/drop_map_$$case.csv was accepted"; exit 1; fi; \
		test -s tests/cases/drop_map_$$case.expected || { echo "test-drop-map: no tests/cases/drop_map_$$case.expected"; exit 1; }; \
		if grep -vxFf $$log tests/cases/drop_map_$$case.expected; then \
			cat $$log; echo "test-drop-map: the refusal of drop_map_$$case.csv lacks the lines above"; exit 1; fi; \
		echo "test-drop-map: refused: $$(cat $$log)"; \
	done

# What CI runs
# The ECO stages of releases 1.1 and 2.1 and their tests (test-eco-scripts, test-eco2-scripts,
# test-spare-mix) serve no later layout and stay out of it; they run at release 3.0's commit.
test: signoff-design model-test units test-patch-list test-source-copy test-stack test-scan-shift test-vt-share test-reset-x-sim test-layout-checks test-view-checks test-reports \
	test-drop-map ci-flow check-floorplan equivalence early

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
