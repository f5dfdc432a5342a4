# ECO 1 on the frozen release 1.0 layout; included by the top Makefile
#
# Release 1.0's RTL, bench and flow scripts stay as they are, so make still rebuilds its routed
# database in build/flow. The ECO's RTL and bench changes are the patches in eco/, which are
# applied to a copy in build/eco1/src. Its layout is a scripted stage on release 1.0's database.

ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO_SOURCES := design.json $(RTL_FILES) $(BENCH_FILES)
ECO_START := $(FLOW_DIR)/9_eco.odb
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

# The patch changes the sequencer only, so only its nets may be taken over as they are, and every
# other endpoint must come out unchanged
ECO_SCOPE := u_adapt_ctrl/

# RTL and synthesized netlist of the release that the own checks simulate
ifeq ($(RELEASE),1.0)
RELEASE_RTL_FILES = $(RTL_FILES)
RELEASE_SYNTH := $(FLOW_DIR)/1_synth.v
else
RELEASE_RTL_FILES = $(ECO_RTL_FILES)
RELEASE_SYNTH := $(ECO_DIR)/synth/1_synth.v
endif

.PHONY: eco-source eco-design eco-synth eco1 test-eco-scripts

# Patched copy
$(ECO_SRC).sha256: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_source.py FORCE
	$(call stamp)

$(ECO_SRC)/design.json: $(ECO_SRC).sha256
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

eco-source: $(ECO_SRC)/design.json

# Lock, design, bench, coverage and mutants of the ECO on the patched copy
eco-design: stack $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco1_design

# Synthesis of the patched RTL, with the block's script
# Synthesis keeps each unit as a module, but any change moves the structure of every unit. The ECO's
# netlist is therefore release 1.0's, with the changed units taken from this synthesis.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_UNITS := adapt_ctrl

$(ECO_SYNTH)/1_synth.sha256: $(ECO_SRC).sha256 $(SYNTH_SCRIPT) $(SDC_FILES) $(STACK_FILES) FORCE
	$(call stamp)

$(ECO_SYNTH)/1_synth.v: $(ECO_SYNTH)/1_synth.sha256 $(ECO_SRC)/design.json
	$(call run_synth,$(ECO_SYNTH),$(ECO_RTL_FILES))

$(ECO_FLOW)/1_synth.v: $(ECO_SYNTH)/1_synth.v $(FLOW_DIR)/1_synth.v $(ECO_SRC)/design.json scripts/eco_netlist.py
	@mkdir -p $(ECO_FLOW)/logs
	python3 scripts/eco_netlist.py --frozen $(FLOW_DIR)/1_synth.v --new $(ECO_SYNTH)/1_synth.v --top $(DESIGN) \
		--units $(ECO_UNITS) --patched $(ECO_SRC) --frozen-units $(FLOW_DIR)/1_synth_units.txt \
		--new-units $(ECO_SYNTH)/1_synth_units.txt --out $@.new
	mv $@.new $@
	@cat $(ECO_FLOW)/1_synth_units.txt

eco-synth: $(ECO_FLOW)/1_synth.v

# Netlist of release 1.0's routed database, and the patch against the new netlist
$(ECO_FLOW)/eco1_start.v: $(ECO_START) flow/eco1_start.tcl
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) ECO_START=$< $(call run_layout,flow/eco1_start.tcl,$(ECO_FLOW)/logs/eco1_start.log)

ECO_LIBERTY := $(filter-out %/fakeram_256x128.lib %/fakeram_256x64.lib %/fakeregfile_64x64.lib,$(SYNTH_LIBS))

$(ECO_FLOW)/eco1_edits.tcl: $(ECO_FLOW)/eco1_start.v $(ECO_FLOW)/1_synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --layout $(ECO_FLOW)/eco1_start.v --synth $(ECO_FLOW)/1_synth.v --top $(DESIGN) \
		--liberty $(ECO_LIBERTY) --scope $(ECO_SCOPE) --edits $@ > $(ECO_FLOW)/logs/eco1_patch.log 2>&1 \
		|| { tail -5 $(ECO_FLOW)/logs/eco1_patch.log; exit 1; }
	@cat $(ECO_FLOW)/logs/eco1_patch.log

# The ECO stage on the routed database
$(ECO_FLOW)/10_eco1.sha256: $(ECO_START) $(ECO_FLOW)/eco1_edits.tcl flow/eco1.tcl $(FLOW_SETTINGS) flow/corners.tcl \
		$(SDC_FILES) $(STACK_FILES) FORCE
	$(call stamp)

$(ECO_FLOW)/10_eco1.odb: $(ECO_FLOW)/10_eco1.sha256
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) ECO_START=$(ECO_START) $(call run_layout,flow/eco1.tcl,$(ECO_FLOW)/logs/10_eco1.log)
	@grep -E "^(added|removed|rewired|fill|nets)" $(ECO_FLOW)/reports/10_eco1_changes.rpt

$(ECO_FLOW)/final.def: $(ECO_FLOW)/10_eco1.odb
	@test -f $@

eco1: $(ECO_FLOW)/final.def

# Each ECO script must refuse its bad input: a patch that no longer applies to the frozen RTL, and
# a new netlist that differs outside the scope
test-eco-scripts:
	@mkdir -p $(BAD_DIR)
	@if python3 scripts/eco_source.py --out $(BAD_DIR)/eco_src tests/cases/eco_stale.patch > $(BAD_DIR)/eco_source.log 2>&1; then \
		echo "test-eco-scripts: a stale patch was applied"; exit 1; fi
	@grep -q "eco_stale.patch does not apply" $(BAD_DIR)/eco_source.log || { cat $(BAD_DIR)/eco_source.log; exit 1; }
	@if python3 scripts/eco_patch.py --layout tests/cases/eco_layout.v --synth tests/cases/eco_synth_outside.v --top eco_block \
		--liberty $(ECO_LIBERTY) --scope u_ctrl/ --edits $(BAD_DIR)/eco_edits.tcl > $(BAD_DIR)/eco_patch.log 2>&1; then \
		echo "test-eco-scripts: a change outside the scope was accepted"; exit 1; fi
	@grep -q "endpoints outside u_ctrl/ changed: \[('register', 'u_other/r', 'D')\]" $(BAD_DIR)/eco_patch.log \
		|| { cat $(BAD_DIR)/eco_patch.log; exit 1; }
	@echo "test-eco-scripts: the stale patch was refused: $$(grep -o 'eco_source: .*' $(BAD_DIR)/eco_source.log | head -c 120)"
	@echo "test-eco-scripts: the change outside the scope was refused: $$(grep -o 'eco_patch: .*' $(BAD_DIR)/eco_patch.log)"
