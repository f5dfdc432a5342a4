# Unit benches of release 3.0's changed units, of the sequencer's discard and of release 3.1's
# crossing, in poppy, on the built copies of releases 2.1, 3.0 and 3.1, and release 3.1's tests
# against release 3.0; included by the top Makefile after eco.mk, v3.mk and v31.mk

V21_RTL ?= $(ECO2_SRC)/rtl
V3_RTL ?= $(V3_SRC)/rtl
V31_RTL ?= $(V31_SRC)/rtl
UNIT_DIR ?= build/units
UNIT_VECTORS := $(UNIT_DIR)/vectors
UNIT_SIM_FLAGS := --timescale 1ns/1ps --threads 4
UNIT_SIM_SECONDS := 300

# The default copies are built by their own rules, and any other folder must already hold its files
UNIT_V21_SOURCE := $(if $(filter $(ECO2_SRC)/rtl,$(V21_RTL)),$(ECO2_SRC)/design.json)
UNIT_V3_SOURCE := $(if $(filter $(V3_SRC)/rtl,$(V3_RTL)),$(V3_SRC)/design.json)
UNIT_V31_SOURCE := $(if $(filter $(V31_SRC)/rtl,$(V31_RTL)),$(V31_SRC)/design.json)

.PHONY: units unit-divider unit-residual unit-discard test-unit-discard unit-cfg-sync test-v31-tests

units: unit-divider unit-residual unit-discard test-unit-discard unit-cfg-sync test-v31-tests

$(UNIT_VECTORS)/divider.hex $(UNIT_VECTORS)/residual_stream.hex $(UNIT_VECTORS)/residual_config.hex \
		$(UNIT_VECTORS)/residual_expected.hex &: model/gen_unit_vectors.py model/dpd_model.py
	python3 model/gen_unit_vectors.py --out $(UNIT_VECTORS)

# One run: name $(1), top $(2), files $(3), options $(4). It passes on exit 0 with its own
# UNIT PASS line and no UNIT FAIL; a missing file, an error or the time-out fails it.
define unit_run
	@mkdir -p $(UNIT_DIR)/$(1)
	@for file in $(3); do test -f $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done
	@printf '%s\n' $(3) > $(UNIT_DIR)/$(1)/files.f
	@status=0; timeout $(UNIT_SIM_SECONDS) $(SIM) sim -f $(UNIT_DIR)/$(1)/files.f --top $(2) $(UNIT_SIM_FLAGS) $(4) \
		> $(UNIT_DIR)/$(1)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || grep -q "UNIT FAIL" $(UNIT_DIR)/$(1)/sim.log || ! grep -q "^UNIT PASS" $(UNIT_DIR)/$(1)/sim.log; then \
		grep -E "UNIT FAIL|rror" $(UNIT_DIR)/$(1)/sim.log | head -20; \
		echo "$(1): FAIL (exit $$status, $(UNIT_DIR)/$(1)/sim.log)"; exit 1; fi
	@echo "$(1): $$(grep '^UNIT PASS' $(UNIT_DIR)/$(1)/sim.log)"
endef

# Dividers of e and R: release 2.1's dedicated pair and release 3.0's shared one with its step count
unit-divider: $(UNIT_VECTORS)/divider.hex $(UNIT_V21_SOURCE) $(UNIT_V3_SOURCE)
	$(call unit_run,divider_21,unit_divider_tb,$(V21_RTL)/divider_radix4.sv tests/cases/unit_divider_tb.sv,+vectors=$<)
	$(call unit_run,divider_3,unit_divider_tb,$(V3_RTL)/divider_radix4.sv tests/cases/unit_divider_tb.sv,-D SHARED_DIVIDER +vectors=$<)

# Residual: one stream into release 2.1's unit and into release 3.0's three passes; each RAM word
# must equal the model's, and the two dumps must be equal line for line
UNIT_RESIDUAL_FILES = macros/fakeregfile_64x64.v $(addprefix $(1)/,sram_2p_64x64.sv product_sum.sv conj_product.sv \
	square_sum.sv residual.sv) tests/cases/unit_residual_tb.sv
UNIT_RESIDUAL_ARGS = +stream=$(UNIT_VECTORS)/residual_stream.hex +config=$(UNIT_VECTORS)/residual_config.hex \
	+expected=$(UNIT_VECTORS)/residual_expected.hex +dump=$(UNIT_DIR)/$(1)/dump.txt

unit-residual: $(UNIT_VECTORS)/residual_stream.hex $(UNIT_VECTORS)/residual_config.hex $(UNIT_VECTORS)/residual_expected.hex \
		$(UNIT_V21_SOURCE) $(UNIT_V3_SOURCE)
	@rm -f $(UNIT_DIR)/residual_21/dump.txt $(UNIT_DIR)/residual_3/dump.txt
	$(call unit_run,residual_21,unit_residual_tb,$(call UNIT_RESIDUAL_FILES,$(V21_RTL)),$(call UNIT_RESIDUAL_ARGS,residual_21))
	$(call unit_run,residual_3,unit_residual_tb,$(call UNIT_RESIDUAL_FILES,$(V3_RTL)),-D RESIDUAL_PASSES $(call UNIT_RESIDUAL_ARGS,residual_3))
	@cmp $(UNIT_DIR)/residual_21/dump.txt $(UNIT_DIR)/residual_3/dump.txt \
		|| { echo "residual: FAIL, the accumulator dumps of releases 2.1 and 3.0 differ"; exit 1; }
	@echo "residual: the $$(wc -l < $(UNIT_DIR)/residual_3/dump.txt) accumulator words of releases 2.1 and 3.0 are equal"

# Sequencer and tap tables with discards in the first cycle of the wait and at the swap
UNIT_DISCARD_FILES = macros/fakeregfile_64x64.v $(addprefix $(1)/,sram_2p_64x64.sv tap_tables.sv) $(2) \
	tests/cases/unit_discard_tb.sv

unit-discard: $(UNIT_V21_SOURCE) $(UNIT_V3_SOURCE)
	$(call unit_run,discard_21,unit_discard_tb,$(call UNIT_DISCARD_FILES,$(V21_RTL),$(V21_RTL)/adapt_ctrl.sv))
	$(call unit_run,discard_3,unit_discard_tb,$(call UNIT_DISCARD_FILES,$(V3_RTL),$(V3_RTL)/adapt_ctrl.sv))

# The bench must refuse a sequencer that takes the discard in the first cycle of the wait
UNIT_FAULT_DIR := $(UNIT_DIR)/discard_entry_fault
UNIT_FAULT_MESSAGE := UNIT FAIL discard in the first cycle of the wait: taken

test-unit-discard: tests/cases/adapt_ctrl_discard_entry.patch $(UNIT_V21_SOURCE)
	@rm -rf $(UNIT_FAULT_DIR) && mkdir -p $(UNIT_FAULT_DIR)/rtl
	@cp $(V21_RTL)/adapt_ctrl.sv $(UNIT_FAULT_DIR)/rtl/
	@patch -s -p1 -d $(UNIT_FAULT_DIR) -i $(abspath $<)
	@printf '%s\n' $(call UNIT_DISCARD_FILES,$(V21_RTL),$(UNIT_FAULT_DIR)/rtl/adapt_ctrl.sv) > $(UNIT_FAULT_DIR)/files.f
	@status=0; timeout $(UNIT_SIM_SECONDS) $(SIM) sim -f $(UNIT_FAULT_DIR)/files.f --top unit_discard_tb $(UNIT_SIM_FLAGS) \
		> $(UNIT_FAULT_DIR)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 $(UNIT_FAULT_DIR)/sim.log; echo "test-unit-discard: the run failed (exit $$status)"; exit 1; fi
	@if grep -q "^UNIT PASS" $(UNIT_FAULT_DIR)/sim.log; then \
		echo "test-unit-discard: a sequencer that takes the discard in the first cycle of the wait passed"; exit 1; fi
	@grep -q "$(UNIT_FAULT_MESSAGE)" $(UNIT_FAULT_DIR)/sim.log || { cat $(UNIT_FAULT_DIR)/sim.log; exit 1; }
	@echo "test-unit-discard: the faulty sequencer was refused: $$(grep -m1 '$(UNIT_FAULT_MESSAGE)' $(UNIT_FAULT_DIR)/sim.log)"

# Register block and crossing with an APB reset that meets an event in its handshake, each
# synchronizer in turn a cycle late (tests/cases/sync_bit_late.sv stands in for the RTL's)
UNIT_CFG_SYNC_FILES = tests/cases/sync_bit_late.sv $(addprefix $(1)/,apb_regs.sv cfg_sync.sv) tests/cases/unit_cfg_sync_tb.sv

unit-cfg-sync: $(UNIT_V31_SOURCE)
	$(call unit_run,cfg_sync_31,unit_cfg_sync_tb,$(call UNIT_CFG_SYNC_FILES,$(V31_RTL)))

# Release 3.1's tests on release 3.0's crossing. Each line of the case file names a run of the
# testbench, or cfg_sync for the unit bench, and a failure that it must print on release 3.0.
# The testbench runs go on past the usual error count, so that every case is reached, and
# each must pass on release 3.1. The 3.0 copy takes release 3.1's bench patch after its own.
V31_TESTS_DIR := $(UNIT_DIR)/v31_tests
V31_TESTS_SRC := $(V31_TESTS_DIR)/src30
V31_TESTS_CASES := tests/cases/v31_tests_on_v3.txt

$(V31_TESTS_SRC)/design.json: $(ECO_SOURCES) $(V3_PATCHES) $(V3_UNITS) $(V31_BENCH_PATCHES) scripts/eco_source.py
	python3 scripts/eco_source.py --out $(V31_TESTS_SRC) --overlay v3 $(addprefix --unit ,$(V3_UNITS)) \
		$(addprefix --then ,$(V31_BENCH_PATCHES)) $(V3_PATCHES) > /dev/null

# Files of a source copy's testbench: the copy $(1) into the list $(2)
V31_TESTS_FILES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sys.argv[2:] + d["files"] + \
	d["bench"]["files"]))' $(1)/design.json $(SIM_MODELS) > $(2)
V31_TESTS_SIM := timeout $(UNIT_SIM_SECONDS) $(SIM) sim --top $(BENCH_TOP) --seed $(SIM_SEED) --threads 1 --timescale 1ns/1ps \
	+period_ns=$(BENCH_PERIOD)

test-v31-tests: $(V31_TESTS_SRC)/design.json $(V31_SRC)/design.json $(V31_TESTS_CASES) $(UNIT_V3_SOURCE) unit-cfg-sync
	@mkdir -p $(V31_TESTS_DIR)
	@$(call V31_TESTS_FILES,$(V31_TESTS_SRC),$(V31_TESTS_DIR)/bench_3.f)
	@$(call V31_TESTS_FILES,$(V31_SRC),$(V31_TESTS_DIR)/bench_31.f)
	@printf '%s\n' $(call UNIT_CFG_SYNC_FILES,$(V3_RTL)) > $(V31_TESTS_DIR)/cfg_sync_3.f
	@for run in $$(cut -f1 $(V31_TESTS_CASES) | sort -u); do \
		log=$(V31_TESTS_DIR)/$${run}_3.log; \
		if [ $$run = cfg_sync ]; then \
			timeout $(UNIT_SIM_SECONDS) $(SIM) sim -f $(V31_TESTS_DIR)/cfg_sync_3.f --top unit_cfg_sync_tb $(UNIT_SIM_FLAGS) \
				> $$log 2>&1 || true; \
			prefix="UNIT FAIL"; passed=$$(grep -c "^UNIT PASS" $$log || true); also="passes on release 3.1 in unit-cfg-sync"; \
		else \
			$(V31_TESTS_SIM) -f $(V31_TESTS_DIR)/bench_3.f +test=$$run +errors=1000 > $$log 2>&1 || true; \
			prefix="BENCH FAIL"; passed=$$(grep -c "^BENCH PASS" $$log || true); also="passes on release 3.1"; \
			$(V31_TESTS_SIM) -f $(V31_TESTS_DIR)/bench_31.f +test=$$run > $(V31_TESTS_DIR)/$${run}_31.log 2>&1 || true; \
			if grep -q "BENCH FAIL" $(V31_TESTS_DIR)/$${run}_31.log || \
				[ "$$(grep -v '^- ' $(V31_TESTS_DIR)/$${run}_31.log | grep -v '^FIGURE ' | grep . | tail -1)" != "BENCH PASS" ]; then \
				grep -m3 "BENCH FAIL" $(V31_TESTS_DIR)/$${run}_31.log || tail -3 $(V31_TESTS_DIR)/$${run}_31.log; \
				echo "test-v31-tests: $$run fails on release 3.1 ($(V31_TESTS_DIR)/$${run}_31.log)"; exit 1; fi; \
		fi; \
		if [ $$passed -ne 0 ]; then echo "test-v31-tests: $$run passed on release 3.0 ($$log)"; exit 1; fi; \
		awk -F '\t' -v run=$$run '$$1 == run { print $$2 }' $(V31_TESTS_CASES) > $(V31_TESTS_DIR)/$${run}.expected; \
		while IFS= read -r message; do \
			awk -v prefix="$$prefix" -v message="$$message" 'index($$0, prefix) && index($$0, message) { found = 1 } \
				END { exit !found }' $$log || \
				{ echo "test-v31-tests: $$run did not fail on release 3.0 with: $$message ($$log)"; exit 1; }; \
		done < $(V31_TESTS_DIR)/$${run}.expected; \
		count=$$(wc -l < $(V31_TESTS_DIR)/$${run}.expected); \
		echo "test-v31-tests: $$run shows its $$count cases on release 3.0 ($$(grep -c "$$prefix" $$log || true) failures) and $$also"; \
	done
