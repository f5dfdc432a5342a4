# ECO 1 on the frozen release 1.0 layout; included by the top Makefile
#
# Release 1.0's RTL, bench and flow scripts stay as they are, so make still rebuilds its routed
# database in build/flow. The ECO's RTL and bench changes are the patches in eco/, which are
# applied to a copy in build/eco1/src. Its layout is a scripted stage on release 1.0's database.

ECO_SRC := $(ECO_DIR)/src
# ECO 1's RTL and bench patches; ECO 2's follow them in build/eco2/src
ECO_PATCH_DIR ?= eco
ECO_PATCHES := $(ECO_PATCH_DIR)/01_enable_through_capture.patch $(ECO_PATCH_DIR)/02_bench.patch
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
else ifeq ($(RELEASE),2.1)
RELEASE_RTL_FILES = $(ECO2_RTL_FILES)
RELEASE_SYNTH := build/eco2/synth/1_synth.v
else ifeq ($(RELEASE),3.0)
RELEASE_RTL_FILES = $(V3_RTL_FILES)
RELEASE_SYNTH := $(V3_FLOW)/1_synth.v
else ifeq ($(RELEASE),3.1)
RELEASE_RTL_FILES = $(V31_RTL_FILES)
RELEASE_SYNTH := $(V31_FLOW)/1_synth.v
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

# ECO 2 on the frozen release 2.0 layout: the RTL and bench patches of ECO 1 and ECO 2 on a copy in
# build/eco2/src, and a metal-only stage on release 2.0's routed database
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO_PATCHES) $(ECO_PATCH_DIR)/03_discard.patch $(ECO_PATCH_DIR)/04_bench.patch
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')

.PHONY: eco2-source eco2-design eco2-synth eco2-edit eco2 test-eco2-scripts test-eco-route

$(ECO2_SRC).sha256: $(ECO_SOURCES) $(ECO2_PATCHES) scripts/eco_source.py FORCE
	$(call stamp)

$(ECO2_SRC)/design.json: $(ECO2_SRC).sha256
	python3 scripts/eco_source.py --out $(ECO2_SRC) $(ECO2_PATCHES)

eco2-source: $(ECO2_SRC)/design.json

eco2-design: stack $(ECO2_SRC)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco2_design

# Synthesis of the twice-patched RTL, which files.synth of ECO 2's sign-off names, so that equiv
# proves the metal-only layout against the new RTL
ECO2_SYNTH := $(ECO2_DIR)/synth

$(ECO2_SYNTH)/1_synth.sha256: $(ECO2_SRC).sha256 $(SYNTH_SCRIPT) $(SDC_FILES) $(STACK_FILES) FORCE
	$(call stamp)

$(ECO2_SYNTH)/1_synth.v: $(ECO2_SYNTH)/1_synth.sha256 $(ECO2_SRC)/design.json
	$(call run_synth,$(ECO2_SYNTH),$(ECO2_RTL_FILES))

eco2-synth: $(ECO2_SYNTH)/1_synth.v

# The metal-only stage on release 2.0's routed database
# 1. the patch's gates on spares, with the changed nets unrouted (flow/eco2.tcl)
# 2. every other net's wiring held as special wiring in a scratch layout, the changed nets routed
#    on M1 to M4 there, and their wiring spliced back into the edited layout
# 3. the database, parasitics and reports of the result
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_START := $(V2_FLOW)/9_eco.odb
ECO2_PATCH := eco/03_discard_spares.tcl

$(ECO2_FLOW)/upper_nets.txt: $(V2_FLOW)/final.def scripts/upper_nets.py
	@mkdir -p $(ECO2_FLOW)/logs
	python3 scripts/upper_nets.py $< --out $@

$(ECO2_FLOW)/10_eco2_edit.sha256: $(ECO2_START) $(ECO2_FLOW)/upper_nets.txt $(ECO2_PATCH) flow/eco2.tcl flow/spare_types.tcl \
		$(FLOW_SETTINGS) FORCE
	$(call stamp)

$(ECO2_FLOW)/10_eco2_edited.def: $(ECO2_FLOW)/10_eco2_edit.sha256
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	FLOW_DIR=$(ECO2_FLOW) LAYOUT_RELEASE=2.0 ECO_START=$(ECO2_START) ECO2_PATCH=$(ECO2_PATCH) \
		$(call run_layout,flow/eco2.tcl,$(ECO2_FLOW)/logs/10_eco2_edit.log)
	@cat $(ECO2_FLOW)/reports/10_eco2_map.rpt

eco2-edit: $(ECO2_FLOW)/10_eco2_edited.def

# ECO 2's scripts must refuse their bad inputs: a gate with no free spare of its type in reach
test-eco2-scripts: $(STACK_FILES) test-eco-route
	@mkdir -p $(BAD_DIR)
	@if (FLOW_DIR=$(BAD_DIR)/eco2 ECO_START=tests/cases/eco2_far_spares.def ECO2_PATCH=tests/cases/eco2_far_spares.tcl \
		ECO2_UPPER_NETS=/dev/null FLOW_THREADS=1 $(call run_layout,flow/eco2.tcl,$(BAD_DIR)/eco2_far.log)) > /dev/null; then \
		echo "test-eco2-scripts: a gate without a spare in reach was mapped"; exit 1; fi
	@grep -q "eco2: FAIL gate far_gate near u_ctrl: no free nand2 spare within 30.0 um of (10.79, 1.22) um" $(BAD_DIR)/eco2_far.log \
		|| { cat $(BAD_DIR)/eco2_far.log; exit 1; }
	@echo "test-eco2-scripts: the patch without a spare in reach was refused: $$(grep -o 'eco2: FAIL.*' $(BAD_DIR)/eco2_far.log)"

ECO2_TECH_LEF := $(STACK_DIR)/asap7_tech_1x_201209.lef

$(ECO2_FLOW)/10_eco2_scratch.def: $(ECO2_FLOW)/10_eco2_edited.def scripts/eco_hold_wires.py
	python3 scripts/eco_hold_wires.py --def $< --changed $(ECO2_FLOW)/10_eco2_changed_nets.txt --lef $(ECO2_TECH_LEF) --out $@

$(ECO2_FLOW)/10_eco2_routed.def: $(ECO2_FLOW)/10_eco2_scratch.def flow/eco_route.tcl $(FLOW_SETTINGS)
	FLOW_DIR=$(ECO2_FLOW) ECO_SCRATCH_DEF=$< ECO_CHANGED_NETS=$(ECO2_FLOW)/10_eco2_changed_nets.txt ECO_ROUTED_DEF=$@ \
		$(call run_layout,flow/eco_route.tcl,$(ECO2_FLOW)/logs/10_eco2_route.log)

$(ECO2_FLOW)/final.def: $(ECO2_FLOW)/10_eco2_routed.def scripts/eco_splice.py $(V2_FLOW)/final.def
	python3 scripts/eco_splice.py --patched $(ECO2_FLOW)/10_eco2_edited.def --routed $< \
		--changed $(ECO2_FLOW)/10_eco2_changed_nets.txt --reference $(V2_FLOW)/final.def --lef $(ECO2_TECH_LEF) \
		--out $@ > $(ECO2_FLOW)/reports/10_eco2_splice.rpt 2>&1 || { cat $(ECO2_FLOW)/reports/10_eco2_splice.rpt; exit 1; }
	@cat $(ECO2_FLOW)/reports/10_eco2_splice.rpt

$(ECO2_FLOW)/10_eco2.odb: $(ECO2_FLOW)/final.def flow/eco2_final.tcl flow/corners.tcl $(SDC_FILES)
	FLOW_DIR=$(ECO2_FLOW) $(call run_layout,flow/eco2_final.tcl,$(ECO2_FLOW)/logs/10_eco2.log)
	@cat $(ECO2_FLOW)/reports/10_eco2_nets.rpt

eco2: $(ECO2_FLOW)/10_eco2.odb

# The held-wire routing must refuse a held net left regular, a changed net on M5, a held net that
# moved, and a changed net that loses wiring on the held layers
ECO_SPLICE_CASE = python3 scripts/eco_splice.py --changed tests/cases/eco_splice_changed.txt \
	--lef $(ECO2_TECH_LEF) --out $(BAD_DIR)/eco_splice.def

test-eco-route: $(STACK_FILES)
	@mkdir -p $(BAD_DIR)
	@if (FLOW_DIR=$(BAD_DIR)/eco_route ECO_SCRATCH_DEF=tests/cases/eco_splice_patched.def \
		ECO_CHANGED_NETS=tests/cases/eco_splice_changed.txt ECO_ROUTED_DEF=$(BAD_DIR)/eco_route.def FLOW_THREADS=1 \
		$(call run_layout,flow/eco_route.tcl,$(BAD_DIR)/eco_route.log)) > /dev/null; then \
		echo "test-eco-route: a held net left regular was routed"; exit 1; fi
	@grep -q "are not the changed nets" $(BAD_DIR)/eco_route.log || { cat $(BAD_DIR)/eco_route.log; exit 1; }
	@$(ECO_SPLICE_CASE) --patched tests/cases/eco_splice_patched.def --routed tests/cases/eco_splice_routed.def \
		--reference tests/cases/eco_splice_reference.def > $(BAD_DIR)/eco_splice_good.log 2>&1 \
		|| { cat $(BAD_DIR)/eco_splice_good.log; exit 1; }
	@if $(ECO_SPLICE_CASE) --patched tests/cases/eco_splice_patched.def --routed tests/cases/eco_splice_routed_m5.def \
		--reference tests/cases/eco_splice_reference.def > $(BAD_DIR)/eco_splice_m5.log 2>&1; then \
		echo "test-eco-route: a changed net on M5 was accepted"; exit 1; fi
	@grep -q "net linked has 2 shapes above M4" $(BAD_DIR)/eco_splice_m5.log || { cat $(BAD_DIR)/eco_splice_m5.log; exit 1; }
	@if $(ECO_SPLICE_CASE) --patched tests/cases/eco_splice_patched_held_moved.def --routed tests/cases/eco_splice_routed.def \
		--reference tests/cases/eco_splice_reference.def > $(BAD_DIR)/eco_splice_moved.log 2>&1; then \
		echo "test-eco-route: a held net that moved was accepted"; exit 1; fi
	@grep -q "1 held nets differ from tests/cases/eco_splice_reference.def: held" $(BAD_DIR)/eco_splice_moved.log \
		|| { cat $(BAD_DIR)/eco_splice_moved.log; exit 1; }
	@if $(ECO_SPLICE_CASE) --patched tests/cases/eco_splice_patched.def --routed tests/cases/eco_splice_routed.def \
		--reference tests/cases/eco_splice_reference_m5.def > $(BAD_DIR)/eco_splice_lost.log 2>&1; then \
		echo "test-eco-route: a changed net that loses its M5 wiring was accepted"; exit 1; fi
	@grep -q "which the ECO removes" $(BAD_DIR)/eco_splice_lost.log || { cat $(BAD_DIR)/eco_splice_lost.log; exit 1; }
	@echo "test-eco-route: the held net left regular, the changed net on M5, the held net that moved and the lost M5 wiring were refused"
