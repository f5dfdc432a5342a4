# Testbench runs in the simulator (poppy) and in Verilator; included by the top Makefile

SIM ?= poppy
SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_MODELS := $(wildcard macros/*.v) tb/cells/ICGx1_ASAP7_75t_L.v

BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: sim sim-verilator

# A run passes when its last bench line is BENCH PASS and it printed no BENCH FAIL
define judge_runs
	@failed=0; for run in $(BENCH_RUNS); do \
		log=$(1)/$$run.log; \
		if grep -q "BENCH FAIL" $$log || [ "$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | grep . | tail -1)" != "BENCH PASS" ]; then \
			echo "$$run: FAIL, $$(grep -m1 'BENCH FAIL' $$log)"; failed=$$((failed + 1)); \
		else echo "$$run: pass"; fi; \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]
endef

# Four-state runs in poppy, with the kit's clock gate modelled in tb/cells
$(SIM_DIR)/poppy/files.f: design.json $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(dir $@)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

sim: $(SIM_DIR)/poppy/files.f
	@for run in $(BENCH_RUNS); do \
		$(SIM) sim -f $< --top $(BENCH_TOP) --seed $(SIM_SEED) +test=$$run +period_ns=$(BENCH_PERIOD) \
			> $(SIM_DIR)/poppy/$$run.log 2>&1 || true; \
	done
	$(call judge_runs,$(SIM_DIR)/poppy)

# The same runs in Verilator, built as sign-off builds them
SIM_VERILATOR_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4

$(SIM_DIR)/verilator/obj/bench: design.json $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(SIM_VERILATOR_FLAGS) --prefix Vbench --top-module $(BENCH_TOP) -o bench --Mdir $(SIM_DIR)/verilator/obj \
		-Irtl $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(SIM_DIR)/verilator/build.log; exit 1; }
	$(MAKE) -s -C $(SIM_DIR)/verilator/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(SIM_DIR)/verilator/compile.log 2>&1

sim-verilator: $(SIM_DIR)/verilator/obj/bench
	@for run in $(BENCH_RUNS); do \
		$< +verilator+seed+$(SIM_SEED) +test=$$run +period_ns=$(BENCH_PERIOD) > $(SIM_DIR)/verilator/$$run.log 2>&1 || true; \
	done
	$(call judge_runs,$(SIM_DIR)/verilator)

# Scan shift bench in poppy, with {files} and {top} filled in by the scan shift script
SCAN_SHIFT_SIM := $(SIM) sim -f {files} --top {top} --timescale 1ns/1ps --threads 4

# Four-state reset runs in poppy: from X, every reset with the clocks running, a scan shift of random data,
# and the resets again, after which no control output may be unknown
RESET_X_DIR := $(CHECK_DIR)/reset_x
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_NETLIST ?= $(FLOW_DIR)/1_synth.v
RESET_X_STITCHED ?= $(PLACE_DIR)/4_3_place_global.v
RESET_X_FLAGS := --top reset_x_tb --seed $(SIM_SEED) --timescale 1ns/1ps --threads 4

.PHONY: reset-x-sim reset-x-sim-stitched test-reset-x-sim

# A run passes when poppy exits 0 and the bench printed its pass line
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(2) tb/reset_x_tb.sv > $(RESET_X_DIR)/$(1).f
	@$(SIM) sim -f $(RESET_X_DIR)/$(1).f $(RESET_X_FLAGS) > $(RESET_X_DIR)/$(1).log 2>&1 \
		&& grep -q "RESET X PASS" $(RESET_X_DIR)/$(1).log \
		|| { grep -E "RESET X|rror" $(RESET_X_DIR)/$(1).log | head -20; echo "reset-x-sim $(1): FAIL"; exit 1; }
	@echo "reset-x-sim $(1): $$(grep 'RESET X PASS' $(RESET_X_DIR)/$(1).log)"
endef

reset-x-sim: $(CHECK_CELLS)
	$(call reset_x_run,rtl,$(SIM_MODELS) $(RESET_X_RTL))
	$(call reset_x_run,netlist,$(CHECK_CELLS) $(SIM_MODELS) $(RESET_X_NETLIST))

# Repair resizes the clock gates, so the larger sizes get wrappers around the modelled one
reset-x-sim-stitched: $(CHECK_CELLS)
	@mkdir -p $(RESET_X_DIR)
	python3 scripts/clock_gate_wrappers.py $(RESET_X_STITCHED) --out $(RESET_X_DIR)/clock_gates.v
	$(call reset_x_run,stitched,$(CHECK_CELLS) $(SIM_MODELS) $(RESET_X_DIR)/clock_gates.v $(RESET_X_STITCHED))

# The bad input is the RTL with a reset synchronizer that never passes the reset on
test-reset-x-sim:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(SIM_MODELS) $(filter-out rtl/reset_sync.sv,$(RTL_FILES)) tests/cases/reset_sync_dropped.sv \
		tb/reset_x_tb.sv > $(RESET_X_DIR)/dropped_reset.f
	@if $(SIM) sim -f $(RESET_X_DIR)/dropped_reset.f $(RESET_X_FLAGS) > $(RESET_X_DIR)/dropped_reset.log 2>&1; then \
		echo "test-reset-x-sim: a design whose resets never arrive passed"; exit 1; fi
	@grep -q "irq is unknown after reset" $(RESET_X_DIR)/dropped_reset.log || { tail -20 $(RESET_X_DIR)/dropped_reset.log; exit 1; }
	@echo "test-reset-x-sim: a design whose resets never arrive was refused: $$(grep -m1 'RESET X FAIL' $(RESET_X_DIR)/dropped_reset.log)"
