# Release 3.1, the repair of release 3.0's crossings, shift constraints and grid on release 3.0's
# outline; included by the top Makefile after v3.mk
#
# Its sources are release 3.0's copy with the crossing units replaced by whole files from v31/rtl,
# and the repair's bench patch after release 3.0's. Every patch and unit is named here.

V31_UNITS := $(V3_UNITS) $(addprefix v31/rtl/,cfg_sync.sv apb_regs.sv)
V31_BENCH_PATCHES := $(V3_BENCH_PATCH) v31/bench.patch
V31_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(V31_SRC)/design.json"))["files"]))')

.PHONY: v31-source v31-design v31-synth test-source-copy

# V31_FAULT names a planted fault that sign-off's fault check applies last (signoff/dolerite_dpd_v31.toml)
V31_FAULT ?=

$(V31_SRC).sha256: $(ECO_SOURCES) $(V3_PATCHES) $(V31_UNITS) $(V31_BENCH_PATCHES) $(V31_FAULT) scripts/eco_source.py FORCE
	$(call stamp)

$(V31_SRC)/design.json: $(V31_SRC).sha256
	python3 scripts/eco_source.py --out $(V31_SRC) --overlay v3 --overlay v31 $(addprefix --unit ,$(V31_UNITS)) \
		$(addprefix --then ,$(V31_BENCH_PATCHES) $(V31_FAULT)) $(V3_PATCHES)

v31-source: $(V31_SRC)/design.json

v31-design: stack $(V31_SRC)/design.json
	signoff run signoff/$(DESIGN)_v31.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/v31_design

# Synthesis of the repair's RTL; the stamp takes the RTL files alone, so a bench change does not
# synthesize again
$(V31_FLOW)/1_synth.sha256: $(V31_SRC)/design.json $(SYNTH_SCRIPT) $(SDC_FILES) $(STACK_FILES) FORCE
	$(call stamp_only,$(V31_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(STACK_FILES))

$(V31_FLOW)/1_synth.v: $(V31_FLOW)/1_synth.sha256
	$(call run_synth,$(V31_FLOW),$(V31_RTL_FILES))

v31-synth: $(V31_FLOW)/1_synth.v

# Layout stages in build/v31/flow, by the same scripts with the settings of LAYOUT_RELEASE 3.1
$(eval $(call release_flow,$(V31_FLOW),3.1,$(V3_PLACEMENT_INPUTS)))

# The source copy must refuse a patch that no longer applies
test-source-copy:
	@mkdir -p $(BAD_DIR)
	@if python3 scripts/eco_source.py --out $(BAD_DIR)/stale_src tests/cases/eco_stale.patch > $(BAD_DIR)/stale_source.log 2>&1; then \
		echo "test-source-copy: a stale patch was applied"; exit 1; fi
	@grep -q "eco_stale.patch does not apply" $(BAD_DIR)/stale_source.log || { cat $(BAD_DIR)/stale_source.log; exit 1; }
	@echo "test-source-copy: the stale patch was refused: $$(grep -o 'eco_source: .*' $(BAD_DIR)/stale_source.log | head -c 120)"
