# ECO 1 on the frozen release 1.0 layout; included by the top Makefile
#
# Release 1.0's RTL, bench and flow scripts stay as they are, so make still rebuilds its routed
# database in build/flow. The ECO's RTL and bench changes are the patches in eco/, which are
# applied to a copy in build/eco1/src. Its layout is a scripted stage on release 1.0's database.

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO_SOURCES := design.json $(RTL_FILES) $(BENCH_FILES)

.PHONY: eco-source eco-design

$(ECO_SRC).sha256: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_source.py FORCE
	$(call stamp)

$(ECO_SRC)/design.json: $(ECO_SRC).sha256
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)

eco-source: $(ECO_SRC)/design.json

# Lock, design, bench, coverage and mutants of the ECO on the patched copy
eco-design: stack $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco1_design
