# Tool commands

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# Synthesis
RUN_SYNTH = $(SYNTH_EXE) tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl

# Place and route, which takes OpenROAD's scripts
RUN_PNR = $(PNR_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)
export TOOL_HOOKS = tools/hooks

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs in its working folder and paths through links, so
# the job runs in the real build folder with its inputs one folder down. Scan
# is held off, and the scan outputs, which the RTL ties low, are left out of
# both designs.
.PHONY: equiv
equiv: $(PLACE_DB)
	@echo "equivalence of $(LEVEL)"
	set -e; work=$$(realpath $(WORK_DIR))/eqcheck; rm -rf $$work; mkdir -p $$work/in; \
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  -o $$work/in/reference.v $(VERILOG_FILES); \
	LOAD_DB=$(PLACE_DB) EQUIV_NETLIST=$$work/in/placed.v $(RUN_PNR) $(FLOW_DIR)/common/functional_netlist.tcl; \
	cp -r $(SYNTH_STAGES) $$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$$(echo $(SLOW_LIB_FILES) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
	cd $$work && $(EQUIV_EXE) --config job.yaml
