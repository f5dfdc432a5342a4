# Project checks of the netlists and the layout, run outside the flow's own stages; included by the top Makefile

CHECK_DIR ?= build/checks
CHECK_CELLS := $(CHECK_DIR)/cells_tt.v
CHECK_MODELS := $(CHECK_CELLS) tb/cells/ICGx1_ASAP7_75t_L.v $(wildcard macros/*.v)
CHECK_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)))

SCAN_NETLIST ?= $(PLACE_DIR)/4_3_place_global.v
VT_SHARE_DESIGN ?= $(PLACE_DIR)/4_3_place_global.def

.PHONY: scan-shift test-scan-shift vt-share test-vt-share

# Cell models from the Liberty functions. The clock gate has none there, so tb/cells holds its model.
$(CHECK_CELLS): checks.mk
	@mkdir -p $(dir $@)
	@echo "cell models from Liberty: $@"
	@yosys -q -p '$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Scan shift through every chain
scan-shift: $(CHECK_CELLS)
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(addprefix --cells ,$(CHECK_MODELS)) --simulator '$(SCAN_SHIFT_SIM)' \
		$(UNCHAINED_FLOPS) --out $(CHECK_DIR)/scan_shift

test-scan-shift: $(CHECK_CELLS)
	@if python3 scripts/scan_shift_sim.py tests/cases/scan_shift_se_tied_low.v --chains 3 $(addprefix --cells ,$(CHECK_MODELS)) \
		--simulator '$(SCAN_SHIFT_SIM)' --out $(CHECK_DIR)/scan_shift_bad > $(CHECK_DIR)/scan_shift_bad.log 2>&1; then \
		echo "test-scan-shift: a chain with one SE pin tied low passed"; exit 1; fi
	@grep -q "FAIL scan_out\[1\]: 20 of 20 bits wrong" $(CHECK_DIR)/scan_shift_bad.log || { cat $(CHECK_DIR)/scan_shift_bad.log; exit 1; }
	@echo "test-scan-shift: the chain with one SE pin tied low was refused: $$(grep -m1 FAIL $(CHECK_DIR)/scan_shift_bad.log)"

# SLVT share of the standard cells
vt-share:
	python3 scripts/vt_share.py $(VT_SHARE_DESIGN) --max-share 32

test-vt-share:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.def --max-share 32 > $(CHECK_DIR)/vt_share_bad.log 2>&1; then \
		echo "test-vt-share: 44 % SLVT passed"; exit 1; fi
	@grep -q "SLVT is 44.4 % of the cells, above 32 %" $(CHECK_DIR)/vt_share_bad.log || { cat $(CHECK_DIR)/vt_share_bad.log; exit 1; }
	@echo "test-vt-share: 44 % SLVT was refused: $$(grep FAIL $(CHECK_DIR)/vt_share_bad.log)"
