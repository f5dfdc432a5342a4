# Hand-off to chip integration: the views of one run gathered in build/handoff, checked and listed; included by the top Makefile

HANDOFF_DIR := build/handoff/$(RELEASE)
HANDOFF_RUN ?=
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_COPIES := $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(foreach corner,SS TT FF,$(DESIGN)_$(corner).lib)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(HANDOFF_COPIES) physical_cells.txt \
	$(DESIGN)_func.sdc $(DESIGN)_shift.sdc stack_setup.tcl stack_setup.sha256)

.PHONY: handoff handoff-checks check-handoff-lef check-handoff-gds test-view-checks compare-pins check-manifest \
	compare-masks test-check-manifest test-compare-masks

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_RUN),)
$(error make handoff needs the name of the run, as in make handoff HANDOFF_RUN=r10)
endif
endif

# GDS and the views of the routed block
$(HANDOFF_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/%: $(VIEW_DIR)/%
	@mkdir -p $(dir $@)
	cp $< $@

# Tap and fill cells are in the layout but not in the netlist
$(HANDOFF_DIR)/physical_cells.txt: $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/$(DESIGN).v scripts/physical_cells.py
	$(PYTHON_EXE) scripts/physical_cells.py --def $< --netlist $(HANDOFF_DIR)/$(DESIGN).v --lef $(HANDOFF_LEFS) --out $@

# Constraints of each mode with plain values, read on the routed block with its parasitics
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(LAYOUT_DB) $(VIEW_DIR)/$(DESIGN).spef sdc/%.sdc sdc/crossings.sdc \
		scripts/handoff_sdc.tcl flow/corners.tcl
	@mkdir -p $(dir $@) $(LAYOUT_LOGS)
	$(VIEW_ENV) SDC_MODE=$* HANDOFF_SDC=$@ LAYOUT_SPEF=$(VIEW_DIR)/$(DESIGN).spef \
		$(call run_layout,scripts/handoff_sdc.tcl,$(LAYOUT_LOGS)/handoff_sdc_$*.log)
	@tail -1 $(LAYOUT_LOGS)/handoff_sdc_$*.log

# Stack set-up with the kit files that it reads and the files that it writes
$(HANDOFF_DIR)/stack_setup.tcl: scripts/stack_setup.tcl
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/stack_setup.sha256: $(STACK_SOURCES) $(STACK_FILES)
	@mkdir -p $(dir $@)
	{ echo "# Read by stack_setup.tcl, under the ASAP7 platform of the kit"; \
		cd $(PLATFORM_DIR) && sha256sum $(STACK_SOURCES:$(PLATFORM_DIR)/%=%); \
		echo "# Written by stack_setup.tcl"; \
		cd $(CURDIR)/$(STACK_DIR) && sha256sum $(notdir $(STACK_FILES)); } > $@

# Checks of the gathered files
handoff-checks: check-handoff-lef check-handoff-gds $(addprefix check-handoff-sdc-,func shift) \
	$(addprefix check-handoff-lib-,SS TT FF)

check-handoff-lef: $(HANDOFF_DIR)/$(DESIGN).lef $(LAYOUT_DIR)/final.def
	$(PYTHON_EXE) scripts/check_lef_view.py $< --def $(LAYOUT_DIR)/final.def --rtl rtl/$(DESIGN).sv --top $(DESIGN) \
		--tech $(KIT_TECH_LEF)

check-handoff-gds: $(HANDOFF_DIR)/$(DESIGN).gds
	$(PYTHON_EXE) scripts/check_gds_layers.py --lyt $(KLAYOUT_TECH) $<

check-handoff-sdc-%: $(HANDOFF_DIR)/$(DESIGN)_%.sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef
	@mkdir -p $(LAYOUT_LOGS)
	VIEW_SDC=$< VIEW_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN).spef VIEW_CORNER=SS \
		$(call run_layout,scripts/check_sdc_view.tcl,$(LAYOUT_LOGS)/check_sdc_view_$*.log)
	@grep "^check_sdc_view:" $(LAYOUT_LOGS)/check_sdc_view_$*.log

check-handoff-lib-%: $(HANDOFF_DIR)/$(DESIGN)_%.lib
	$(PYTHON_EXE) scripts/check_liberty_view.py $< --rtl rtl/$(DESIGN).sv --top $(DESIGN) \
		--exceptions flow/liberty_exceptions.txt

# The manifest is written last, so a folder with a MANIFEST has passed its checks
handoff: $(HANDOFF_FILES)
	rm -f $(HANDOFF_DIR)/MANIFEST
	$(MAKE) --no-print-directory handoff-checks
	$(PYTHON_EXE) scripts/handoff_manifest.py --run $(HANDOFF_RUN) --out $(HANDOFF_DIR)/MANIFEST $(HANDOFF_FILES)

# Every pin of the abstract that moved or changed size against an earlier release's, supply pins included.
# Release 3.1's abstract is compared with release 3.0's, release 3.0's with release 2.1's, release
# 2.0's with release 1.1's.
PINS_EARLIER ?= $(if $(filter 3.1,$(RELEASE)),3.0,$(if $(filter 3.0,$(RELEASE)),2.1,1.1))
PINS_BEFORE ?= build/handoff/$(PINS_EARLIER)/$(DESIGN).lef
PINS_AFTER ?= $(HANDOFF_DIR)/$(DESIGN).lef

compare-pins:
	$(PYTHON_EXE) scripts/compare_pins.py $(PINS_BEFORE) $(PINS_AFTER) --macro $(DESIGN)

# Pin table of the integration notes, from the hand-off abstract of a run (doc/pins.rst is generated)
PINS_RUN ?= $(HANDOFF_RUN)

pin-table:
	@test -n "$(PINS_RUN)" || { echo "pin-table: name the run of the abstract with PINS_RUN"; exit 1; }
	$(PYTHON_EXE) scripts/pin_table.py $(PINS_BEFORE) $(PINS_AFTER) --macro $(DESIGN) --release $(RELEASE) \
		--earlier $(PINS_EARLIER) --run $(PINS_RUN) --out doc/pins.rst

# Each check of the views must refuse its bad input with the lines in tests/cases/NAME.expected
VIEW_BAD_DIR := build/checks_bad/views

define expect_refusal
	@if $(1); then echo "test-view-checks: $(strip $(3)) was accepted"; exit 1; fi
	@if grep -vxFf $(VIEW_BAD_DIR)/$(2).log tests/cases/$(2).expected; then \
		cat $(VIEW_BAD_DIR)/$(2).log; echo "test-view-checks: the refusal of $(strip $(3)) lacks the lines above"; exit 1; fi
	@echo "test-view-checks: $(strip $(3)) was refused"
endef

test-view-checks: $(STACK_FILES) test-check-manifest test-compare-masks
	@mkdir -p $(VIEW_BAD_DIR)
	$(call expect_refusal,$(PYTHON_EXE) scripts/check_lef_view.py tests/cases/lef_view_bad.lef \
		--def tests/cases/view_block.def --rtl tests/cases/view_block.sv --top view_block --tech $(KIT_TECH_LEF) \
		> $(VIEW_BAD_DIR)/lef_view_bad.log 2>&1,lef_view_bad,an abstract with M8 shapes and misplaced pins)
	$(call expect_refusal,$(PYTHON_EXE) scripts/check_liberty_view.py tests/cases/liberty_view_bad.lib \
		--rtl tests/cases/view_block.sv --top view_block --exceptions tests/cases/liberty_view_exceptions.txt \
		> $(VIEW_BAD_DIR)/liberty_view_bad.log 2>&1,liberty_view_bad,a Liberty view with missing arcs and pins)
	$(call expect_refusal,(VIEW_TOP=view_block VIEW_SDC=tests/cases/sdc_view_bad.sdc VIEW_NETLIST=tests/cases/view_block.v \
		VIEW_SPEF=tests/cases/view_block.spef FLOW_THREADS=1 \
		$(call run_layout,scripts/check_sdc_view.tcl,$(VIEW_BAD_DIR)/sdc_view_bad.log)) > /dev/null,sdc_view_bad,\
		an SDC with a port that is not found and an output without a budget)
	$(call expect_refusal,(VIEW_TOP=view_block VIEW_SDC=tests/cases/sdc_view_sourced.sdc \
		VIEW_NETLIST=tests/cases/view_block.v VIEW_SPEF=tests/cases/view_block.spef FLOW_THREADS=1 \
		$(call run_layout,scripts/check_sdc_view.tcl,$(VIEW_BAD_DIR)/sdc_view_sourced.log)) > /dev/null,sdc_view_sourced,\
		an SDC that sources a file of the repository)
	$(call expect_refusal,$(PYTHON_EXE) scripts/physical_cells.py --def tests/cases/physical_cells_bad.def \
		--netlist tests/cases/view_block.v --lef $(HANDOFF_LEFS) --out $(VIEW_BAD_DIR)/physical_cells.txt \
		> $(VIEW_BAD_DIR)/physical_cells_bad.log 2>&1,physical_cells_bad,a layout with a buffer that the netlist lacks)
	$(call expect_refusal,$(PYTHON_EXE) scripts/compare_pins.py tests/cases/compare_pins_empty.lef tests/cases/lef_view_bad.lef \
		--macro view_block > $(VIEW_BAD_DIR)/compare_pins_empty.log 2>&1,compare_pins_empty,\
		an abstract without pins and one with a doubled pin)

# The hand-off folder of a release against the manifest committed with its release run. The GDS may
# differ only in the dates of its BGNLIB and BGNSTR records, which the writer stamps. A release's
# manifest is written once from its release run's folder, with
# scripts/check_manifest.py build/handoff/RELEASE --write runs/manifests/RELEASE.manifest.
RELEASE_MANIFEST ?= runs/manifests/$(RELEASE).manifest

check-manifest:
	python3 scripts/check_manifest.py $(HANDOFF_DIR) $(RELEASE_MANIFEST) --release $(RELEASE)

# Each GDS layer of two releases, the same or not, with the shape counts of both (the changed masks)
RELEASES ?= 2.0 2.1
MASK_HANDOFF ?= build/handoff
MASK_LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyp

compare-masks:
	@test $(words $(RELEASES)) -eq 2 || { echo "compare-masks: RELEASES names two releases, not '$(RELEASES)'"; exit 1; }
	$(PYTHON_EXE) scripts/compare_masks.py $(foreach release,$(RELEASES),$(MASK_HANDOFF)/$(release)/$(DESIGN).gds) \
		--layer-map $(MASK_LAYER_MAP) --names $(RELEASES)

# Both comparisons on small cases: a folder whose GDS differs only in its dates must pass, and a
# changed file, a GDS with one box moved, a cut-off GDS and a missing and an extra file must fail,
# as must a mask comparison without its layer map or with an unreadable GDS
MANIFEST_BAD_DIR := build/checks_bad/manifest

define manifest_case
	@rm -rf $(MANIFEST_BAD_DIR)/$(1) && mkdir -p $(MANIFEST_BAD_DIR)/$(1)
	@cp tests/cases/view_block.v tests/cases/view_block.def $(MANIFEST_BAD_DIR)/$(1)/
	@echo "hand-off case $(1)" > $(MANIFEST_BAD_DIR)/$(1)/MANIFEST
	@python3 tests/cases/hand_gds.py $(MANIFEST_BAD_DIR)/$(1)/view_block.gds $(2)
endef

define manifest_refusal
	@if python3 scripts/check_manifest.py $(MANIFEST_BAD_DIR)/$(1) tests/cases/manifest_case.manifest --release case \
		> $(MANIFEST_BAD_DIR)/$(1).log 2>&1; then echo "test-check-manifest: $(strip $(2)) was accepted"; exit 1; fi
	@test -s tests/cases/manifest_$(1).expected || { echo "test-check-manifest: no tests/cases/manifest_$(1).expected"; exit 1; }
	@if grep -vxFf $(MANIFEST_BAD_DIR)/$(1).log tests/cases/manifest_$(1).expected; then \
		cat $(MANIFEST_BAD_DIR)/$(1).log; echo "test-check-manifest: the refusal of $(strip $(2)) lacks the lines above"; exit 1; fi
	@echo "test-check-manifest: $(strip $(2)) was refused: $$(grep -m1 FAIL $(MANIFEST_BAD_DIR)/$(1).log)"
endef

test-check-manifest:
	$(call manifest_case,dates,--date 2027 1 15 14 30 5)
	@python3 scripts/check_manifest.py $(MANIFEST_BAD_DIR)/dates tests/cases/manifest_case.manifest --release case \
		> $(MANIFEST_BAD_DIR)/dates.log 2>&1 || { cat $(MANIFEST_BAD_DIR)/dates.log; \
		echo "test-check-manifest: a GDS that differs only in its dates was refused"; exit 1; }
	@echo "test-check-manifest: a GDS that differs only in its dates passed"
	$(call manifest_case,changed,)
	@echo "// changed after the release" >> $(MANIFEST_BAD_DIR)/changed/view_block.v
	$(call manifest_refusal,changed,a netlist with one more line)
	$(call manifest_case,moved,--date 2027 1 15 14 30 5 --shift 36)
	$(call manifest_refusal,moved,a GDS with one M1 box moved by 36 nm)
	$(call manifest_case,cut,--cut 30)
	$(call manifest_refusal,cut,a GDS cut off 30 bytes before its end)
	$(call manifest_case,files,)
	@mv $(MANIFEST_BAD_DIR)/files/view_block.def $(MANIFEST_BAD_DIR)/files/view_block_placed.def
	$(call manifest_refusal,files,a folder with a missing and an extra file)

test-compare-masks:
	$(call manifest_case,masks,)
	@python3 tests/cases/hand_gds.py $(MANIFEST_BAD_DIR)/masks/moved.gds --shift 36
	@python3 tests/cases/hand_gds.py $(MANIFEST_BAD_DIR)/masks/cut.gds --cut 30
	@$(PYTHON_EXE) scripts/compare_masks.py $(MANIFEST_BAD_DIR)/masks/view_block.gds $(MANIFEST_BAD_DIR)/masks/moved.gds \
		--layer-map $(MASK_LAYER_MAP) > $(MANIFEST_BAD_DIR)/masks_moved.log 2>&1 || { cat $(MANIFEST_BAD_DIR)/masks_moved.log; exit 1; }
	@grep -q "compare_masks: before and after differ on 1 of 2 layers: M1 drawing$$" $(MANIFEST_BAD_DIR)/masks_moved.log \
		|| { cat $(MANIFEST_BAD_DIR)/masks_moved.log; echo "test-compare-masks: the moved M1 box was not found"; exit 1; }
	@echo "test-compare-masks: $$(tail -1 $(MANIFEST_BAD_DIR)/masks_moved.log)"
	@if $(PYTHON_EXE) scripts/compare_masks.py $(MANIFEST_BAD_DIR)/masks/view_block.gds $(MANIFEST_BAD_DIR)/masks/view_block.gds \
		--layer-map tests/cases/no_such_layer_map.lyp > $(MANIFEST_BAD_DIR)/masks_no_map.log 2>&1; then \
		echo "test-compare-masks: a comparison without its layer map passed"; exit 1; fi
	@grep -q "compare_masks: FAIL no layer map at tests/cases/no_such_layer_map.lyp" $(MANIFEST_BAD_DIR)/masks_no_map.log \
		|| { cat $(MANIFEST_BAD_DIR)/masks_no_map.log; exit 1; }
	@echo "test-compare-masks: refused: $$(cat $(MANIFEST_BAD_DIR)/masks_no_map.log)"
	@if $(PYTHON_EXE) scripts/compare_masks.py $(MANIFEST_BAD_DIR)/masks/view_block.gds $(MANIFEST_BAD_DIR)/masks/cut.gds \
		--layer-map $(MASK_LAYER_MAP) > $(MANIFEST_BAD_DIR)/masks_cut.log 2>&1; then \
		echo "test-compare-masks: a comparison with a cut-off GDS passed"; exit 1; fi
	@grep -q "compare_masks: FAIL cannot read $(MANIFEST_BAD_DIR)/masks/cut.gds" $(MANIFEST_BAD_DIR)/masks_cut.log \
		|| { cat $(MANIFEST_BAD_DIR)/masks_cut.log; exit 1; }
	@echo "test-compare-masks: refused: $$(cat $(MANIFEST_BAD_DIR)/masks_cut.log)"
