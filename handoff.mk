# Hand-off to chip integration: the views of one run gathered in build/handoff, checked and listed; included by the top Makefile

KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: test-view-checks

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
