# Hand-off to chip integration: the views of one run gathered in build/handoff, checked and listed; included by the top Makefile

HANDOFF_DIR := build/handoff/$(RELEASE)
HANDOFF_RUN ?=
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
HANDOFF_COPIES := $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(foreach corner,SS TT FF,$(DESIGN)_$(corner).lib)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(DESIGN).gds $(HANDOFF_COPIES) physical_cells.txt \
	$(DESIGN)_func.sdc $(DESIGN)_shift.sdc stack_setup.tcl stack_setup.sha256)

.PHONY: handoff handoff-checks check-handoff-lef check-handoff-gds test-view-checks compare-pins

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

# Every pin of the abstract that moved or changed size against an earlier release's, supply pins included
PINS_BEFORE ?= build/handoff/1.1/$(DESIGN).lef
PINS_AFTER ?= $(HANDOFF_DIR)/$(DESIGN).lef

compare-pins:
	$(PYTHON_EXE) scripts/compare_pins.py $(PINS_BEFORE) $(PINS_AFTER) --macro $(DESIGN)

# Pin table of the integration notes, from the hand-off abstract of a run (doc/pins.rst is generated)
PINS_RUN ?= $(HANDOFF_RUN)

pin-table:
	@test -n "$(PINS_RUN)" || { echo "pin-table: name the run of the abstract with PINS_RUN"; exit 1; }
	$(PYTHON_EXE) scripts/pin_table.py $(PINS_BEFORE) $(PINS_AFTER) --macro $(DESIGN) --release $(RELEASE) \
		--earlier 1.1 --run $(PINS_RUN) --out doc/pins.rst

# Each check of the views must refuse its bad input with the lines in tests/cases/NAME.expected
VIEW_BAD_DIR := build/checks_bad/views

define expect_refusal
	@if $(1); then echo "test-view-checks: $(strip $(3)) was accepted"; exit 1; fi
	@if grep -vxFf $(VIEW_BAD_DIR)/$(2).log tests/cases/$(2).expected; then \
		cat $(VIEW_BAD_DIR)/$(2).log; echo "test-view-checks: the refusal of $(strip $(3)) lacks the lines above"; exit 1; fi
	@echo "test-view-checks: $(strip $(3)) was refused"
endef

test-view-checks: $(STACK_FILES)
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
