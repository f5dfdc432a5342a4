# Unit benches of release 3.0's changed units and of the sequencer's discard, in poppy, on the built
# copies of releases 2.1 and 3.0; included by the top Makefile after eco.mk and v3.mk

V21_RTL ?= $(ECO2_SRC)/rtl
V3_RTL ?= $(V3_SRC)/rtl
UNIT_DIR ?= build/units
UNIT_VECTORS := $(UNIT_DIR)/vectors
UNIT_SIM_FLAGS := --timescale 1ns/1ps --threads 4
UNIT_SIM_SECONDS := 300

# The default copies are built by their own rules, and any other folder must already hold its files
UNIT_V21_SOURCE := $(if $(filter $(ECO2_SRC)/rtl,$(V21_RTL)),$(ECO2_SRC)/design.json)
UNIT_V3_SOURCE := $(if $(filter $(V3_SRC)/rtl,$(V3_RTL)),$(V3_SRC)/design.json)

.PHONY: units unit-divider unit-residual unit-discard test-unit-discard

units: unit-divider unit-residual unit-discard test-unit-discard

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
