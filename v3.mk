# Release 3.0, the derivative with release 2.1's function and less logic, on its own outline; included
# by the top Makefile
#
# Its sources are release 2.1's copy (the ECO patches on rtl/ and the bench) with the changed units
# replaced by whole files from v3/rtl and the derivative's bench patch after the locked ones. Every
# patch and unit is named here, so a missing one stops the build.

V3_PATCHES := $(ECO2_PATCHES)
V3_UNITS := $(addprefix v3/rtl/,align.sv residual.sv update.sv divider_radix4.sv dolerite_dpd.sv)
V3_BENCH_PATCH := v3/bench.patch
V3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(V3_SRC)/design.json"))["files"]))')

.PHONY: v3-source v3-design v3-synth

# V3_FAULT names a planted fault that sign-off's fault check applies last (signoff/dolerite_dpd_v3.toml)
V3_FAULT ?=

$(V3_SRC).sha256: $(ECO_SOURCES) $(V3_PATCHES) $(V3_UNITS) $(V3_BENCH_PATCH) $(V3_FAULT) scripts/eco_source.py FORCE
	$(call stamp)

$(V3_SRC)/design.json: $(V3_SRC).sha256
	python3 scripts/eco_source.py --out $(V3_SRC) --overlay v3 $(addprefix --unit ,$(V3_UNITS)) \
		--then $(V3_BENCH_PATCH) $(addprefix --then ,$(V3_FAULT)) $(V3_PATCHES)

v3-source: $(V3_SRC)/design.json

v3-design: stack $(V3_SRC)/design.json
	signoff run signoff/$(DESIGN)_v3.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/v3_design

# Synthesis of the derivative's RTL; the stamp takes the RTL files alone, so a bench change does not
# synthesize again
$(V3_FLOW)/1_synth.sha256: $(V3_SRC)/design.json $(SYNTH_SCRIPT) $(SDC_FILES) $(STACK_FILES) FORCE
	$(call stamp_only,$(V3_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(STACK_FILES))

$(V3_FLOW)/1_synth.v: $(V3_FLOW)/1_synth.sha256
	$(call run_synth,$(V3_FLOW),$(V3_RTL_FILES))

v3-synth: $(V3_FLOW)/1_synth.v

# Layout stages in build/v3/flow, by the same scripts with the settings of LAYOUT_RELEASE 3.0
V3_PLACEMENT_INPUTS := flow/pins.tcl flow/spares.tcl flow/spare_types_v3.tcl
$(eval $(call release_flow,$(V3_FLOW),3.0,$(V3_PLACEMENT_INPUTS)))

# A patch or unit that a release names must exist: the build stops at a missing one
test-patch-list:
	@mkdir -p $(BAD_DIR)
	@rm -rf $(BAD_DIR)/eco_missing && mkdir -p $(BAD_DIR)/eco_missing
	@cp eco/*.patch $(BAD_DIR)/eco_missing/ && rm $(BAD_DIR)/eco_missing/04_bench.patch
	@if $(MAKE) --no-print-directory -n v3-source ECO_PATCH_DIR=$(BAD_DIR)/eco_missing > $(BAD_DIR)/patch_list.log 2>&1; then \
		echo "test-patch-list: a build without eco/04_bench.patch went on"; exit 1; fi
	@grep -q "No rule to make target '$(BAD_DIR)/eco_missing/04_bench.patch'" $(BAD_DIR)/patch_list.log \
		|| { cat $(BAD_DIR)/patch_list.log; exit 1; }
	@echo "test-patch-list: the missing patch stopped the build: $$(grep -o "No rule.*04_bench.patch'" $(BAD_DIR)/patch_list.log)"
