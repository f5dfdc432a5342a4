# Tools of the flow and their options; included by the top Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(wildcard $(foreach group,INVBUF SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis writes the netlist, its inner stages for the equivalence check, and the cell counts by unit,
# into the folder $(1) from the RTL files $(2)
define run_synth
	@mkdir -p $(1)/logs
	rm -rf $(1)/1_synth_stages
	$(SYNTH) --run-record $(1)/logs/1_synth.record $(SYNTH_SCRIPT) $(1) $(2) > $(1)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(1)/logs/1_synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(1)/logs/1_synth.log
	@cat $(1)/1_synth_units.txt
endef

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sha256
	$(call run_synth,$(FLOW_DIR),$(RTL_FILES))

# A layout script in the place-and-route tool, with its log
define run_layout
	$(PNR) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Equivalence of the last netlist of the CI flow with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. Scan outputs are taken off both sides and scan_en is held at 0.
EQ_DIR := $(PLACE_DIR)/equivalence
EQ_NETLIST := $(PLACE_DIR)/4_3_place_global.v
EQ_RTL_FILES = $(PLACE_RTL_FILES)

$(EQ_DIR)/in/ref.v: $(PLACE_DIR)/1_synth.v
	@mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $@ $(EQ_RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'obs_clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/st']
budget_wall_s: 900
threads: $(FLOW_THREADS)
report_json: 'report.json'
endef
comma := ,
empty :=
space := $(empty) $(empty)

equivalence: $(EQ_DIR)/in/ref.v $(PLACE_DIR)/4_check_func.ok
	rm -rf $(EQ_DIR)/in/st $(EQ_DIR)/out
	cp -r $(PLACE_DIR)/1_synth_stages $(EQ_DIR)/in/st
	python3 scripts/drop_ports.py $(DESIGN) scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	$(file >$(EQ_DIR)/job.yaml,$(EQ_JOB))
	status=0; cd $$(realpath $(EQ_DIR)) && $(EQ) --config job.yaml > equivalence.log 2>&1 || status=$$?; \
		tail -15 equivalence.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
