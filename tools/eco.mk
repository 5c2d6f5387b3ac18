# ECO equivalence

# The checker compares the ECO netlist with the base netlist register by
# register, with the partitions as boxes from their Liberty views. It refuses
# inputs in its working folder and paths through links, so the job runs in
# the real build folder with its inputs one folder down.
.PHONY: eco-equiv
eco-equiv: $(ECO_NETLIST) $(BASE_NETLIST)
	@echo "equivalence of the $(LEVEL) ECO with the base"
	set -e; work=$$(realpath $(WORK_DIR))/eqcheck; rm -rf $$work; mkdir -p $$work/in; \
	cp $(BASE_NETLIST) $$work/in/base.v; cp $(ECO_NETLIST) $$work/in/eco.v; \
	{ echo "input_paths: ['in/base.v', 'in/eco.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$$(echo $(abspath $(SLOW_LIB_FILES)) | sed 's/ /, /g')]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 's_axi_aclk']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
	cd $$work && $(EQUIV_EXE) --config job.yaml
